# =============================================================================
# shift.sdc  Scan shift mode constraints
# =============================================================================

set mode shift

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set core_period              10000
set core_setup_uncertainty   300
set fabric_period            10000
set fabric_setup_uncertainty 300

# -----------------------------------------------------------------------------
# Interfaces, outside share of each path
# -----------------------------------------------------------------------------
set west_delay               5000
set east_delay               5000
set south_delay              5000
set shift_delay              5000
set test_delay_share         0.5

source constraints/wakatipu_tlr.sdc
