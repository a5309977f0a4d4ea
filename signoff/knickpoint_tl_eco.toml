include = ["signoff/knickpoint_tl.limits.toml", "signoff/knickpoint_tl.power.toml"]

# The timing audit at SS traces each of about 1,700 input ports alone, before and after the
# exceptions, and each trace visits every endpoint (0.65 s at SS, run audit-1), so it is the
# longest step of a whole run: 57 minutes for the run on an idle machine (signoff-3), and no end
# within 60 minutes on a loaded one (release 1.0 trial, at the patience of 3 that the sign-off
# takes when none is set). 10 gives the audit 200 minutes, and every other tool 10/3 of that
# trial's time-out.
patience = 10
design = "design.json"

# the frozen design carried through the kit update: its Liberty marks the banned cells, and its
# extraction rules have 10% more wire capacitance on M1 to M3 and 6% more on M4 to M7
[files]
synth = "build/syn/knickpoint_tl_synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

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

# B0's base as taped out: cells, places and base-layer geometry of this layout (make
# base-digest), which a later metal-only stepping must leave as they are
[[rebuilt]]
committed = "eco/b0_base.digest"
built = "build/eco/b0_base.digest"

# placement is left out because legalising the replacements shifted 790 unchanged neighbours by
# one site, and logic because the three-group AOI cells are rebuilt from two cells each, which
# changes the gate structure of 1,751 register cones (equiv proves their function)
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO replaces the banned cells and repairs timing on the frozen routed database, and keeps its ports, pins, pin order, outline and clock tree"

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
