include = "signoff/saramacca_lq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/saramacca_lq.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/saramacca_lq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saramacca_lq_shift.sdc"]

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
reason = "request toggle of the register handshake, taken into the core clock by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_slave.request_write", "u_regs.u_slave.request_index", "u_regs.u_slave.request_data"]
reason = "request held on the fabric side until its answer returns, captured after the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.answer_toggle"]
reason = "answer toggle of the register handshake, taken into the fabric clock by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.answer_data"]
reason = "answer held on the core side until the next request, read after the synchronized toggle returns"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "the reset synchronizers have no scan flop, so shift keeps the functional reset structure"
