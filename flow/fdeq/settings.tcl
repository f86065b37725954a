# fdeq flow settings

# Design
set design fdeq
set rtl_files [lsort -unique [list rtl/common/fdeq_pkg.sv \
  {*}[glob -directory $rtl_root -tails rtl/common/fdeq_*.sv] \
  {*}[glob -directory $rtl_root -tails rtl/top/*.sv] \
  {*}[glob -directory $rtl_root -tails rtl/lane/*.sv]]]
set clock_port dsp_clk
set clock_period 941

# Synthesis
# The lane is hardened on its own, so the top reads its Liberty view as a black box and none of
# its RTL. The SRAMs come from their Liberty too.
set vt_list {LVT RVT SLVT}
# The reset synchronizers need DFFASRHQNx1, the kit's only flop with an asynchronous reset. It has
# no scan twin, so those flops stay out of the chains.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
# ABC maps a netlist against its deepest path and relaxes every shorter path up to that depth. In a
# flat top that depth is set by the engine's partial products, and the engine's adders came out as
# ripple chains that missed timing once placed. The products and the last butterfly stage are
# therefore mapped on their own.
set keep_modules {fdeq_fft_product* fdeq_fft_result*}
set synth_rtl_names 1
# One balanced mapping round in place of two. On the RTL of c22b5c8 the second round added 1,578
# cells of the top's own (54,728 against 53,150, over the 54,000 that the size check allows), and
# the placed layout of the netlist with one round had more setup slack (+36.3 ps against +23.2 ps
# at SS, both on the same lane views), with fewer SLVT cells.
set synth_balanced_rounds 1
# Registers without reset whose first value Yosys would take as free: twins with the same input and
# enable (access_wdata and host_wr_data, the columns' shift_amount, the queue entries' address
# fields, butterfly tags), constant inputs (bank_lane bit 2, width bit 1) and sign copies.
set synth_exact_registers {
  u_control.access_wdata u_control.host_wr_data
  u_engine.gen_column*.u_column.shift_amount u_engine.gen_column*.u_column.bank_lane*
  u_engine.gen_column*.u_column.gen_queue*.first u_engine.gen_column*.u_column.gen_queue*.second
  u_engine.u_butterfly_?.dit u_engine.u_butterfly_?.tag* u_engine.u_butterfly_a.width*
  u_engine.u_butterfly_a.?_?_1 u_engine.u_butterfly_b.?_?_1 u_engine.u_forward.done
  fdeq_fft_product_k$*/product_?_3
}
set blackboxes {fdeq_lane fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128}

# Views of the lane and the SRAMs
# LANE_VIEWS points at a stand-in abstract while the lane has no placed database.
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/fdeq_lane"}]
set lane_lef $lane_views/fdeq_lane.lef
set lane_libs [dict create ss $lane_views/fdeq_lane_ss.lib tt $lane_views/fdeq_lane_tt.lib ff $lane_views/fdeq_lane_ff.lib]
set sram_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128}
set macro_lefs [list {*}[lmap sram $sram_masters {string cat $platform_dir/lef/$sram.lef}] $lane_lef]
set macro_gds [list $lane_views/final.gds]
# The flow library reads one list of macro views for every corner, so the lane's slow view stands
# in at all of them for now. The SRAM views are typical only.
set macro_libs [list {*}[lmap sram $sram_masters {string cat $platform_dir/lib/NLDM/$sram.lib}] [dict get $lane_libs ss]]
# Synthesis keeps the lane as a black box, so it reads only the SRAM views and can run before the
# lane has views of its own.
set synth_macro_libs [lmap sram $sram_masters {string cat $platform_dir/lib/NLDM/$sram.lib}]

# Scan
set scan_chains 16
set scan_enable_port scan_enable

# Slot grid
# Widths and heights in um. Channel sizes come from the wire counts of the floorplan chapter, and
# the outline puts every lane on the track grid.
set south_band 14.04
set row_channels {8.64 8.64 8.64}
set north_margin 1.08
set trunk_channel 8.10
# The middle lanes' 240 output wires come down the east channel to the common region, with the tap
# broadcast and the read-out bus, and at 8.10 um its foot was full on every track from y 100 to
# 125 um (1,270 overflow on the first global route). The upper row channels gave it their width.
set east_channel 12.96
set sram_lane_gap 1.08
set die_margin 1.08

# The lane's SRAM origins above its lower edge, as the lane's pins expect them
set sram_origins {acc 14.496 held 43.968}

# Floorplan
# The block starts at 52% by the specification's measure, lanes' cells included. The outline itself
# follows from the lane's size and the channel widths above.
set core_utilization 0.52
set tap_distance 25
set macro_halo {1.08 1.08}

# Clock tree and repair
# Arrivals from the dsp_clk pin at the slow corner, by the clock plan: 245 ps at the lane ports and
# 595 ps at every register, 350 ps inside a lane, with the lane SRAMs 40 ps ahead of the lane's
# registers (design review R3). The routed lane's own tree measures 299 ps (mean at SS, sign-off's
# figure), which is what the top balances against.
set clock_buffer_sizes {4 8 12}
set lane_port_target 245
set top_register_target 595
set lane_sram_target 555
set lane_tree_insertion 299
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 10

# Routing and fill
# The lanes leave M6 open between their supply straps, so the top's buses cross them on M6 and M7.
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
# The detailed router stops after its fifth round at the top (it counts rounds from 0). On the
# 12.96 um east channel its first two rounds took 33 min at 12 threads and left 3,874 violations,
# and the later rounds work only round what is left.
set route_iterations 4
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Power grid
set supply_pin_layer M9

# Placement
set place_density 0.60
set place_timing_driven 1
# Repair buffers on a net whose tree crosses the notch land in it, up to 140 um from the nearest row,
# so legalization may move a cell that far (sites, rows).
set legalize_displacement {2700 70}

# Outline
# Synthesis reads these settings before the lane has views, and needs no outline.
if {[file exists $lane_lef]} { source flow/fdeq/outline.tcl }
