# =============================================================================
# check_supply.tcl  Every supply pin on its net, every net whole
# =============================================================================

global_connect

set block  [ord::get_db_block]
set faults 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            incr faults
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "Supply net $net: $message"
        incr faults
    }
}
if {$faults} {
    error "$faults supply faults"
}
puts "Supplies: every supply pin connected, VDD and VSS whole"
