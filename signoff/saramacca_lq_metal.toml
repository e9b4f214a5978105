include = ["signoff/saramacca_lq.limits.toml", "signoff/saramacca_lq_common.toml"]
design = "eco/metal/design.json"

[files]
synth = "build/metal/synth/saramacca_lq.v"
def = "build/metal/pnr/final.def"
gds = "build/metal/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/saramacca_lq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saramacca_lq_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CTRL holds bits 8:4 and 2:0 and a write to a counter clears it whatever the data, so the other write-data bits carry nothing"

# CROSSINGS
# CTRL[2] of the held request is a spare flop of the AHB-Lite side's group,
# which the fix loads like the held request's other bits, and the core side
# takes it into a spare flop of its own when the synchronized toggle changes.
[[crossing]]
scheme = "qualified"
from = ["spare.g42.SDFHx1_2"]
reason = "request bit CTRL[2], held on the fabric side in a spare flop until its answer returns and captured after the synchronized toggle changes, as the other held bits"

# FROZEN LAYOUT OF THE SPARE BASE
# The fix starts from the base's final DEF and changes metal and vias alone:
# every cell keeps its master and place, fill included, and the clock tree
# keeps its cells and sinks, since the used spare flops were sinks already.
# The changed nets are routed on M2 to M5, so M6 and M7 with the reserved
# tracks and the clock trunks and the power layers stay as they are. M1 is
# not held: every pin is on M1, so each new or removed V1 via on a pin adds or
# removes its landing shape there, although no M1 wire changes.
[frozen]
start = "build/spare/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "a metal-only fix on the spare base: spares are rewired in place and only M2 to M5, V1 to V4 and the V1 vias' landings on M1 pins may change"

# FIX TARGETS
# From the assignment of make metal-map, counted before the first fix run:
# 15 spare cells in six groups, no cell placed, and 34 nets routed again (12
# new nets, 14 existing nets that gain a pin, 2 that lose one, and the 6 tie
# nets of the used groups).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 34

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/metal/saramacca_lq.lef"
built = "build/metal/views/saramacca_lq.lef"

[[rebuilt]]
committed = "views/metal/saramacca_lq_ss.lib"
built = "build/metal/views/saramacca_lq_ss.lib"

[[rebuilt]]
committed = "views/metal/saramacca_lq_tt.lib"
built = "build/metal/views/saramacca_lq_tt.lib"

[[rebuilt]]
committed = "views/metal/saramacca_lq_ff.lib"
built = "build/metal/views/saramacca_lq_ff.lib"
