# Tile settings

set design ltssm_tile
set macros {}

# Synthesis
set rtl_files [lsort [concat [glob -nocomplain rtl/common/*.sv] [glob -nocomplain rtl/tile/*.sv]]]
set keep_modules {lane_pipeline block_aligner os_classifier lane_field_tracker record_builder merge_queue}
set clock_period 1000
set synth_vt L

# Floorplan
set utilization 0.58
set aspect_ratio 1.2
# The outline frozen with the RTL: the 58% core of the tile at that commit. Later changes must fit.
set frozen_core {95.85 79.65}
set core_margin 1.08
set pin_file flow/ltssm_tile.pins
set slices 4
set pin_layers {north M5}
set pin_strides {north 2}
set macro_halo 2
set tap_distance 25
set rail_pitch 0.54
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set supply_pin_layer M6

# Placement
set place_density 0.70
set own_chains {0 line_clk 1 line_clk}
set through_chains {}

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_args {-sink_clustering_size 20 -sink_clustering_max_diameter 25 -sink_clustering_buffer BUFx12f_ASAP7_75t_SL
  -macro_clustering_size 8 -macro_clustering_max_diameter 40 -dont_use_dummy_load}
# Ungated registers hang on a root of their own unit, units under 200 registers on one root for
# their lane, so that each lane's ungated registers form one branch beside its clock gates
set clock_group_minimum 200
# Branches whose registers arrive more than 15 ps from the mean are moved up the tree or delayed.
# One buffer stage is 20 to 30 ps at SS, so a narrower window makes branches swing across it.
set clock_branch_tolerance 15
set clock_branch_rounds 3
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set hold_margin 12

# Routing
set min_route_layer M2
set max_route_layer M6
