# cells
set vt_tags {L R SL}
set tap_cell TAPCELL_ASAP7_75t_L
# The top's placement stages read the tile's views of its tree stage (FLOW_TILE_VIEWS), the later
# stages the routed tile's.
set tile_views build/lstm_tile/views
if {[info exists ::env(FLOW_TILE_VIEWS)]} {
    set tile_views $::env(FLOW_TILE_VIEWS)
}
set macro_lefs [list $tile_views/lstm_tile.lef \
    $platform/lef/fakeram7_256x256.lef \
    $platform/lef/fakeram_256x128.lef]
set macro_libs [list $tile_views/lstm_tile_$role.lib \
    $platform/lib/NLDM/fakeram7_256x256.lib \
    $platform/lib/NLDM/fakeram_256x128.lib]

# floorplan
set site asap7sc7p5t
set core_utilization 54.0
set aspect_ratio 1.6
set core_margin 4.32
set width_step 0.216
# release 1.1's core, held so that the outline stays 495.936 x 309.960 um
set core_size_held {487.296 301.320}

# macros
set tile_channel 10.0
set macro_halo 2.0
set pin_channel 8.0
set weight_channel 30.0
set buffer_pin_channel 4.0
set read_region_height 38.0

# pins
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_depth 0.216
set stream_pin_pitch 0.48
set scan_pin_pitch 0.192

# power grid
set supply_pin_layer M9
set strap_pitch 5.4
set m7_pitch 10.8
set mesh_pitch 21.6
set sram_m5_pitch 2.7
set bump_pitch 35.0
set bump_size 16.0

# static drop estimate
# the tile figure is an estimate at about half the SRAM row's power density
set macro_power_mw {fakeram7_256x256 12.0 fakeram_256x128 6.0 lstm_tile 15.0}

# routing
set min_routing_layer M2
set max_routing_layer M7

# scan
set scan_chains 16
set scan_column_width 20.0
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 20
set scan_lockup_cell DLLx1_ASAP7_75t_L

# placement
set place_density 0.60
set setup_margin 10.0
# Slew and capacitance margin of electrical repair, in percent. Without one, the routed top of
# runs/engine_route_2.rst had 75 to 86 pins over the 0.32 ns slew limit (worst 0.415 ns at SS),
# on nets that met it at global route: the extracted wires load them more than the estimate.
set slew_margin 20
set max_displacement {1000 500}
set port_buffer BUFx2_ASAP7_75t_L
# 65 outputs of the routed top of runs/engine_route_2.rst met a register with no buffer between
set buffer_outputs 1

# clock tree
# The tree's buffers took 23% of release 1.1's full-load power (runs/power_split_1.rst): 612 of the
# top's were BUFx16f and 711 BUFx12. Leaves on a BUFx4f and levels of BUFx8 took 20% less
# clock-tree power on release 1.1's placement, with the same insertion delay and fewer hold
# buffers (runs/clock_power_1.rst).
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_wire_layer M6
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_port_window 10.0
set clock_tree_options {-sink_clustering_buffer BUFx4f_ASAP7_75t_SL -tree_buf BUFx8_ASAP7_75t_SL}
# The tiles are clocked by a trunk of repeaters about 195 um apart from the clock port, then a
# balanced binary tree to their pins on a double-width, double-spacing rule, 12 um south of them.
set clock_trunk_macros {lstm_tile}
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_trunk_step 195.0
set clock_trunk_clearance 12.0
# The trunk's routing rule, given to create_ndr: double spacing at the default width. The double
# width of runs/engine_route_1.rst is no legal width: the width tables allow 0.024 or 0.12 um on M5
# and 0.032 or 0.16 um on M6 and M7, the deck flags even multiples of the minimum width (M6.W.3),
# and the router left Rect Only markers at one of its vias. It made the trunk about 48 ps faster at
# placement estimates (tile pins at 227 against 276 ps, runs/engine_trunk_1.rst).
set clock_trunk_rule {-spacing *2}
# the top's registers are clocked this long after the tile pins, about 20 ps ahead of the tile's
# own registers (mean insertion 275.3 ps at SS on the tile of runs/tile_route_3.rst; 305 ps served
# the tile of runs/tile_route_2.rst, whose mean was 328 ps)
set clock_tile_offset 255.0
# leaves earlier than the 99th percentile by more than the window get a delay buffer
set clock_leaf_window 50.0
# After the port registers' delay buffers come out, no register may sit further ahead of the mean
# arrival than these aims at SS (placement estimates). Sign-off holds port registers to 41.65 ps
# and the specification the skew to 100 ps. From the tree stage to the routed top of
# runs/signoff_3.rst the earliest registers moved 3 to 6 ps further ahead, so the aims leave room
# for that and for the 2 ps (port) and 5 ps (skew) margins of the tree's own targets.
set clock_early_aim 32.0
set clock_port_early_aim 28.0
set clock_delay_buffers {BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_SL}
set clock_macro_pin clk
# SRAM clock pins aim this far ahead of the mean register arrival at SS, and may pass the aim by the
# tolerance, which together stay inside the early registers' aim below
set clock_sram_advance 28.0
set clock_sram_tolerance 4.0
set clock_sram_route_rounds 8
# clock pin slew at SS that the tree and global-route stages repair to, for sign-off's 60 ps at TT
set clock_slew_limit 55.0
# electrical repair after the tree leaves the clock nets alone (repair_data_nets in lockup_clock.tcl)
set repair_skips_clock_nets 1
# With the tree free to use M4, the register arrivals at global route were about 40 ps later than
# the tree was sized for (mean 587 against 545 ps at SS), so the top's clock nets start at M5.
set min_clock_layer M5
# Every one of the top's 14,000 flip-flops is a scan flip-flop whose SI input is fed straight from
# the previous QN, and the flow times shift paths so that they get hold repair. The tree stage and
# global route repair hold to 5 ps; the checks that lost hold after routing get 15 ps more in the
# flow's constraints (flow/constraints/lstm_engine.sdc). A margin of 20 ps on every check took
# 19,260 hold buffers at the tree stage and left -66.8 ps (runs/engine_cts_7.rst), and 15 ps at global
# route had 8,007 endpoints to repair on routed estimates and had not ended after an hour.
set hold_margin 5.0
set hold_buffer_percent 40
# Hold repair at the tree stage and global route may use the kit's hold delay cells
# (flow/scripts/hold_repair.tcl), in the R flavour for their leakage.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global route
set route_hold_margin 5.0

# ECO on the extracted parasitics of the routed database. The round times hold with sign-off's
# uncertainty (flow/constraints/lstm_engine.sdc), so it repairs what sign-off misses. On the routed
# top of runs/engine_route_4.rst, 5 ps with the flow's extra 15 ps at the banks repaired 890
# endpoints (1,057 buffers, 8,423 nets rerouted, a route longer than the first); 2 ps with
# sign-off's uncertainty repaired 51 (45 buffers, 668 nets rerouted), where sign-off missed 11.
# Any new or moved cell costs a detailed route of the whole top, about an hour, which stopped twice
# on untouched pins without access (DRT-1231, runs/engine_route_5.rst). So the round repairs with
# what needs no routing where it can: launching registers swapped to the R flavour for hold under
# 2 ps, when their setup slack can pay up to 20 ps for it; buffers only for what is then still under
# sign-off's own limits.
set eco_hold_margin 2.0
set eco_flavour_setup_cost 20.0
# what a swap to SL may take off the hold slack of a cell on a path that misses setup
set eco_flavour_hold_cost 10.0
set eco_buffer_hold_margin 0.0
# Clock pins read 2 to 6% slower at SS than at TT on the routed tops (runs/engine_route_4.rst,
# runs/engine_route_5.rst), so 58 ps at SS is about 55 ps at TT, against sign-off's 60; the tree and
# global-route stages keep 55 ps at SS on estimates. Data pins are repaired to their Liberty limits.
set eco_clock_slew_limit 58.0
# Port registers more than this ahead of the mean arrival at the routed top's ECO round get their
# branch's clock buffers swapped to R (eco.tcl), 9.65 ps inside sign-off's 41.65 ps; a BUFx12 at
# 0.8 fF gave 10.5 ps at SS from SL to R on the routed top of runs/signoff_9.rst, so 8 ps is counted
# for each swap.
set eco_clock_port_early_aim 32.0
set eco_clock_flavour_gain 8.0
# Hold cells whose routed hold slack at FF and SS exceeds their delay by this much are taken out in
# the routed round, at most this many (eco.tcl). Sign-off read the worst hold at +2.7 ps on the top
# of runs/signoff_9.rst, and the joined nets are timed without their wires, so 10 ps is kept. The
# round of runs/signoff_10.rst took 100 out of 566 such cells.
set eco_trim_hold_margin 10.0
set eco_trim_limit 100
# A cell is taken out only where its driver then feeds at most this many loads, none further than
# this in um, so that the electrical repair has nothing to buffer (the SDC's fanout limit is 24).
set eco_trim_fanout 16
set eco_trim_reach 25.0
# a routed round with no more new or moved cells than this keeps the routed wires (eco_route.tcl)
set eco_incremental_cells 10
set eco_slew_margin 0

# routing
set layer_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
# In runs/engine_route_1.rst the last three markers stood from iteration 8 to 64, and those 56
# iterations took most of the 10,519 s of detailed routing; later iterations only repeat them.
set route_end_iteration 20

# final
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
