# =============================================================================
# eco_setup_tight.sdc  Tightened CONFIG revision read path
# =============================================================================
# Times in ps. Read by the ECO stage after the function mode constraints.

# -----------------------------------------------------------------------------
# core_clk, CONFIG revision bit
# -----------------------------------------------------------------------------
# The patch's OR2 in front of ack_rdata[16] closes a path that met setup by
# about 370 ps after the patch on release 1.2's layout. A maximum delay of
# 500 ps, against the 909 ps period, leaves it about 35 ps short, which no
# spare can mend.
set_max_delay 500 -through [get_nets eco_config_revision_out]
