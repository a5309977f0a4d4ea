include = ["signoff/knickpoint_tl.limits.toml", "signoff/knickpoint_tl.power.toml"]

# the timing audit at SS needs the frozen design's patience
patience = 10
design = "eco/a1_design.json"

# stepping A1: A0's RTL and testbench with eco/a1.patch, synthesized from the patched copy
[files]
synth = "build/a1/syn/knickpoint_tl_synth.v"
# A0's kit-updated database with the change made in metal
def = "build/a1/eco/final.def"
gds = "build/a1/eco/final.gds"

# the updated kit: its Liberty marks the banned cells, and its extraction rules have 10% more wire
# capacitance on M1 to M3 and 6% more on M4 to M7
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/lib/asap7sc7p5t_AO_*_SS_nldm_*.lib", "build/kit/lib/asap7sc7p5t_INVBUF_*_SS_nldm_*.lib", "build/kit/lib/asap7sc7p5t_OA_*_SS_nldm_*.lib", "build/kit/lib/asap7sc7p5t_SIMPLE_*_SS_nldm_*.lib", "build/kit/lib/asap7sc7p5t_SEQ_*_SS_nldm_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/lib/asap7sc7p5t_AO_*_TT_nldm_*.lib", "build/kit/lib/asap7sc7p5t_INVBUF_*_TT_nldm_*.lib", "build/kit/lib/asap7sc7p5t_OA_*_TT_nldm_*.lib", "build/kit/lib/asap7sc7p5t_SIMPLE_*_TT_nldm_*.lib", "build/kit/lib/asap7sc7p5t_SEQ_*_TT_nldm_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/lib/asap7sc7p5t_AO_*_FF_nldm_*.lib", "build/kit/lib/asap7sc7p5t_INVBUF_*_FF_nldm_*.lib", "build/kit/lib/asap7sc7p5t_OA_*_FF_nldm_*.lib", "build/kit/lib/asap7sc7p5t_SIMPLE_*_FF_nldm_*.lib", "build/kit/lib/asap7sc7p5t_SEQ_*_FF_nldm_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

# A1 changes A0 in metal alone. The touched nets are routed on M2 and M3, and the old wire of
# those routed anew reached M5, so M1 to M5 and the vias V1 to V4 change and every other routing
# and cut layer is held.
[frozen]
start = "build/eco/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "stepping A1 is made from A0's kit-updated database in metal alone, with no cell added, removed, moved or resized and no fill changed"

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

[[mode]]
name = "func"
sdc = ["constraints/knickpoint_tl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/knickpoint_tl_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]
# the kit view without its power groups (scripts/macro_views.py): the analysis counts the
# specification's power.macro_mw alone; the view is typical only and serves every corner
lib = { slow = "build/macros/fakeram7_64x256.lib", typical = "build/macros/fakeram7_64x256.lib", fast = "build/macros/fakeram7_64x256.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
# the kit view without its power groups (scripts/macro_views.py): the analysis counts the
# specification's power.macro_mw alone; the view is typical only and serves every corner
lib = { slow = "build/macros/fakeregfile_128x64.lib", typical = "build/macros/fakeregfile_128x64.lib", fast = "build/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
# the kit view without its power groups (scripts/macro_views.py): the analysis counts the
# specification's power.macro_mw alone; the view is typical only and serves every corner
lib = { slow = "build/macros/fakeregfile_64x64.lib", typical = "build/macros/fakeregfile_64x64.lib", fast = "build/macros/fakeregfile_64x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "register request, one reg_clk flop, into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.done"]
reason = "access-done level, one clk flop, into a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_write", "u_regs.port_addr", "u_regs.port_wdata"]
reason = "held by the requester from reg_req rising until reg_ack rises, and captured once when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "loaded at the access and held until the next request, sampled when the synchronized done raises reg_ack"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the reset synchronizers, and the tester holds both resets inactive"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies above bit 15; counters are cleared by any write"

[[allow]]
what = "unread_input"
names = ["lrx_flit[20]", "lrx_flit[21]", "lrx_flit[22]", "lrx_flit[23]", "lrx_flit[24]", "lrx_flit[25]", "lrx_flit[26]", "lrx_flit[27]", "lrx_flit[28]", "lrx_flit[29]", "lrx_flit[30]", "lrx_flit[31]", "lrx_flit[32]", "lrx_flit[33]", "lrx_flit[34]", "lrx_flit[35]", "lrx_flit[36]", "lrx_flit[37]", "lrx_flit[38]", "lrx_flit[39]", "lrx_flit[40]", "lrx_flit[41]", "lrx_flit[42]", "lrx_flit[43]", "lrx_flit[44]", "lrx_flit[45]", "lrx_flit[46]", "lrx_flit[47]", "lrx_flit[48]", "lrx_flit[49]", "lrx_flit[50]", "lrx_flit[51]", "lrx_flit[52]", "lrx_flit[53]", "lrx_flit[54]", "lrx_flit[55]", "lrx_flit[56]", "lrx_flit[57]", "lrx_flit[58]", "lrx_flit[59]", "lrx_flit[60]", "lrx_flit[61]", "lrx_flit[62]", "lrx_flit[63]"]
reason = "bits 63:20 of a received flit's header slot are reserved and ignored on receipt"
