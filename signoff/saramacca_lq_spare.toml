include = ["signoff/saramacca_lq.limits.toml", "signoff/saramacca_lq_common.toml"]
design = "spare/design.json"

[files]
synth = "build/spare/synth/saramacca_lq.v"
def = "build/spare/pnr/final.def"
gds = "build/spare/pnr/final.gds"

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

# DROP-IN FOR 1.1
# The base is laid out anew on the outline and pins of 1.0, which 1.1 keeps,
# so that its LEF footprint is 1.1's and chip integration can swap it in. Only
# ports, pins, their order and the outline are held, to the pin plan of the
# 1.0 flow (its pins stage), which later stages leave as it is. Placement,
# clock tree, netlist and logic are left out because the base is synthesized
# and laid out anew, with spare cells among its own.
[frozen]
start = "build/pnr/3_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]

# MARGINS FOR METAL-ONLY FIXES
# A fix that corrects one gate with an LVT spare of the same kind 20 um away
# costs about 37 ps at SS, and an LVT spare can be up to 3 ps faster than the
# RVT gate it replaces at FF (specification, Spare base).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/spare/saramacca_lq.lef"
built = "build/spare/views/saramacca_lq.lef"

[[rebuilt]]
committed = "views/spare/saramacca_lq_ss.lib"
built = "build/spare/views/saramacca_lq_ss.lib"

[[rebuilt]]
committed = "views/spare/saramacca_lq_tt.lib"
built = "build/spare/views/saramacca_lq_tt.lib"

[[rebuilt]]
committed = "views/spare/saramacca_lq_ff.lib"
built = "build/spare/views/saramacca_lq_ff.lib"
