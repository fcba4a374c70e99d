# Common to the sign-off configurations of releases 1.2 (matlock_nce), 1.3 (matlock_nce-eco), 2.0
# (matlock_nce_1229) and 3.0 (matlock_nce_lanes3): the SRAM models, scan, allowed items and the crossings that
# the revisions share. Each configuration gives the crossing of the register request fields itself, since
# revision 0x02 adds the BUNDLES clear.

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch on hclk where scan chain 0 passes from the hclk flops to the clk flops"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "registers are word-aligned, so the byte address is unused; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY; no register takes a write data bit above 7"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.request"]
reason = "request and acknowledge toggles of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.first", "u_fabric_reset_sync.second", "fabric_reset_stage"]
reason = "fabric reset into the core clock, asserted asynchronously in the synchronizer and passed through a plain stage so that users see assertion and release on the clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first", "u_core_reset_sync.second", "u_core_reset_sync_h.first", "u_core_reset_sync_h.second", "core_reset_stage", "core_reset_stage_h"]
reason = "core reset on clk and its copy on hclk, asserted asynchronously in the synchronizers and passed through a plain stage so that users see assertion and release on the clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_err", "u_regs.response_data"]
reason = "response fields are held on clk from the acknowledge toggle until the next request, and read on hclk only when the synchronized acknowledge toggle differs from the last one seen"
