# =============================================================================
# wakatipu_tlr.sdc  Clocks, interfaces and exceptions for both modes
# =============================================================================
# Times in ps, loads in fF. Sourced by func.sdc and shift.sdc, which set the
# figures first.

set hold_uncertainty 8

# -----------------------------------------------------------------------------
# core_clk
# -----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold  $hold_uncertainty       [get_clocks core_clk]

# -----------------------------------------------------------------------------
# hclk
# -----------------------------------------------------------------------------
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup $fabric_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold  $hold_uncertainty         [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Register crossing between core_clk and hclk
# -----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing is a held payload behind a
# two-flop synchronizer, so each path only has to settle within one period of
# the faster clock. Hold between the clocks has no meaning.
set crossing_bound [expr {min($core_period, $fabric_period)}]
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# -----------------------------------------------------------------------------
# Core reset
# -----------------------------------------------------------------------------
# core_rst_n is asserted asynchronously and released through the two-stage
# synchronizer, so only its arrival at the synchronizer is bounded, to one core
# period. It has no hold relation to any clock.
set_max_delay $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# -----------------------------------------------------------------------------
# Test inputs
# -----------------------------------------------------------------------------
# test_mode and scan_en are static in both modes. Sign-off holds them by case
# analysis. The flow holds test_mode at its function level and leaves scan_en
# free, so that the scan paths get hold repair and scan_en gets a buffer tree.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set test_level [expr {$mode eq "shift" ? 1 : 0}]
    # Static test inputs at their level in this mode
    set_case_analysis $test_level [get_ports {test_mode scan_en}]
} else {
    # test_mode at its function level in the flow
    set_case_analysis 0 [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# A block timing view leaves the driver out, because the top counts its own.
if {![info exists ::block_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are typical only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# West, primitive input
set_input_delay  {*}$core_outside -min 0           [get_ports {prim_valid prim_data[*]}]
set_input_delay  {*}$core_outside -max $west_delay [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$core_outside -min 0           [get_ports prim_credit]
set_output_delay {*}$core_outside -max $west_delay [get_ports prim_credit]

# East, bin-list stream
set_input_delay  {*}$core_outside -min 0           [get_ports bin_ready]
set_input_delay  {*}$core_outside -max $east_delay [get_ports bin_ready]
set_output_delay {*}$core_outside -min 0           [get_ports {bin_valid bin_data[*]}]
set_output_delay {*}$core_outside -max $east_delay [get_ports {bin_valid bin_data[*]}]

# South, AHB-Lite
set south_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set south_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay  {*}$fabric_outside -min 0            $south_inputs
set_input_delay  {*}$fabric_outside -max $south_delay $south_inputs
set_output_delay {*}$fabric_outside -min 0            $south_outputs
set_output_delay {*}$fabric_outside -max $south_delay $south_outputs

# North, test
# Chains 0 to 14 shift on core_clk and chain 15 on hclk. In function mode the
# scan pins carry no data and are timed at a share of the core period.
set scan_delay [expr {$mode eq "shift" ? $shift_delay : $test_delay_share * $core_period}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside   -min 0           $core_scan_in
set_input_delay  {*}$core_outside   -max $scan_delay $core_scan_in
set_output_delay {*}$core_outside   -min 0           $core_scan_out
set_output_delay {*}$core_outside   -max $scan_delay $core_scan_out
set_input_delay  {*}$fabric_outside -min 0           [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric_outside -max $scan_delay [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -min 0           [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -max $scan_delay [get_ports {scan_out[15]}]

# scan_en and test_mode also reach hclk registers, where the crossing bound
# above covers them. The share of the period keeps their buffer trees short.
set static_test [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -min 0           $static_test
set_input_delay  {*}$core_outside -max $scan_delay $static_test

# With the tree built, the crossing bound still counts the core tree's latency
# at the reference pin into scan_en's arrival, so it cannot be met into hclk
# registers. Sign-off holds scan_en constant, and the flow cuts these paths.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
}
