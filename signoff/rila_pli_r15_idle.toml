# Idle power of release 1.5's engine: the core out of reset and clocked with no query
# Run with --only power. The design file runs the bench's idle test alone, and the power is taken
# over the quiet window that the test prints. Everything else is rila_pli_r15's.
include = "signoff/rila_pli.limits.toml"
design = "designs/rila_pli_r15_idle.json"

# Lane 1.5's final folder, after its spare stage
[vars]
lane = "build/pli_lane_r15/final"

# The synthesis of 1.5's RTL, whose cones the ECO copied into 1.3's final top
[files]
synth = "build/rila_pli_r15/rila_pli.synth.v"
def = "build/rila_pli_r15/rila_pli.final.def"
gds = "build/rila_pli_r15/rila_pli.gds"

# Macros: the SRAMs with models of our own, and the hardened lane
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "pli_lane"
lef = "$lane/views/pli_lane.lef"
gds = "$lane/pli_lane.gds"
lib = { slow = "$lane/views/pli_lane_slow.lib", typical = "$lane/views/pli_lane_typical.lib", fast = "$lane/views/pli_lane_fast.lib" }
report = "build/signoff/pli_lane_r15/report.json"

# Modes, one constraint file read with the mode's name
# 1.5 reads 1.2's constraints, as 1.3 and 1.4 did, which leave scan_en free in capture, so that its tree to every SE pin is timed
[[mode]]
name = "func"
sdc = ["constraints/rila_pli_r12.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rila_pli_r12.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rila_pli_r12.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rila_pli_r12.sdc"]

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


# 1.3's final top, held but for the change
# The ECO adds 13 event registers by the fill port, the repair's buffers on the wires that carry
# the events to every lane, and the new pins' wiring, and routes every net it touched. The timing
# ECO stage of 1.0 then resizes and adds cells where the extracted wires need it.
[frozen]
start = "build/rila_pli_r13/rila_pli.final.def"
keep = ["ports", "pin_order", "outline", "placement", "clock_tree"]
reason = "the change adds the event registers, new clk tree sinks, and wires them to the lanes' new port-event pins; no register of 1.3 changes its logic; the 13 event registers, which clock_tree counts as added sinks, and any cell that the ECO sweeps or renames are listed below"
# Begin of the swept cells
# Written by eco/stray_fill/frozen_except.py from the ECO's removed, renamed and clock lists; do not edit by hand.
except = [
  "u_fill_dist.event_beat$_SDFF_PP0_", "u_fill_dist.event_beat_lane[0]$_DFF_P_", "u_fill_dist.event_beat_lane[1]$_DFF_P_", "u_fill_dist.event_beat_lane[2]$_DFF_P_", "u_fill_dist.event_beat_last$_DFF_P_", "u_fill_dist.event_beat_slot[0]$_DFF_P_", "u_fill_dist.event_beat_slot[1]$_DFF_P_", "u_fill_dist.event_request$_SDFF_PP0_",
  "u_fill_dist.event_request_lane[0]$_DFF_P_", "u_fill_dist.event_request_lane[1]$_DFF_P_", "u_fill_dist.event_request_lane[2]$_DFF_P_", "u_fill_dist.event_request_slot[0]$_DFF_P_", "u_fill_dist.event_request_slot[1]$_DFF_P_",
]
# End of the swept cells

[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
