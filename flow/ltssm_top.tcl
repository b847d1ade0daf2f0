# Top settings

set design ltssm_top
set macros {ltssm_tile}

# Synthesis
set rtl_files [lsort [concat [glob -nocomplain rtl/common/*.sv] [glob -nocomplain rtl/top/*.sv]]]
set keep_modules {pipeline_delay lane_input_register timestamp_counter link_tracker record_arbiter output_queue register_block ahb_slave line_control}
set clock_period 1000
set synth_vt L

# Floorplan
set tile_channel 5.0
set spine_height 20.0
set head_width 30.0
set core_margin 1.08
# Rows start one row pitch group above the tiles (at 83.97 um, 1.08 um over their north edge), and
# the power grid stops 0.9 um over the tiles, so that the M5 straps reach the lowest rail of the
# spine. At 1.08 um for both, that rail lay on the grid's edge, got no via from M5, and drew its
# current along the rail from the channels: 3.2% of drop on VDD over tile 0 (runs/top-ir-rows.rst).
# At 1.0 um, 66 of the 160 VDD straps over the tiles still stopped at the next rail up, in a run of
# about 50 um over each tile, and a clock buffer in the lowest row over tile 3 dropped 1.95% of
# VDD; at 0.9 um all 160 reach it (runs/release-1.3.rst, Top's lowest rail).
set macro_halo 0.9
set pin_file flow/ltssm_top.pins
set pin_layers {north M5 east M4}
set pin_strides {north 4 east 8}
set tap_distance 25
set rail_pitch 0.54
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7 {-width 0.288 -spacing 2.304 -pitch 5.184 -offset 1.0}
# M8 and M9 carry only power, sized from the drop budget (implementation guide, Power grid). M9
# repeats at a fifteenth of the tile pitch, so that every tile sees the same pattern.
set strap_m8 {-width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0}
set strap_m9 {-width 1.6 -spacing 1.856 -pitch 6.912 -offset 1.0}
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}
set supply_pin_layer M9

# Placement
set place_density 0.60
# Fanout limit of the flow's buffering (constraints/ltssm_top.sdc reads it): the record arbiter's
# select registers drive 130 mux inputs each, and one BUFx10 on 112 of them reached 336 ps of slew
# after routing against the limit of 320 ps
set flow_max_fanout 32
set own_chains {2 line_clk 3 fabric_clk}
set through_chains {0 u_tile7 1 u_tile7}

# Clock tree
set clock_wire_layer M6
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Buffers 60 um apart along the long branches of the spine's register tree, and long clock nets
# buffered by the builder. The leaves that the builder still spreads are split by the trunk stage.
# No dummy loads, as in the tile: the builder hung 776 on the register trees of release 1.1's
# first routed top, each switching with the clock. Leaves are BUFx12f with at most 20 registers
# within 25 um, which took the hold buffers after the tree from 1,161 to 744.
set cts_args {-distance_between_buffers 60 -repair_clock_nets -dont_use_dummy_load
  -sink_clustering_size 20 -sink_clustering_max_diameter 25 -sink_clustering_buffer BUFx12f_ASAP7_75t_L}
# Hold margin for the change from routing estimates to extracted wires. Every lane input misses hold
# by 40 to 50 ps against the mean clock arrival before repair (5% derates on 300 ps of latency at
# FF), and a margin of 20 ps drew 10,000 buffers onto 10,500 endpoints, so the top keeps a small
# margin and the route stage repairs again.
set hold_margin 5
# More hold margin for the route stage's repair by path class (ps, on top of hold_margin). On
# release 1.2's routed top, timed once on its global route and once on its extraction, hold at FF
# into the lane input registers read up to 14.5 ps worse extracted (13.6 ps at the 1st percentile,
# tiles 0 and 1, whose early taps routed later against the mean), and at the top's other
# registers within 20 ps of a miss at most 11.4 ps worse on one endpoint and 3.0 ps on 95% of them.
set hold_class_margins {*.u_lane_input/*/CLK 10.0}
# Every lane input needs hold delay against the mean clock arrival, more buffers than the default allows
set hold_repair_args {-max_buffer_percent 40}

# Routing
set min_route_layer M2
set max_route_layer M7
# Clock nets between buffers, the trunk's among them, on the trunk's layers. The router counts a
# tile's clock pin as a register's and routes the trunk's last level in the signal layers, on M2
# for most of its length, unless it weighs the nets' resistance.
set clock_route_layers M6-M7
set global_route_args {-resistance_aware}

# Trunk from the clock port to the tiles' clock pins and the register taps (flow/trunk.tcl):
# buffers this far above the tiles' edge, wires on M6 and M7 kept this far from their neighbours,
# and a delay stage at a time ahead of every tap or every tile pin until the tiles' registers
# meet the top's (implementation guide, Clock structure)
set trunk_clock line_clk
set trunk_buffer INVx13_ASAP7_75t_SL
set trunk_tap_buffer BUFx12f_ASAP7_75t_L
set trunk_delay_buffer BUFx4_ASAP7_75t_L
set trunk_offset 8.0
set trunk_repeat_distance 150.0
set trunk_layers {M6 M7}
set trunk_spacing 0.096
# Resistance (kohm/um) and capacitance (fF/um) of the trunk's wires and the resistance (kohm) of the
# via stack at each pin, fitted to the first routed top's extraction stage by stage
# (implementation guide, Clock structure)
set trunk_wire_rc {0.0135 0.15 0.08}
# Delay of one delay stage at each corner before the balance measures it
set trunk_stage_guess {SS 25.0 FF 15.0}
set trunk_max_stages 16
# Least gain in the worse corner's offset for which the balance adds a stage
set trunk_tolerance 2.0
# The top's registers may lead the tiles' registers by up to this (ps) at every corner. The
# boundary's paths allow it: on the first routed top, balanced to -4 ps at SS and -16 ps at FF,
# hold into the tiles' inputs had 28.2 ps at FF and setup from their outputs 199.3 ps at SS
# (implementation guide, Clock structure).
set trunk_register_lead 35.0
# The lane input registers hang on taps of their own beside each column's tap, and their shallower
# trees bring them about 18 ps ahead of the mean at SS and 10 ps at FF, inside the specification's
# 30 ps. Their hold budget counts from the mean arrival with no credit for the common tree, and
# their setup has over 500 ps to spare (implementation guide, Clock structure).
set trunk_early_registers {*.u_lane_input/*}
set trunk_early_buffer BUFx4_ASAP7_75t_L
# Farthest register from its leaf buffer before the leaf is split
set trunk_leaf_reach 50.0
# Port registers further than this from the mean arrival at the tree stage (ps) get their tap
# trimmed: the ECO stage's 25 ps less the 5 ps by which the extraction moved the port registers'
# taps against the tree stage's estimate on release 1.2's routed top
set trunk_port_window 20.0
# The trimming weighs each port register's distance from the mean beyond this (ps), as the ECO does
set trunk_port_aim 15.0
# Cells that a late tap's stage may take, and the second stage that an early tap may get
set trunk_trim_late {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set trunk_trim_early {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# Delay of one delay-chain buffer ahead of a clock gate at SS, as the trunk's chain measures it
set trunk_gate_stage 24.0
