# Top-level sign-off of release 1.1, the QUERIES_DONE change as an ECO on the routed top of 1.0
include = "signoff/rila_pli.limits.toml"
design = "designs/rila_pli_eco1.json"

# The changed top after its functional ECO, and the patched RTL's synthesis
[files]
synth = "build/rila_pli_eco1/rila_pli.synth.v"
def = "build/rila_pli_eco1/rila_pli.final.def"
gds = "build/rila_pli_eco1/rila_pli.gds"

# Macros: the SRAMs with models of our own, and the hardened lane
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "pli_lane"
lef = "build/pli_lane/views/pli_lane.lef"
gds = "build/pli_lane/pli_lane.gds"
lib = { slow = "build/pli_lane/views/pli_lane_slow.lib", typical = "build/pli_lane/views/pli_lane_typical.lib", fast = "build/pli_lane/views/pli_lane_fast.lib" }

# Modes, one constraint file read with the mode's name
[[mode]]
name = "func"
sdc = ["constraints/rila_pli.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rila_pli.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rila_pli.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rila_pli.sdc"]

# Scan pins are static in the functional modes; a short budget keeps the far lanes' scan wires timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.0888]
output_ns = [0.0, 0.0888]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Drivers and loads of the other ports
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan modes: 3.0 ns of the tester's 10 ns outside
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Lockup latch where top chain 0 passes from the ring_clk flops to the clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "a lockup latch on ring_clk holds the last ring flop's value across the shared shift edge into the first clk flop"

# Reserved bits of the query command, which the host writes as 0 and the engine does not read
[[allow]]
what = "unread_input"
names = [
  "qcmd_data[3]", "qcmd_data[4]", "qcmd_data[5]", "qcmd_data[6]", "qcmd_data[7]", "qcmd_data[16]", "qcmd_data[17]", "qcmd_data[18]",
  "qcmd_data[19]", "qcmd_data[20]", "qcmd_data[21]", "qcmd_data[22]", "qcmd_data[23]", "qcmd_data[24]", "qcmd_data[25]", "qcmd_data[26]",
  "qcmd_data[27]", "qcmd_data[28]", "qcmd_data[29]", "qcmd_data[30]", "qcmd_data[31]", "qcmd_data[32]", "qcmd_data[33]", "qcmd_data[34]",
  "qcmd_data[35]", "qcmd_data[36]", "qcmd_data[37]", "qcmd_data[38]", "qcmd_data[39]", "qcmd_data[40]", "qcmd_data[41]", "qcmd_data[42]",
  "qcmd_data[43]", "qcmd_data[44]", "qcmd_data[45]", "qcmd_data[46]", "qcmd_data[47]", "qcmd_data[48]", "qcmd_data[49]", "qcmd_data[50]",
  "qcmd_data[51]", "qcmd_data[52]", "qcmd_data[53]", "qcmd_data[54]", "qcmd_data[55]", "qcmd_data[56]", "qcmd_data[57]", "qcmd_data[58]",
  "qcmd_data[59]", "qcmd_data[60]", "qcmd_data[61]", "qcmd_data[62]", "qcmd_data[63]",
]
reason = "qcmd_data bits 7:3 and 63:16 are reserved fields of the query command (Rila-PLI interface, section Query command), written 0 by the host and ignored"

# Reserved bits of a block request, which the engine drives to 0
[[allow]]
what = "constant_output"
names = [
  "breq_data[6]", "breq_data[7]", "breq_data[40]", "breq_data[41]", "breq_data[42]", "breq_data[43]", "breq_data[44]", "breq_data[45]",
  "breq_data[46]", "breq_data[47]",
]
reason = "breq_data bits 7:6 and 47:40 are reserved fields of a block request (Rila-PLI interface, section Block request) and are driven 0"

# Clock-domain crossings between the core and the register ring
# The handshake's request and acknowledge each cross through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_q", "u_ring_regs.ack_q"]
reason = "request and acknowledge of the ring-to-core register handshake, each through a pli_sync"

# The access's address, write bit and data are held while the request is up, and the read data
# while the acknowledge is up, so each is taken under the synchronized other side.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.addr_q", "u_ring_node.write_q", "u_ring_node.wdata_q"]
to = ["u_ring_regs.bist_start_q", "u_ring_regs.drops_clear_q", "u_ring_regs.rdata_q"]
reason = "held under the request; u_ring_regs takes them only on an access that its synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.rdata_q"]
to = ["u_ring_node.data_q"]
reason = "held under the acknowledge; the ring node takes the read data only once its synchronized acknowledge has risen"

# Resets in func and mbist
[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n"]
to = ["u_core_rst.meta_q", "u_core_rst.sync_q"]
reason = "the core reset pin into its synchronizer, which asserts at once and releases after two clk edges"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["ring_rst_n"]
to = ["u_ring_rst.meta_q", "u_ring_rst.sync_q"]
reason = "the ring reset pin into its synchronizer, which asserts at once and releases after two ring_clk edges"

[[crossing]]
scheme = "reset"
from = ["u_core_rst.sync_q"]
reason = "the synchronized core reset, which the ring node sees through a pli_sync of its own (core_in_reset)"

# The assertion of either reset passes through its synchronizer's clear to every register of its
# domain, which takes the synchronized reset as a synchronous clear. A register that samples the
# edge of the assertion may settle either way and is cleared at the next edge, and each reset
# lasts at least 24 core or 4 ring cycles (Rila-PLI interface, section Resets).
[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous assertion through the synchronizers' clear into synchronous clears, held for the minimum reset length"

# In test_mode each synchronizer passes its pin, and the tester holds both resets still while it
# shifts and captures.
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "ring_rst_n"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes neither reset while it shifts or captures"

# Release 1.0's final top is the start of the change
# Two kinds of start cells may differ. The 16 count registers are new sinks of the clk tree, each
# on the nearest free-running leaf. The cells listed by name are the parts of 1.0's cones of the
# changed registers (the read registers and the ring node's answer registers) that fed nothing
# else: they are swept once the registers take their new cones.
[frozen]
start = "build/rila_pli/rila_pli.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the count registers are new clk tree sinks, and the swept cells are the parts of 1.0's cones that only the changed registers used"
# Swept cells, written by eco/queries_done/frozen_except.py from the ECO's removed list
except = [
  "u_ring_regs.queries_done_q*",
  "_32020_", "_32021_", "_32022_", "_32023_", "_32024_", "_32025_", "_32026_", "_32027_",
  "_32028_", "_32029_", "_32032_", "_32033_", "_32034_", "_32035_", "_32036_", "_32037_",
  "_32038_", "_32039_", "_32040_", "_32041_", "_32042_", "_32043_", "_32045_", "_32046_",
  "_32047_", "_32048_", "_32049_", "_32050_", "_32051_", "_32052_", "_32053_", "_32054_",
  "_32055_", "_32056_", "_32057_", "_32149_", "_32150_", "_32151_", "_32152_", "_32153_",
  "_32154_", "_32155_", "_32156_", "_32157_", "_32158_", "_32159_", "_32160_", "_32163_",
  "_32164_", "_32204_", "_32205_", "_32207_", "_32208_", "_32209_", "_32211_", "_32212_",
  "_32213_", "_32214_", "_32215_", "_32216_", "_32217_", "_32218_", "_32222_", "_32224_",
  "_32225_", "_32228_", "_32229_", "_32230_", "_32231_", "_32232_", "_32233_", "_32234_",
  "_32235_", "_32236_", "_32237_", "_32238_", "_32240_", "_32241_", "_32242_", "_32243_",
  "_32244_", "_32246_", "_32247_", "_32249_", "_32251_", "_32252_", "_32255_", "_32257_",
  "_32258_", "_32262_", "_32263_", "_32264_", "_32268_", "_32270_", "_32271_", "_32274_",
  "_32275_", "_32279_", "_32280_", "_32283_", "_32284_", "_32287_", "_32288_", "_32289_",
  "_32290_", "_32291_", "_32293_", "_32295_", "_32296_", "_32297_", "_32298_", "_32299_",
  "_32301_", "_32303_", "_32304_", "_32308_", "_32598_", "_32599_", "_32600_", "_32601_",
  "_32602_", "_32603_", "_32604_", "_32605_", "_32606_", "_32607_", "_32608_", "_32609_",
  "_32610_", "_32611_", "_32612_", "_32613_", "_32614_", "_32615_", "_32616_", "_32617_",
  "_32618_", "_32619_", "_32620_", "_32621_", "_32622_", "_32623_", "_32624_", "_32625_",
  "_32626_", "_32627_", "_32628_", "_32629_", "_32630_", "_32631_", "_32632_", "_32633_",
  "_32635_", "_32636_", "_32637_", "_32638_", "_32639_", "_32640_", "_32641_", "_32642_",
  "_32644_", "_32646_", "_32647_", "_32648_", "_32649_", "_32650_", "_32651_", "_32653_",
  "_32654_", "_32656_", "_32658_", "_32659_", "_32661_", "_32663_", "_32665_", "_32667_",
  "_32669_", "_32671_", "_32673_", "_32675_", "_32677_", "_32679_", "_32681_", "_32683_",
  "_32685_", "_36970_", "_38325_", "_42204_", "_49874_", "_49876_", "_49877_", "_49887_",
  "_50109_", "hold36641", "hold36658", "hold36659", "hold36660", "hold36661", "hold36662", "hold36663",
  "hold36664", "hold36665", "hold36666", "hold36667", "hold36668", "hold36669", "hold36672", "hold36673",
  "hold36674", "hold36675", "hold36676", "hold36677", "hold36678", "hold36679", "hold36680", "hold36681",
  "hold36682", "hold36683", "hold36685", "hold36776", "hold36777", "hold36778", "hold36779", "hold36782",
  "hold36783", "hold36784", "hold36785", "hold36786", "hold36787", "hold36788", "hold36789", "hold36790",
  "hold36791", "hold36792", "hold36793", "hold36794", "hold36795", "hold36798", "hold36799", "hold36806",
  "hold36807", "hold36808", "hold36809", "hold36810", "hold36811", "hold36812", "hold36813", "hold36814",
  "hold36815", "hold36816", "load_slew17889", "load_slew18263", "load_slew18264", "load_slew18265", "load_slew18266", "load_slew18267",
  "load_slew18268", "load_slew18269", "load_slew18271", "load_slew18574", "load_slew18575", "load_slew18576", "load_slew18675", "load_slew18676",
  "load_slew18677", "load_slew18719", "load_slew18721", "load_slew18725", "load_slew18726", "load_slew18727", "load_slew18733", "load_slew18734",
  "load_slew18735", "load_slew18736", "load_slew18737", "load_slew18739", "load_slew18740", "load_slew18743", "load_slew18744", "load_slew18745",
  "rebuffer1065", "rebuffer1087", "rebuffer1088", "rebuffer1089", "rebuffer1090", "rebuffer1091", "rebuffer1092", "rebuffer1093",
  "rebuffer10947", "rebuffer10950", "rebuffer10967", "rebuffer1127", "rebuffer1128", "rebuffer1133", "rebuffer1134", "rebuffer11348",
  "rebuffer11349", "rebuffer1135", "rebuffer11581", "rebuffer11583", "rebuffer11584", "rebuffer11598", "rebuffer11599", "rebuffer11601",
  "rebuffer11719", "rebuffer11783", "rebuffer11810", "rebuffer13632", "rebuffer13638", "rebuffer13639", "rebuffer13640", "rebuffer13641",
  "rebuffer13642", "rebuffer13643", "rebuffer13644", "rebuffer13645", "rebuffer13646", "rebuffer13659", "rebuffer13660", "rebuffer13661",
  "rebuffer13662", "rebuffer13665", "rebuffer13666", "rebuffer13667", "rebuffer13668", "rebuffer13669", "rebuffer13670", "rebuffer13671",
  "rebuffer13672", "rebuffer13673", "rebuffer13674", "rebuffer13675", "rebuffer13676", "rebuffer13677", "rebuffer13678", "rebuffer13680",
  "rebuffer13683", "rebuffer13684", "rebuffer13686", "rebuffer13687", "rebuffer13688", "rebuffer13689", "rebuffer13690", "rebuffer13693",
  "rebuffer13694", "rebuffer13695", "rebuffer13719", "rebuffer13722", "rebuffer13725", "rebuffer14850", "rebuffer14858", "rebuffer14859",
  "rebuffer14860", "rebuffer16009", "rebuffer16021", "rebuffer16022", "rebuffer16023", "rebuffer16024", "rebuffer16025", "rebuffer16126",
  "rebuffer16127", "rebuffer16128", "rebuffer16129", "rebuffer16130", "rebuffer16131", "rebuffer16135", "rebuffer16197", "rebuffer16250",
  "rebuffer16268", "rebuffer16272", "rebuffer16296", "rebuffer16308", "rebuffer16310", "rebuffer16312", "rebuffer16326", "rebuffer16330",
  "rebuffer16340", "rebuffer16348", "rebuffer16358", "rebuffer16366", "rebuffer16367", "rebuffer16374", "rebuffer16375", "rebuffer16376",
  "rebuffer16377", "rebuffer16641", "rebuffer18762", "rebuffer18763", "rebuffer18765", "rebuffer18766", "rebuffer18769", "rebuffer18770",
  "rebuffer18771", "rebuffer20327", "rebuffer20349", "rebuffer20355", "rebuffer25669", "rebuffer25670", "rebuffer25671", "rebuffer26962",
  "rebuffer26963", "rebuffer26964", "rebuffer26986", "rebuffer3889", "rebuffer3890", "rebuffer396", "rebuffer397", "rebuffer398",
  "rebuffer399", "rebuffer400", "rebuffer401", "rebuffer402", "rebuffer403", "rebuffer404", "rebuffer405", "rebuffer406",
  "rebuffer407", "rebuffer408", "rebuffer409", "rebuffer410", "rebuffer411", "rebuffer412", "rebuffer413", "rebuffer414",
  "rebuffer415", "rebuffer427", "rebuffer428", "rebuffer429", "rebuffer431", "rebuffer432", "rebuffer434", "rebuffer435",
  "rebuffer436", "rebuffer439", "rebuffer442", "rebuffer443", "rebuffer444", "rebuffer445", "rebuffer446", "rebuffer447",
  "rebuffer448", "rebuffer449", "rebuffer450", "rebuffer451", "rebuffer452", "rebuffer454", "rebuffer455", "rebuffer458",
  "rebuffer459", "rebuffer462", "rebuffer464", "rebuffer465", "rebuffer466", "rebuffer467", "rebuffer468", "rebuffer469",
  "rebuffer470", "rebuffer471", "rebuffer472", "rebuffer473", "remap25399", "remap25400", "remap25665",
]
# End of swept cells

# Bounds on the change, derived in the run record "QUERIES_DONE ECO"
# The synthesized change is 298 gates and 16 registers. In 1.0 the cones of the same 61 changed
# registers grew from 240 cells at synthesis to 640 in the final layout (2.67 times), so the
# change may add 2.67 x 314 = 838 cells, and at most those 640 cells can be swept. No start
# cell may move. The change has 471 nets at synthesis (314 new and 157 at the cones' inputs),
# 1,257 at the same growth, and the router may rip up one neighbour for each: 2,514.
[[goal]]
figure = "cells_added"
max = 838

[[goal]]
figure = "cells_removed"
max = 640

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2514
