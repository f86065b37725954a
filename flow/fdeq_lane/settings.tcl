# fdeq_lane flow settings

# Design
set design fdeq_lane
set rtl_files [list rtl/common/fdeq_pkg.sv {*}[lsort [glob -directory $rtl_root -tails rtl/lane/*.sv]]]
set clock_port dsp_clk
set clock_period 941

# Synthesis
# LVT comes first, so flops, clock buffers and tie cells are LVT. Synthesis maps to LVT and RVT
# alone, and SLVT is left to timing repair, which swaps it in only on paths that miss.
set vt_list {LVT RVT SLVT}
set synth_vt_list {LVT RVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set keep_modules {}

# Scan
set scan_chains 2
set scan_enable_port scan_enable

# Floorplan
# The core height matches the lane slot of the top, and the width follows from the cell area.
set core_utilization 0.58
set core_height 84.24
set core_margin 1.08
# Widths step by 0.432 um, a multiple of both the site width and the M5 pitch, so that the north and
# south pins stay on their tracks wherever the top places the lane.
set width_step 0.432
set tap_distance 25

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set sram_lef $platform_dir/lef/fakeregfile_64x64.lef
# The top places each SRAM's origin this far above the lane's lower edge, a multiple of the M4 pitch,
# so that every west pin lies on the track of its SRAM pin.
set sram_origins {acc 14.496 held 43.968}

# Power grid
set supply_pin_layer M6

# Placement
set place_density 0.70
set place_timing_driven 1

# Clock tree and repair
set clock_buffer_sizes {4 8 12}
# Every lane copy has 350 ps from its clock port to its registers, so the top balances one figure.
# A chain of buffers at the root makes up what the tree alone leaves short.
set clock_insertion_target 350
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Hold inside the lane reads a few picoseconds worse in flat timing than alone, so we keep 10 ps.
set hold_margin 10

# Routing and fill
# Signals stay on M2 to M5, and M6 carries only the supply straps, so the top can run its east-west
# buses over the lanes on M6 between the straps. The abstract leaves M6 open there.
set signal_layers M2-M5
set clock_layers M4-M5
set open_layers {M6}
set routing_adjustment 0.25
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
