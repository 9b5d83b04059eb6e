# =============================================================================
# wakatipu_tlr_shared.toml  Settings shared by every revision and grade
# =============================================================================

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["models/tlr_probe_pkg.sv", "models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/tlr_probe_pkg.sv", "models/fakeram7_64x256.sv"]

# -----------------------------------------------------------------------------
# Simulation models
# -----------------------------------------------------------------------------
# The clock-gate cell's model logs the skid slots' gated clock edges for the
# testbench, as the macro models log their accesses
[sim]
models = ["models/ICGx1_ASAP7_75t_R.sv"]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "core reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.req", "u_regs.ack", "u_regs.core_ready"]
reason = "levels of the four-phase register handshake and the core-ready flag, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.req_addr", "u_ahb_slave.req_write", "u_ahb_slave.req_wdata"]
reason = "request payload, held while req is high and sampled by the core only after req_sync rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "acknowledge payload, held while ack is high and sampled by the slave only after ack_sync rises"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = [
  "bin_data[86]", "bin_data[87]", "bin_data[88]", "bin_data[89]", "bin_data[90]", "bin_data[91]", "bin_data[92]", "bin_data[93]",
  "bin_data[94]", "bin_data[95]", "bin_data[96]", "bin_data[97]", "bin_data[98]", "bin_data[99]", "bin_data[100]", "bin_data[101]",
  "bin_data[102]", "bin_data[103]", "bin_data[104]", "bin_data[105]", "bin_data[106]", "bin_data[107]", "bin_data[108]", "bin_data[109]",
  "bin_data[110]", "bin_data[111]", "bin_data[112]", "bin_data[113]", "bin_data[114]", "bin_data[115]", "bin_data[116]", "bin_data[117]",
  "bin_data[118]", "bin_data[119]", "bin_data[120]", "bin_data[121]", "bin_data[122]", "bin_data[123]", "bin_data[124]", "bin_data[125]",
  "bin_data[126]", "bin_data[127]",
]
reason = "reserved bits of the bin-list entry"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ are served alike, and no register has bits 31 and 30"

# -----------------------------------------------------------------------------
# Coverage and mutants
# -----------------------------------------------------------------------------
[[coverage.exclude]]
module = "tlr_ahb_slave"
text   = ["default: begin"]
reason = "the state register only ever holds the five coded states, so no input reaches the three unused codes"
