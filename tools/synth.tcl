# =============================================================================
# synth.tcl  Block synthesis script for gatesyn
# =============================================================================
# gatesyn synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS LIBRARIES..

lassign $argv top file_list sdc out_dir threads
set libraries [lrange $argv 5 end]
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
set_thread_count $threads
read_liberty {*}$libraries

# DFFHQx4 has no scan twin, and the platform keeps the small and scan cells
# for layout. The clock gates stay usable for the RTL's wrapper.
set_dont_use -quiet {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $channel

# -----------------------------------------------------------------------------
# Layout estimate
# -----------------------------------------------------------------------------
# SLVT twins are priced at 40% more area. At the default price synthesis left
# 38% of the cells SLVT, and layout repair adds more, against a limit of 32%.
set_layout_estimate -figures {leak_price 0.4}

# -----------------------------------------------------------------------------
# Register rules
# -----------------------------------------------------------------------------
# Registers keep their names and polarity so that sign-off's register
# comparison and the scan swap find every RTL flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SYNTH_PARAMETERS (name=value ...) overrides top parameters, for the lane
# count study of the specification's section 10.3
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach assignment $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $assignment }
}

read_rtl -top $top {*}$parameters {*}$sources
link_design $top

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
write_netlist $out_dir/$top.v
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area      > $out_dir/area.rpt
report_results          > $out_dir/results.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
