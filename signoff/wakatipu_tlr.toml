# =============================================================================
# wakatipu_tlr.toml  Sign-off configuration of the block
# =============================================================================

include = "signoff/wakatipu_tlr.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/wakatipu_tlr.v"
def   = "build/flow/orfs/results/asap7/wakatipu_tlr/base/6_final.def"
gds   = "build/flow/orfs/results/asap7/wakatipu_tlr/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "core reset is asserted asynchronously and released through its synchronizer"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["bin_data[127:86]"]
reason = "reserved bits of the bin-list entry are driven low"
