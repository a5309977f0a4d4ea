set top knickpoint_tl
set thread_count 4

# locations
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set netlist $::env(SYNTH_NETLIST_FILES)
set sdc_file $::env(SDC_FILE)

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz
                 SIMPLE_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set top_signal_layer M7

# floorplan: outline
# the core is sized from this cell area (after scan, clock tree and repair), the macros of the
# netlist and the utilization. the area is the standard cells and taps measured after the clock
# tree's repair in run route-1.
set cell_area 15260.0
set utilization 0.62
set aspect_ratio 1.5
set core_margin 1.08

# floorplan: macros
# each row lists {master instance orientation} from west to east, and a pattern's macros go in name
# order. the halves of the two banks stand in pairs with their pins face to face, so that both
# banks' wires of a bit leave the row at the mouth of one channel.
set north_row {
  {fakeram7_64x256    *u_replay*upper*      MY}
  {fakeram7_64x256    *u_rdb*bank?0?*high*  MY}
  {fakeram7_64x256    *u_rdb*bank?1?*high*  R0}
  {fakeram7_64x256    *u_rdb*bank?0?*low*   MY}
  {fakeram7_64x256    *u_rdb*bank?1?*low*   R0}
  {fakeregfile_64x64  *u_rdb*bank?0?*       MY}
  {fakeregfile_64x64  *u_rdb*bank?1?*       R0}
}
set south_row {
  {fakeram7_64x256    *u_replay*lower*      MY}
  {fakeram7_64x256    *u_wdb*bank?0?*high*  MY}
  {fakeram7_64x256    *u_wdb*bank?1?*high*  R0}
  {fakeram7_64x256    *u_wdb*bank?0?*low*   MY}
  {fakeram7_64x256    *u_wdb*bank?1?*low*   R0}
  {fakeregfile_64x64  *u_wdb*bank?0?*       MY}
  {fakeregfile_64x64  *u_wdb*bank?1?*       R0}
}
set table_banks {fakeregfile_128x64 *u_cmd_table*}
set pin_channel 10.0
set macro_y_step 0.048
set macro_halo {1.08 0.54}
# command table bank pins: place in M5 track pitches, and least distance from an M9 strap's centre
# line, where the stacks to the rails stand
set pin_track_phase 0.5
set pin_strap_clearance 1.5

# floorplan: crossing column, from the die's west edge
set column {106.0 166.0}
set passthru_pattern *u_passthru*
set passthru_bits 576

# floorplan: pins by interface and edge
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}
set west_upper {ltx_*}
set west_lower {lrx_*}
set east_pins {{mc_rd_*} {mc_cmd_*} {mc_wr_*}}
set north_pins {reg_*}
set south_pins {clk rst_n scan_en test_mode scan_in* scan_out*}
set edge_clearance 4.0

# floorplan: taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
# VDD and VSS straps alternate on M9 at half the pitch. a pitch of 6.4 um puts a strap of each net
# over every macro (the register files are 8.36 um wide) and under every 16 um bump pad. M8 has a
# strap along the middle of every row, the nets alternating row by row. the M8 straps are as wide
# as the 40 nm stack pads at the row edges allow (43 nm apart), since 0.16 um broke M8.S.1 there
# in run route-11. wider M9 straps widen the stacks to the rails beside the command table's pin
# columns, which the router could then not reach (46 markers at 1.92 um).
set rail_width 0.018
set m8_width 0.14
set m9_width 1.6
set m9_pitch 6.4
set m9_offset 1.0
set rail_via_columns 2
set macro_via_columns 2
# via cuts at 0.114 um: the deck wants at least 0.078 on V6 and 0.114 on V8
set m8_m9_cut_pitch 0.114
set stack_cut_pitch 0.114
# every via on an M9 strap gets the cut columns of a full M8 crossing, the macros' stacks too,
# since the drop analysis joins a strap's nodes in order of their position and broke the strap
# where two- and fourteen-cut vias alternated along it
set macro_stacks_full_width 1

# scan
set scan_chains_core 15
set scan_chain_register 15
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_* SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_* SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_* SDFHx3_ASAP7_75t_
}
set reset_sync_pattern {*u_core_reset[./]* *u_port_reset[./]* *u_port_core_reset[./]*}
set sync_first_stage_pattern *_sync.stage1*
set scan_buffer BUFx4_ASAP7_75t_L
set scan_fanout 24

# placement
set place_density 0.68
set port_buffer BUFx12f_ASAP7_75t_L
set clock_ports {clk reg_clk}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFF*}
set utilization_limit 0.72

# spare cells
# A group of each mix sits at each point of a square grid over the rows, placed after the first
# global placement and held from then on. 80 groups of 1.88 um2 are about 1% of the cell area.
# Types are LVT ones that the kit update keeps. A NOR, OR or OA input is tied high, every other
# input low, so that each spare's output rests at a fixed level.
set spare_pitch 20.0
set spare_suffix ASAP7_75t_L
set spare_mix {
  INVx2 2 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 XOR2x1 1 AO22x1 1 OA22x2 1 BUFx4f 1
  DFFHQNx1 2 TIEHIx1 1 TIELOx1 1
}
set spare_inputs_high {NOR2x1 OR2x2 OA22x2}
# the ID register's stepping byte, one tie cell a bit
set stepping_pattern *g_stepping*u_stepping

# clock tree
set clock_rc_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 20
set hold_margin 5
# Hold is repaired on global routes and after routing, not on the placement's estimates after the
# tree: in route-18 the tree stage put in 6,795 of the 8,553 hold cells, and once routed 1,513 of
# the 3,283 chains (1,896 cells) met hold at FF and SS without their cells (runs/hold_repair.rst).
set hold_at_clock_tree 0
# hold cells are taken out only where the ends keep this much (flow/hold_trim.tcl)
set hold_trim_margin 8
# Hold repair, and only hold repair, may take the kit's delay cells and the RVT buffers, which
# every other step leaves (the don't-use list bars them through *xp* and *_R). They give more
# delay for their area than the LVT buffers, and leak a tenth as much at RVT.
set hold_cells {
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
}
set clock_net clk
set macro_clock_pins {clk wclk rclk}
set macro_clock_lead 40
set macro_clock_window 8
set macro_clock_driver BUFx8_ASAP7_75t_SL
set macro_clock_driver_gap 2.0
set macro_clock_driver_delay 25
set macro_clock_stub_delay 0.3

# global route
# Over the macro rows and the command table banks only M5 to M7 are free, so east-west wires
# there have M6 alone, which overflowed in run route-2 with the stock 0.25 on every layer. M6 and
# M7 have no cell pins to reach and keep no reserve, and M4 keeps less.
set layer_adjustment 0.25
set layer_adjustments {M2 0.30 M4 0.15 M5 0.20 M6 0.0 M7 0.0}
# The kit update adds wire capacitance that resizing must absorb, so setup is repaired to a
# margin of 30 ps at the slow corner, here and after routing. With 20 and 15 ps, the gated RTL of
# release 1.1 closed at 17.5 ps and its ECO missed by 6.3 ps (route-16); with 30 it closed at
# 22.6 ps and the ECO at 10.2 ps (route-17). 40 gave less (route-16m).
set setup_margin 30

# detailed route
set extraction_rules $platform_dir/rcx_patterns.rules
set routed_setup_margin 30
# The sign-off's extraction read a flop-to-macro hold path 2.9 ps worse than the flow's at FF
# (attempt a7: +2.3 ps in the flow, -0.6 ps at sign-off), and the hold repair no longer leaves
# the cells that over-padded such ends, so the margin after routing is 5 ps.
set routed_hold_margin 5
# each threshold's own fillers, since a gap takes the implant of the cells beside it
set filler_cells {DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# hold repair with the hold cells freed for it alone; the arguments go to repair_timing -hold
proc repair_hold {args} {
  unset_dont_use $::hold_cells
  set failed [catch {repair_timing -hold {*}$args} message]
  set_dont_use $::hold_cells
  if {$failed} {
    error $message
  }
}
