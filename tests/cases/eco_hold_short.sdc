# =============================================================================
# eco_hold_short.sdc  Raised hold requirement on the discard copy to T2
# =============================================================================
# Times in ps. Read by the ECO stage after the function mode constraints.

# -----------------------------------------------------------------------------
# core_clk, T1 to T2 discard copy
# -----------------------------------------------------------------------------
# The copy is one spare inverter between two neighbouring spare registers,
# which met hold by about 23 ps at the fast corner after the patch on release
# 1.2's layout. A minimum delay of 25 ps on top of the clock skew pushes it
# just under zero, within reach of one spare delay cell.
set_min_delay 25 -through [get_nets eco_t2_discard_*_out]
