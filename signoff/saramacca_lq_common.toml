# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the 16 chains; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_slave.request_toggle"]
stages = 3
reason = "request toggle of the register handshake, taken into the core clock by three flops so that the core side sees a fabric reset first"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_slave.request_write", "u_regs.u_slave.request_index", "u_regs.u_slave.request_data"]
reason = "request held on the fabric side until its answer returns, captured after the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.answer_toggle"]
stages = 3
reason = "answer toggle of the register handshake, taken into the fabric clock by three flops so that the fabric side sees a core reset first"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.answer_data"]
reason = "answer held on the core side until the next request, read after the synchronized toggle returns"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_regs.u_fabric_reset_sync.stage[0]"]
reason = "the fabric reset reaches the core side of the crossing through two flops with no asynchronous clear, so both its edges fall on a core clock edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer in the core clock, and reaches the fabric clock through two plain flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the core reset synchronizer has no scan flop, so shift keeps the functional reset structure"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike; only htrans[1] tells a transfer from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["wb0_paddr[0]", "wb0_paddr[1]", "wb0_paddr[2]", "wb1_paddr[0]", "wb1_paddr[1]", "wb1_paddr[2]", "wb2_paddr[0]", "wb2_paddr[1]", "wb2_paddr[2]"]
reason = "the byte offset within the doubleword is carried by the byte mask; the compare and the filters use paddr[43:3]"
