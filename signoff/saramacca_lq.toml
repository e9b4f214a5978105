include = ["signoff/saramacca_lq.limits.toml", "signoff/saramacca_lq_common.toml"]
design = "design.json"

[files]
synth = "build/synth/saramacca_lq.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/saramacca_lq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saramacca_lq_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CTRL holds two bits and a write to a counter clears it whatever the data, so the upper write-data bits carry nothing"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/1.0/saramacca_lq.lef"
built = "build/views/saramacca_lq.lef"

[[rebuilt]]
committed = "views/1.0/saramacca_lq_ss.lib"
built = "build/views/saramacca_lq_ss.lib"

[[rebuilt]]
committed = "views/1.0/saramacca_lq_tt.lib"
built = "build/views/saramacca_lq_tt.lib"

[[rebuilt]]
committed = "views/1.0/saramacca_lq_ff.lib"
built = "build/views/saramacca_lq_ff.lib"
