include = ["signoff/saramacca_lq_1ghz.limits.toml", "signoff/saramacca_lq_common.toml"]
design = "grade/design.json"

[files]
synth = "build/grade/synth/saramacca_lq.v"
def = "build/grade/pnr/final.def"
gds = "build/grade/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/saramacca_lq_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saramacca_lq_1ghz_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CTRL holds bits 8:4 and 1:0 and a write to a counter clears it whatever the data, so the other write-data bits carry nothing"

# DROP-IN FOR 1.0
# The grade is a new implementation on the outline and pins of 1.0, so only
# those are held to 1.0's final DEF. Placement, clock tree, netlist and
# logic are left out because the grade is synthesized and laid out anew,
# with other thresholds, sizes and repair buffers.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/1ghz/saramacca_lq.lef"
built = "build/grade/views/saramacca_lq.lef"

[[rebuilt]]
committed = "views/1ghz/saramacca_lq_ss.lib"
built = "build/grade/views/saramacca_lq_ss.lib"

[[rebuilt]]
committed = "views/1ghz/saramacca_lq_tt.lib"
built = "build/grade/views/saramacca_lq_tt.lib"

[[rebuilt]]
committed = "views/1ghz/saramacca_lq_ff.lib"
built = "build/grade/views/saramacca_lq_ff.lib"
