# =============================================================================
# fast_shift.sdc  Scan shift constraints of the 1.2 GHz grade
# =============================================================================

# Scan shift is the same in both grades.
source constraints/shift.sdc
