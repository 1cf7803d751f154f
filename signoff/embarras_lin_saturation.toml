# ===========================================================================
# embarras_lin_saturation.toml : sign-off of the saturation count ECO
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
reason = "each raw reset pin clears only two-stage synchronizers, whose outputs reach one-bit registers of their own domain and gate the stream ports"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_cfg_handshake.request*", "u_core_handshake.acknowledge*"]
gated_by = ["u_core_reset_stretch.rst*", "u_cfg_reset_stretch.rst*"]
reason   = "four-phase request and acknowledge of the command crossing; the acknowledge stages clear with the configuration side's stretched reset, and the request stages have no reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_stretch.rst*"]
reason = "the stretched core reset, which holds s_axis_tready low on the configuration side"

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

# The ECO keeps the 1.1 block as chip integration holds it: ports and pins,
# their order and the outline, the place of every 1.1 cell and the clock
# tree. The power grid's straps on M8 and M9 are kept as layers. Signal
# wires on M1 to M7 are routed again.
#
# Exceptions:
# - The fill and decap cells are placed afresh after the ECO's routing. The
#   sign-off's frozen check counts none of them, and names an exception
#   that matches no change as a failure, so FILLER_* is not listed.
# - The new flip-flops (sample_clipped and saturated) are new sinks of the
#   ungated clk tree, each on the leaf nearest to it.
# - The remaining names are the cells that only the replaced logic used:
#   the state and status updates of the request parser. The read data of
#   result_data[15:0] keeps its 1.1 cells, since the count is ORed into
#   its next state. eco/saturation/eco_diff.py finds them, and
#   eco/saturation/except_list.py writes its report's lines "removed"
#   (build/eco/saturation_layout/diff.txt) into this list (`make
#   eco-except-list`); `make eco-except` checks the two against each other.
[frozen]
start  = "build/flow/results/asap7/embarras_lin/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "the new flip-flops join the ungated clk tree, and the cells of the replaced request parser logic are removed"
except = [
  "*u_interpolate.sample_clipped*",
  "*u_registers.saturated*",
  # removed cells, generated by eco/saturation/except_list.py from the report of eco_diff.py
  '_60184_', '_60187_', '_60188_', '_60190_', '_60191_', '_60192_',
  '_60194_', '_60195_', '_60196_', '_60199_', '_60200_', '_60201_',
  '_60202_', '_60203_', '_60204_', '_60205_', '_60218_', '_60220_',
  '_60222_', '_60223_', '_60225_', '_60226_', '_60227_', '_60228_',
  '_60229_', '_60230_', '_60231_', '_60232_', '_60233_', '_60234_',
  '_60235_', '_60236_', '_75030_', '_75031_', '_75641_', '_75642_',
  '_75643_', '_75644_', '_75649_', '_75650_', '_75651_',
]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
