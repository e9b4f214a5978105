include = ["signoff/saramacca_lq_compact.limits.toml", "signoff/saramacca_lq_common.toml"]
design = "compact/design.json"

[files]
synth = "build/compact/synth/saramacca_lq.v"
def = "build/compact/pnr/final.def"
gds = "build/compact/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/saramacca_lq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saramacca_lq_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CTRL holds bits 8:4 and 1:0 and a write to a counter clears it whatever the data, so the other write-data bits carry nothing"

# SAME INTERFACE AS 1.0 ON A SMALLER OUTLINE
# The derivative keeps 1.0's ports and their order along each edge, so only
# those are held to 1.0's final DEF. Pin shapes and the outline are left out
# because the outline is smaller and the south pins move with it (every third
# M5 track in place of every fourth). Placement, clock tree, netlist and logic
# are left out because the derivative is synthesized and laid out anew.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pin_order"]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/compact/saramacca_lq.lef"
built = "build/compact/views/saramacca_lq.lef"

[[rebuilt]]
committed = "views/compact/saramacca_lq_ss.lib"
built = "build/compact/views/saramacca_lq_ss.lib"

[[rebuilt]]
committed = "views/compact/saramacca_lq_tt.lib"
built = "build/compact/views/saramacca_lq_tt.lib"

[[rebuilt]]
committed = "views/compact/saramacca_lq_ff.lib"
built = "build/compact/views/saramacca_lq_ff.lib"
