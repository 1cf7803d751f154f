# ===========================================================================
# embarras_lin_saturation.toml : sign-off of release 1.2.1, saturation count
# ===========================================================================

include  = "signoff/embarras_lin.limits.toml"
name     = "embarras_lin_saturation"
design   = "eco/saturation/design.json"
patience = 2                    # 45,119 cells at synthesis, flat, with eight macros

[files]
synth = "build/flow/results/asap7/embarras_lin/saturation/1_2_yosys.v"
odb   = "build/flow/results/asap7/embarras_lin/saturation/6_final.odb"
gds   = "build/flow/results/asap7/embarras_lin/saturation/6_final.gds"

# ---------------------------------------------------------------------------
# Table macro
# ---------------------------------------------------------------------------

# The platform's Verilog for it has other ports and ORs its writes, so the
# project's own 1R1W model stands in. LEF and Liberty are the platform's.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Unbudgeted inputs
# ---------------------------------------------------------------------------

# Clocks, asynchronous resets and scan pins have no port budget in the
# functional mode, but they are driven and loaded like every other pin.
[[timing.port]]
name   = "*clk"
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "*rst_n"
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = "scan_*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each raw reset pin clears only two-stage synchronizers, whose outputs reach one-bit registers of their own domain; cfg_rst_n's, the stream interfaces' own reset, also gates s_axis_tready and m_axis_tvalid, and rst_n's reaches no port"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_cfg_handshake.request*", "u_core_handshake.acknowledge*"]
gated_by = ["u_core_reset_stretch.rst*", "u_cfg_reset_stretch.rst*"]
reason   = "four-phase request and acknowledge of the command crossing; the acknowledge stages clear with the configuration side's stretched reset, and the request stages have no reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_stretch.rst*"]
reason = "the stretched core reset, which holds the parser's ready, and through it s_axis_tready, low on the configuration side"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_handshake.command_*"]
reason = "held command word, sampled by the core only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_core_control.result_*"]
reason = "held result word, sampled by the configuration side only after its synchronized acknowledge rises"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched during implementation"

# The chain that holds the configuration flip-flops enters the core domain
# through one lock-up latch.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latch where a scan chain changes clock domain"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# Release 1.2.1 is placed, clocked and routed afresh from the patched copy
# with release 1.1's flow and settings. It keeps the block as chip
# integration holds it: ports and pins, their order, the outline and the
# power grid's straps on M8 and M9, against release 1.1.1 of the same run.
[frozen]
start  = "build/flow/results/asap7/embarras_lin/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "pin-compatible release 1.2.1, placed, clocked and routed afresh from the patched copy with release 1.1's flow"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
