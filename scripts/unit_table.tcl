# Tile area by unit

# Inputs: the synthesis statistics and a placed database of the tile
set level_dir [expr {[info exists ::env(UNIT_DIR)] ? $::env(UNIT_DIR) : "build/ltssm_tile"}]
set stage [expr {[info exists ::env(UNIT_STAGE)] ? $::env(UNIT_STAGE) : "3_placed"}]
set statistics $level_dir/synth_stat.txt
set database $level_dir/$stage.odb
foreach file [list $statistics $database] {
  if {![file exists $file]} {
    puts "unit_table: FAIL ($file is missing)"
    exit 1
  }
}
set units {aligner classifier tracker builder lane merge_queue tile}
set lane_units {aligner classifier tracker builder lane}

# Name the unit of a module or cell path
proc unit_of {path} {
  foreach {pattern unit} {*u_aligner* aligner *u_classifier* classifier *u_tracker* tracker *u_builder* builder
                          *u_merge_queue* merge_queue *g_lane*u_lane* lane} {
    if {[string match $pattern $path]} {
      return $unit
    }
  }
  return tile
}

# Read cells, area and flops of each module from the statistics
foreach unit $units {
  set synth_cells($unit) 0
  set synth_area($unit) 0.0
  set synth_flops($unit) 0
}
set module ""
set in_hierarchy 0
set stream [open $statistics]
while {[gets $stream line] >= 0} {
  if {[regexp {^=== (.*) ===$} $line -> name]} {
    set module $name
    set in_hierarchy [expr {$name eq "design hierarchy"}]
    continue
  }
  if {$module eq "" || $in_hierarchy} {
    continue
  }
  set unit [unit_of $module]
  if {[regexp {^\s+(\d+)\s+([0-9.eE+-]+) cells$} $line -> count area]} {
    incr synth_cells($unit) $count
    set synth_area($unit) [expr {$synth_area($unit) + $area}]
  } elseif {[regexp {^\s+(\d+)\s+[0-9.eE+-]+\s+DFF\S+$} $line -> count]} {
    incr synth_flops($unit) $count
  }
}
close $stream
if {$synth_cells(merge_queue) == 0 || $synth_cells(tracker) == 0} {
  puts "unit_table: FAIL ($statistics has no per-module cell counts)"
  exit 1
}

# Sum the placed area of each unit, with its clock gates and the area that scan adds
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set plain [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set plain_area [expr {[$plain getWidth] * [$plain getHeight] / double($micron * $micron)}]
foreach unit $units {
  set placed_area($unit) 0.0
  set gate_area($unit) 0.0
  set scan_area($unit) 0.0
  set placed_cells($unit) 0
}
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set cell [$master getName]
  if {[string match FILL* $cell] || [string match DECAP* $cell]} {
    continue
  }
  if {[string match TAPCELL* $cell]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set unit [unit_of [$inst getName]]
  incr placed_cells($unit)
  set placed_area($unit) [expr {$placed_area($unit) + $area}]
  if {[string match ICG* $cell]} {
    set gate_area($unit) [expr {$gate_area($unit) + $area}]
  } elseif {[string match SDF* $cell]} {
    set scan_area($unit) [expr {$scan_area($unit) + $area - $plain_area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]

# Print one row per unit, per lane for the lane units
puts "Tile by unit: $statistics and $database"
puts [format "%-12s %5s %9s %10s %7s %10s %11s %10s %8s" unit lanes "cells" "area um2" flops "placed" "placed um2" "of it ICG" "of it scan"]
set total_placed 0.0
foreach unit $units {
  set lanes [expr {[lsearch $lane_units $unit] >= 0 ? 4 : 1}]
  puts [format "%-12s %5d %9.0f %10.1f %7.0f %10.0f %11.1f %10.1f %8.1f" $unit $lanes \
    [expr {$synth_cells($unit) / double($lanes)}] [expr {$synth_area($unit) / $lanes}] [expr {$synth_flops($unit) / double($lanes)}] \
    [expr {$placed_cells($unit) / double($lanes)}] [expr {$placed_area($unit) / $lanes}] [expr {$gate_area($unit) / $lanes}] [expr {$scan_area($unit) / $lanes}]]
  set total_placed [expr {$total_placed + $placed_area($unit)}]
}
set total_cells 0
set total_area 0.0
set total_flops 0
set total_gates 0.0
set total_scan 0.0
foreach unit $units {
  incr total_cells $synth_cells($unit)
  set total_area [expr {$total_area + $synth_area($unit)}]
  incr total_flops $synth_flops($unit)
  set total_gates [expr {$total_gates + $gate_area($unit)}]
  set total_scan [expr {$total_scan + $scan_area($unit)}]
}
puts [format "%-12s %5s %9d %10.1f %7d %10s %11.1f %10.1f %8.1f" "tile total" "" $total_cells $total_area $total_flops "" $total_placed $total_gates $total_scan]
# Count taps as the floorplan check does, fill and decaps not
puts [format "Core %.1f um2, cells %.1f um2 and taps %.1f um2: %.1f%% utilization" \
  $core_area $total_placed $tap_area [expr {100.0 * ($total_placed + $tap_area) / $core_area}]]
