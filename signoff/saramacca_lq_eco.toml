include = ["signoff/saramacca_lq.limits.toml", "signoff/saramacca_lq_common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/saramacca_lq.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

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

# FROZEN LAYOUT OF 1.0
# The ECO starts from the final DEF of 1.0. Netlist and logic are left out
# because the change adds registers and logic, and base_layers because new
# cells take the place of fill. The placement keeps every cell of 1.0 but the
# six gates of the old wait count that the change removes, and the clock tree
# keeps its cells and places, with the sixteen new flops as its only new
# sinks.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_38375_", "_64731_", "_64733_", "_64740_", "_64741_", "_66898_",
  "u_arbiter.wait_q\\[4\\]$_SDFF_PP0_",
  "u_regs.u_core.access_data\\[2\\]$_SDFF_PP0_", "u_regs.u_core.access_data\\[3\\]$_SDFF_PP0_",
  "u_regs.u_core.access_data\\[4\\]$_SDFF_PP0_", "u_regs.u_core.access_data\\[5\\]$_SDFF_PP0_",
  "u_regs.u_core.access_data\\[6\\]$_SDFF_PP0_",
  "u_regs.u_core.ctrl_urgent_wait\\[0\\]$_SDFFE_PP0P_", "u_regs.u_core.ctrl_urgent_wait\\[1\\]$_SDFFE_PP0P_",
  "u_regs.u_core.ctrl_urgent_wait\\[2\\]$_SDFFE_PP0P_", "u_regs.u_core.ctrl_urgent_wait\\[3\\]$_SDFFE_PP0P_",
  "u_regs.u_core.ctrl_urgent_wait\\[4\\]$_SDFFE_PP1P_",
  "u_regs.u_slave.request_data\\[2\\]$_DFF_P_", "u_regs.u_slave.request_data\\[3\\]$_DFF_P_",
  "u_regs.u_slave.request_data\\[4\\]$_DFF_P_", "u_regs.u_slave.request_data\\[5\\]$_DFF_P_",
  "u_regs.u_slave.request_data\\[6\\]$_DFF_P_"]
reason = "the six gates are the old wait count's logic, which the new count replaces; the sixteen flops are the new registers, each hung on a leaf of its own clock"

# ECO TARGETS
# From the netlist difference of make eco-diff, counted before the first
# ECO layout run: 81 cells added (16 flops, 5 port buffers, 60 gates), 6
# removed, none moved, and at most 139 nets routed again (81 new, 38 old
# nets that gain or lose a pin, 16 clock leaves, 4 scan links and enables).
[[goal]]
figure = "cells_added"
max = 81

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 139

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/saramacca_lq.lef"
built = "build/eco/views/saramacca_lq.lef"

[[rebuilt]]
committed = "views/saramacca_lq_ss.lib"
built = "build/eco/views/saramacca_lq_ss.lib"

[[rebuilt]]
committed = "views/saramacca_lq_tt.lib"
built = "build/eco/views/saramacca_lq_tt.lib"

[[rebuilt]]
committed = "views/saramacca_lq_ff.lib"
built = "build/eco/views/saramacca_lq_ff.lib"
