# cells
set vt_tags {L R SL}
set tap_cell TAPCELL_ASAP7_75t_L
set macro_lefs {}
set macro_libs {}

# floorplan
set site asap7sc7p5t
set core_utilization 60.0
set core_height 140.4
set core_margin 1.08
set width_step 0.216
# release 1.1's core width, held so that the outline stays 49.032 x 142.560 um
set core_width_held 46.872

# pins
set pin_layer M3
set pin_depth 0.216

# power grid
set supply_pin_layer M6
set strap_pitch 5.4

# routing
set min_routing_layer M2
set max_routing_layer M6

# scan
set scan_chains 2
set scan_column_width 10.0
set port_buffer BUFx2_ASAP7_75t_L
set buffer_outputs 0

# placement
set place_density 0.70
set setup_margin 10.0
# slew and capacitance margin of electrical repair, in percent (the routed tile met the limits without one)
set slew_margin 0

# clock tree
# The tree's buffers took 23% of release 1.1's full-load power (runs/power_split_1.rst), every one
# of them a BUFx12. Leaves of up to 30 registers on a BUFx4f and levels of BUFx8 took 13% less
# clock-tree power on release 1.1's placement with the same register spread (runs/clock_power_1.rst).
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_cluster_size 30
set clock_cluster_diameter 30
set clock_port_window 10.0
set clock_tree_options {-sink_clustering_buffer BUFx4f_ASAP7_75t_SL -tree_buf BUFx8_ASAP7_75t_SL}
# A BUFx4f leaf on 30 registers gave 61.1 ps at two clock pins at TT, against sign-off's 60 ps, so
# the tree and global-route stages repair clock pins to 55 ps at SS, as the top's do.
set clock_slew_limit 55.0
set clock_detached_macros {}
set clock_macro_pin clk
# the clock gate fed straight from the clock port drives a tree of its own
set clock_root_gate ICGx3_ASAP7_75t_R
set min_clock_layer M4
set hold_margin 10.0
set hold_buffer_percent 20
set route_hold_margin 10.0
set eco_hold_margin 10.0

# routing
set layer_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.15 M6 0.15}
set route_end_iteration 64

# final
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
