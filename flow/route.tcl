# Global and detailed routing

set corners {SS FF}
source flow/open.tcl
source flow/report.tcl
read_db $out/4_cts.odb
set ::clock_tree_built 1
setup_repair
source $kit_dir/setRC.tcl

# Route globally, then repair on the routed estimate
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock [expr {[info exists clock_route_layers] ? $clock_route_layers : "M4-$max_route_layer"}]
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -congestion_report_file $out/reports/route.congestion.rpt -verbose \
  {*}[expr {[info exists global_route_args] ? $global_route_args : {}}]
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100

# Give each path class of the top the hold margin that the change from global-route estimates to
# extraction needs, as more hold uncertainty at its registers' clock pins. A pin's uncertainty
# replaces its clock's, so setup is set again as it stands, and both go back after the repair.
if {[info exists hold_class_margins]} {
  set handle [open constraints/$design.sdc]
  set sdc_text [read $handle]
  close $handle
  regexp {set_clock_uncertainty -setup ([0-9.]+)} $sdc_text -> setup_uncertainty
  regexp {set_clock_uncertainty -hold ([0-9.]+)} $sdc_text -> hold_uncertainty
  foreach {pattern margin} $hold_class_margins {
    set pins [get_pins $pattern]
    set_clock_uncertainty -setup $setup_uncertainty $pins
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin}] $pins
    puts [format "Hold margin %.1f ps more at %d clock pins (%s)" $margin [llength $pins] $pattern]
  }
}
repair_hold -hold_margin $hold_margin
if {[info exists hold_class_margins]} {
  foreach {pattern margin} $hold_class_margins {
    set_clock_uncertainty -hold $hold_uncertainty [get_pins $pattern]
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Fill the gaps, so that the router sees the final rows. Each Vt needs its own fillers.
set fillers {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect

detailed_route -output_drc $out/reports/route.drc.rpt -verbose 1

# Write the database before extraction, which drops the router's patches (minimum-area fixes)
write_db $out/5_routed.odb.tmp
file rename -force $out/5_routed.odb.tmp $out/5_routed.odb

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules

# Load the extracted parasitics into every corner, because the timer does not read them from the database
write_spef $out/5_routed.spef
foreach corner $corners {
  read_spef -corner $corner $out/5_routed.spef
}
report_stage route
