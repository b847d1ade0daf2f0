# Clock tree and timing repair at both corners

set corners {SS FF}
source flow/open.tcl
source flow/report.tcl
read_db $out/3_placed.odb
setup_repair
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
file mkdir $out/reports

# At the top, a trunk of its own (flow/trunk.tcl) carries the clock to the tiles' clock pins and
# to one tap for the registers of each tile's column, and the tree builder starts from the taps
if {[info exists trunk_clock]} {
  source flow/trunk.tcl
  trunk::before_tree
}

# In the tile, the clock gates and a root for each group of ungated registers are the sinks of one
# upper tree, so that the builder has no register tree to balance against the gated branches
if {[info exists clock_group_minimum]} {
  source flow/clock_groups.tcl
}

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  {*}[expr {[info exists cts_args] ? $cts_args : {}}] \
  {*}[expr {[info exists cts_clock_nets] ? [list -clk_nets [join $cts_clock_nets]] : {}}]
set_propagated_clock [all_clocks]

if {[info exists trunk_clock]} {
  trunk::after_tree
}

# Read the constraints again, so that port delays count from the mean arrival at the registers
set ::clock_tree_built 1
setup_repair
estimate_parasitics -placement
if {[info exists trunk_clock]} {
  trunk::annotate
}
if {[info exists clock_group_minimum]} {
  balance_clock_branches
  hang_registers_on_leaves
  estimate_parasitics -placement
}

# Repair setup, then hold at the fast corner
repair_timing -setup -repair_tns 100
repair_hold -hold_margin $hold_margin {*}[expr {[info exists hold_repair_args] ? $hold_repair_args : {}}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
if {[info exists trunk_clock]} {
  trunk::annotate
}
report_clock_skew > $out/reports/cts.skew.txt
report_stage cts

write_db $out/4_cts.odb.tmp
file rename -force $out/4_cts.odb.tmp $out/4_cts.odb
