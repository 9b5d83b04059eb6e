# =============================================================================
# parasitics.tcl  Wire estimates for every stage
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at about 51 ohm/um, well above the M5 and
# M6 wires that the tree is routed on, so its insertion delay and slew are
# overestimated. Clock nets are estimated as M5.
set_wire_rc -clock -layer M5
