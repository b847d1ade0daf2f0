# Flat timing of the whole block

source flow/kit.tcl
set tile ltssm_tile
set top ltssm_top
set tile_count 8
set modes {func shift}
set corners [list $corner_slow $corner_fast]
set step [expr {[info exists ::env(FLAT_STEP)] ? $::env(FLAT_STEP) : "all"}]

# Read sign-off's final netlists and parasitics, or estimate from the placed or synthesized netlists
set source [expr {[info exists ::env(FLAT_SOURCE)] ? $::env(FLAT_SOURCE) : "final"}]
set results [expr {[info exists ::env(FLAT_RESULTS)] ? $::env(FLAT_RESULTS) : "build/checks/flat/$source"}]
file mkdir $results
set signoff_dir [expr {[info exists ::env(FLAT_SIGNOFF)] ? $::env(FLAT_SIGNOFF) : "build/signoff"}]

proc netlist {level} {
  global source results signoff_dir
  switch $source {
    final {
      return $signoff_dir/$level/layout/final.v
    }
    placed {
      return $results/$level.v
    }
    synth {
      return build/$level/1_synth.v
    }
  }
  error "unknown FLAT_SOURCE $source (final, placed or synth)"
}

proc parasitics {level corner} {
  global source results signoff_dir
  switch $source {
    final {
      return $signoff_dir/$level/parasitics/$corner.spef
    }
    placed {
      return $results/${level}_$corner.spef
    }
  }
  return ""
}

# Sign-off's extractions of both levels joined into one flat file a corner
proc merged_parasitics {corner} {
  global results
  return $results/flat_$corner.spef
}

proc finish {verdict message} {
  puts "flat_timing: $verdict ($message)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc require {paths} {
  foreach path $paths {
    if {$path ne "" && ![file exists $path]} {
      finish FAIL "$path is missing"
    }
  }
}

# Write a placed level's netlist and placement parasitics, in OpenROAD
if {$step eq "prepare"} {
  set level $::env(FLAT_LEVEL)
  source flow/$level.tcl
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner $vt_tags] {
      read_liberty -corner $corner $file
    }
    foreach macro $macros {
      read_liberty -corner $corner build/$macro/views/${macro}_$corner.lib
    }
  }
  read_db build/$level/3_placed.odb
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  # The estimate writes one file a corner, named after the corner
  estimate_parasitics -placement -spef_file $results/$level.spef
  write_verilog [netlist $level]
  foreach corner $corners {
    if {![file exists [parasitics $level $corner]]} {
      error "estimate_parasitics wrote no [parasitics $level $corner]"
    }
  }
  puts "flat_timing: wrote [netlist $level] and its parasitics at $corners"
  exit 0
}

# Time one mode at one corner, in OpenSTA
if {$step eq "time"} {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  suppress_msg 1212
  if {[catch {
    foreach file [liberty_files $corner $vt_tags] {
      read_liberty $file
    }
    read_verilog [netlist $tile]
    read_verilog [netlist $top]
    link_design $top

    # Check that every tile is linked to its netlist
    set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $tile" *] {get_full_name $cell}]]
    if {[llength $tiles] != $tile_count} {
      error "[llength $tiles] instances of $tile, expected $tile_count"
    }
    foreach instance $tiles {
      if {[llength [get_cells -quiet $instance/*]] == 0} {
        error "$instance holds no cells, so its netlist is not linked"
      }
    }
    puts "flat_timing: $tile_count tiles linked, [llength [get_cells -hierarchical *]] instances in all"

    # Read the parasitics. Sign-off's extractions are joined into one flat file first
    # (scripts/merge_spef.py), since separate files leave the nets across the tile's edge, clock
    # entries included, without their wires on one side. The placed estimate keeps one file a level.
    set unannotated none
    if {[parasitics $top $corner] ne ""} {
      if {$source eq "final"} {
        read_spef [merged_parasitics $corner]
      } else {
        foreach instance $tiles {
          read_spef -path $instance [parasitics $tile $corner]
        }
        read_spef [parasitics $top $corner]
      }

      # Count cell outputs that drive a load and have no parasitics. Outputs that drive nothing
      # (the clock tree's dummy loads, unused outputs) and ports are listed but not counted.
      set annotation $results/$mode.$corner.annotation.txt
      report_parasitic_annotation -report_unannotated > $annotation
      set file [open $annotation]
      set unannotated 0
      set floating 0
      set section ""
      foreach line [split [read $file] "\n"] {
        if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
          continue
        }
        set name [string trim $line]
        if {$name eq ""} {
          continue
        }
        if {$section eq "partially"} {
          if {[string match " *" $line] && ![string match "  *" $line]} {
            incr unannotated
          }
          continue
        }
        if {$section ne "unannotated" || ![string match */* $name]} {
          continue
        }
        set pin [get_pins -quiet $name]
        set loads {}
        if {$pin ne ""} {
          set net [get_nets -quiet -of_objects $pin]
          if {$net ne ""} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
          }
        }
        if {$pin eq "" || [llength $loads] > 0} {
          incr unannotated
        } else {
          incr floating
        }
      }
      close $file
      puts "flat_timing: $floating unannotated outputs drive no load"
    }

    # Count port budgets from the built tree once there is one
    if {$source eq "final"} {
      set ::clock_tree_built 1
    }
    read_sdc constraints/$top.$mode.sdc
    if {$source eq "final"} {
      set_propagated_clock [all_clocks]
    }

    # OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, which
    # leaves every gated register untimed in shift mode. Free the test enable there.
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports test_mode]
    }

    # Mean clock arrival at the tiles' registers against the spine's, which the top's tree balances.
    # The port budgets of a flat session count from the mean of both, since the tiles are no macros here.
    set offset ideal
    if {$source eq "final"} {
      set sums {}
      dict for {pin arrivals} [dict get [::clock_arrival::latencies] line_clk] {
        set side [expr {[string match u_tile* [sta::get_full_name $pin]] ? "tile" : "spine"}]
        dict for {name seconds} $arrivals {
          dict lappend sums $side $seconds
        }
      }
      foreach side {tile spine} {
        if {![dict exists $sums $side]} {
          error "no $side register is clocked by line_clk"
        }
        set mean($side) [expr {[tcl::mathop::+ {*}[dict get $sums $side]] / [llength [dict get $sums $side]]}]
      }
      set offset [format %.1f [sta::time_sta_ui [expr {$mean(tile) - $mean(spine)}]]]
    }

    # Report the worst paths, overall and across the tile boundary
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $results/$mode.$corner.setup.txt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $results/$mode.$corner.hold.txt
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set total [sta::total_negative_slack -max]
    set boundary [get_pins [lmap instance $tiles {string cat $instance /*}]]
    set crossing {}
    foreach delay {max min} {
      set paths [find_timing_paths -through $boundary -path_delay $delay]
      lappend crossing [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
    }
    puts [format "flat_timing: result %s %s setup %.1f hold %.1f tns %.1f boundary_setup %s boundary_hold %s unannotated %s clock_offset %s" \
      $mode $corner $setup $hold $total {*}$crossing $unannotated $offset]
  } message]} {
    puts "flat_timing: error $message"
    exit 1
  }
  exit 0
}

# Check the inputs
set estimate [expr {$source ne "final"}]
puts "flat_timing: inputs from $source[expr {$estimate ? ", an estimate" : ""}]"
foreach level [list $tile $top] {
  switch $source {
    final {
      require [list [netlist $level]]
      foreach corner $corners {
        require [list [parasitics $level $corner]]
      }
    }
    placed {
      require [list build/$level/3_placed.odb]
    }
    synth {
      require [list [netlist $level]]
    }
  }
}
foreach mode $modes {
  require [list constraints/$top.$mode.sdc]
}
foreach corner $corners {
  require [liberty_files $corner $vt_tags]
}

# Write the placed netlists and their estimated parasitics
if {$source eq "placed"} {
  foreach level [list $tile $top] {
    puts "flat_timing: estimating parasitics of build/$level/3_placed.odb"
    if {[catch {exec env FLAT_STEP=prepare FLAT_SOURCE=$source FLAT_RESULTS=$results FLAT_LEVEL=$level \
        openroad -threads 4 -exit -no_init [info script] > $results/prepare.$level.log 2>@1}]} {
      finish FAIL "the parasitics of $level could not be estimated, see $results/prepare.$level.log"
    }
  }
}

# Join the two levels' extractions into one flat file a corner; a corner whose files equal an
# earlier corner's shares its merged file
if {$source eq "final"} {
  set done {}
  foreach corner $corners {
    set key [exec sha256sum [parasitics $top $corner] [parasitics $tile $corner] | cut -c1-64]
    if {[dict exists $done $key]} {
      file delete [merged_parasitics $corner]
      file link -hard [merged_parasitics $corner] [dict get $done $key]
      puts "flat_timing: [merged_parasitics $corner] is [dict get $done $key], from the same extractions"
      continue
    }
    puts "flat_timing: joining the extractions of $top and $tile at $corner"
    if {[catch {exec python3 scripts/merge_spef.py [parasitics $top $corner] [parasitics $tile $corner] $tile [merged_parasitics $corner] 2>@1} message]} {
      finish FAIL "the extractions could not be joined at $corner: $message"
    }
    puts $message
    dict set done $key [merged_parasitics $corner]
  }
}

# Time every mode and corner, four sessions at once
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    set log $results/$mode.$corner.log
    puts "flat_timing: timing $mode at $corner, log $log"
    set command "FLAT_STEP=time FLAT_SOURCE=$source FLAT_SIGNOFF=$signoff_dir FLAT_RESULTS=$results FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_init -exit [info script] > $log 2>&1"
    set channel [open [list | sh -c $command]]
    lappend sessions [list $mode $corner $log $channel]
  }
}

# Collect the results
set failures 0
set rows {}
foreach session $sessions {
  lassign $session mode corner log channel
  read $channel
  catch {close $channel}
  set result ""
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[string match "flat_timing: result *" $line] || [string match "flat_timing: error *" $line]} {
      set result $line
    }
  }
  close $file
  if {![regexp {result \S+ \S+ setup (\S+) hold (\S+) tns (\S+) boundary_setup (\S+) boundary_hold (\S+) unannotated (\S+) clock_offset (\S+)} $result -> setup hold total boundary_setup boundary_hold unannotated offset]} {
    puts "FAIL $mode $corner: [expr {$result ne "" ? $result : "no result, see $log"}]"
    incr failures
    continue
  }
  lappend rows [list $mode $corner $setup $hold $total $boundary_setup $boundary_hold $unannotated $offset]

  # Extracted parasitics must cover every driven net, while an estimate leaves some out
  if {$source eq "final" && $unannotated ne "0"} {
    puts "FAIL $mode $corner: $unannotated cell outputs have no parasitics, see $results/$mode.$corner.annotation.txt"
    incr failures
  }
  foreach {kind slack} [list setup $setup hold $hold] {
    if {$slack >= 1e29} {
      puts "FAIL $mode $corner: no constrained $kind path"
      incr failures
    } elseif {$slack < 0} {
      puts "FAIL $mode $corner: worst $kind slack $slack ps"
      incr failures
    }
  }
}

# Report
set columns "%-6s %-6s %9s %9s %9s %14s %13s %12s %16s"
puts [format $columns mode corner setup_ps hold_ps tns_ps tile_setup_ps tile_hold_ps unannotated tile_clock_ps]
foreach row $rows {
  puts [format $columns {*}$row]
}
if {$estimate} {
  puts "flat_timing: these figures are an estimate from the $source netlists, with ideal clocks"
}
if {$failures} {
  finish FAIL "$failures [expr {$failures == 1 ? "miss" : "misses"}] in [llength $sessions] sessions"
}
finish PASS "setup and hold met in every mode at every corner[expr {$estimate ? " (estimate)" : ""}]"
