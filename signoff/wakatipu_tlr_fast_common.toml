# =============================================================================
# wakatipu_tlr_fast_common.toml  Modes and scan budget of the 1.2 GHz grade
# =============================================================================

include = ["signoff/wakatipu_tlr_shared.toml"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fast_shift.sdc"]

# -----------------------------------------------------------------------------
# Scan ports in function mode
# -----------------------------------------------------------------------------
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4165]
output_ns = [0.0, 0.4165]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
