# ===========================================================================
# embarras_lin_saturation.toml : sign-off of the saturation count ECO
# ===========================================================================

include  = "signoff/embarras_lin.limits.toml"
name     = "embarras_lin_saturation"
design   = "eco/saturation/design.json"
patience = 2                    # 44,450 cells at synthesis, flat, with eight macros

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
reason = "each raw reset pin reaches only its two-stage reset synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_cfg_handshake.request*", "u_core_handshake.acknowledge*"]
gated_by = ["u_core_reset_stretch.rst*", "u_cfg_reset_stretch.rst*"]
reason   = "four-phase request and acknowledge of the command crossing, whose stages clear with their own domain's stretched reset"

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
# - FILLER_* are the fill and decap cells of 1.1, which the ECO removes from
#   the sites that the new cells take and places afresh after routing.
# - The new flip-flops (sample_clipped and saturated) are new sinks of the
#   ungated clk tree, each on the leaf nearest to it.
# - The remaining names are the cells that only the replaced logic used:
#   the read data of result_data[15:0], and the state and status updates of
#   the request parser. eco/saturation/eco_diff.py finds them; the list is
#   its report (build/eco/saturation_layout/diff.txt, lines "removed"),
#   copied here.
[frozen]
start  = "build/flow/results/asap7/embarras_lin/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "fill and decap are placed again around the new cells, the new flip-flops join the ungated clk tree, and the cells of the replaced logic are removed"
except = [
  "FILLER_*",
  "*u_interpolate.sample_clipped*",
  "*u_registers.saturated*",
  '_61269_', '_61268_', '_61267_', '_61266_', '_61265_', '_61264_',
  '_61263_', '_61262_', '_61261_', '_61260_', '_61259_', '_61258_',
  '_61257_', '_61256_', '_61254_', '_61253_', '_61252_', '_61251_',
  '_61250_', '_61249_', '_61292_', '_61291_', '_61289_', '_61288_',
  '_61287_', '_61286_', '_61285_', '_61284_', '_61282_', '_61281_',
  '_61280_', '_61279_', '_61278_', '_61277_', '_61276_', '_61275_',
  '_61274_', '_61273_', '_61272_', '_61271_', '_61314_', '_61313_',
  '_61312_', '_61311_', '_61310_', '_61309_', '_61308_', '_61307_',
  '_61306_', '_61305_', '_61304_', '_61303_', '_61302_', '_61301_',
  '_61299_', '_61298_', '_61297_', '_61296_', '_61295_', '_61294_',
  '_61338_', '_61337_', '_61336_', '_61335_', '_61334_', '_61333_',
  '_61332_', '_61331_', '_61330_', '_61329_', '_61328_', '_61327_',
  '_61326_', '_61325_', '_61321_', '_61320_', '_61319_', '_61318_',
  '_61317_', '_61316_', '_61361_', '_61360_', '_61359_', '_61358_',
  '_61357_', '_61356_', '_61355_', '_61354_', '_61353_', '_61352_',
  '_61351_', '_61350_', '_61349_', '_61348_', '_61346_', '_61345_',
  '_61344_', '_61343_', '_61342_', '_61341_', '_61402_', '_61401_',
  '_61400_', '_61399_', '_61398_', '_61397_', '_61394_', '_61393_',
  '_61391_', '_61390_', '_61389_', '_61387_', '_61386_', '_61383_',
  '_61382_', '_61381_', '_61380_', '_61378_', '_61377_', '_61375_',
  '_61374_', '_61373_', '_61371_', '_61369_', '_61447_', '_61446_',
  '_61445_', '_61444_', '_61443_', '_61442_', '_61441_', '_61440_',
  '_61439_', '_61438_', '_61437_', '_61436_', '_61435_', '_61434_',
  '_61433_', '_61432_', '_61426_', '_61423_', '_61422_', '_61421_',
  '_61420_', '_61419_', '_61418_', '_61417_', '_61416_', '_61415_',
  '_61414_', '_61413_', '_61412_', '_61411_', '_61410_', '_61409_',
  '_61406_', '_61483_', '_61482_', '_61481_', '_61480_', '_61479_',
  '_61478_', '_61477_', '_61476_', '_61475_', '_61474_', '_61473_',
  '_61472_', '_61471_', '_61470_', '_61469_', '_61468_', '_61465_',
  '_61464_', '_61463_', '_61462_', '_61461_', '_61460_', '_61459_',
  '_61458_', '_61457_', '_61456_', '_61455_', '_61454_', '_61453_',
  '_61452_', '_61451_', '_61450_', '_61449_', '_61523_', '_61522_',
  '_61521_', '_61520_', '_61519_', '_61518_', '_61517_', '_61516_',
  '_61515_', '_61514_', '_61513_', '_61512_', '_61511_', '_61510_',
  '_61509_', '_61508_', '_61429_', '_61505_', '_61504_', '_61503_',
  '_61502_', '_61501_', '_61500_', '_61498_', '_61497_', '_61496_',
  '_61494_', '_61493_', '_61492_', '_61491_', '_61489_', '_61488_',
  '_61487_', '_61485_', 'place6146', '_61108_', '_61107_', '_61106_',
  '_61105_', '_61104_', '_61103_', '_61102_', '_61101_', '_61100_',
  '_61099_', '_61098_', '_61097_', '_61096_', '_61095_', '_61094_',
  '_61093_', '_61155_', '_61154_', '_61153_', '_61152_', '_61151_',
  '_61148_', '_61147_', '_61146_', '_61142_', '_61141_', '_61138_',
  '_61134_', '_61133_', '_61132_', '_61127_', '_61126_', '_61123_',
  '_61122_', '_61121_', '_61118_', '_61179_', '_61178_', '_61177_',
  '_61176_', '_61175_', '_61174_', '_61173_', '_61172_', '_61171_',
  '_61170_', '_61169_', '_61168_', '_61167_', '_61166_', '_61164_',
  '_61163_', '_61161_', '_61160_', '_61159_', '_61157_', '_61201_',
  '_61200_', '_61199_', '_61198_', '_61197_', '_61196_', '_61195_',
  '_61194_', '_61193_', '_61192_', '_61191_', '_61190_', '_61189_',
  '_61188_', '_61186_', '_61185_', '_61184_', '_61183_', '_61182_',
  '_61181_', '_61224_', '_61223_', '_61222_', '_61221_', '_61220_',
  '_61219_', '_61218_', '_61217_', '_61216_', '_61215_', '_61214_',
  '_61213_', '_61212_', '_61211_', '_61209_', '_61208_', '_61207_',
  '_61206_', '_61205_', '_61203_', '_61247_', '_61246_', '_61245_',
  '_61244_', '_61243_', '_61149_', '_61242_', '_61241_', '_61240_',
  '_61145_', '_61239_', '_61238_', '_61237_', 'place6151', '_61236_',
  '_61235_', '_61234_', '_61130_', '_61232_', '_61231_', '_61124_',
  '_61230_', '_61229_', '_61228_', '_61226_', 'place6149', '_61114_',
  'place6150', '_61111_', '_61582_', '_61581_', '_61580_', '_61579_',
  '_61578_', '_61577_', '_61576_', '_61574_', '_61572_', '_61571_',
  '_61570_', '_61569_', '_61568_', 'place7223', '_61567_', '_61566_',
  '_61565_', '_61564_', '_61563_', 'place6450', '_61562_', '_61561_',
  '_61560_', '_61559_', '_61558_', '_61556_', '_61555_', '_61554_',
  '_61553_', '_61552_', '_61551_', '_61550_', '_61548_', '_61547_',
  '_61546_', '_61545_', '_61543_', '_61542_', '_61539_', '_61538_',
  '_61537_', '_61536_', '_61535_', '_61534_', '_61532_', '_61530_',
  '_61529_', '_61528_', '_61527_', '_61526_', '_61109_', '_75031_',
  '_75030_', '_60205_', '_60204_', '_60202_', '_60226_', '_60225_',
  '_60223_', '_60222_', '_60220_', '_60236_', '_60235_', '_60234_',
  '_60233_', '_60218_', '_60232_', '_60231_', '_60230_', '_60229_',
  '_60228_', '_60227_', '_60203_', '_60201_', '_60200_', '_60199_',
  '_60196_', '_60195_', '_60194_', '_60192_', '_60191_', '_60190_',
  '_60188_', '_60187_', '_60184_', '_75644_', '_75643_', '_75642_',
  '_75641_', '_75651_', '_75650_', '_75649_',
]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
