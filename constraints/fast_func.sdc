# =============================================================================
# fast_func.sdc  Function mode constraints of the 1.2 GHz grade
# =============================================================================

set mode func

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set core_period              833
set core_setup_uncertainty   25
set fabric_period            2500
set fabric_setup_uncertainty 75

# -----------------------------------------------------------------------------
# Interfaces, outside share of each path
# -----------------------------------------------------------------------------
# The setup unit and the parameter-buffer writer run on the core clock, so the
# west and east edges keep their shares of the period (65% and 45%).
set west_delay               542
set east_delay               376
set south_delay              1250
set test_delay_share         0.5

source constraints/wakatipu_tlr.sdc
