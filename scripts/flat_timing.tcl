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

# The kit's Liberty files, with the sequential ones as written into the results
proc timing_libraries {corner} {
  global results vt_tags
  return [lmap file [liberty_files $corner $vt_tags] {
    expr {[string match *_SEQ_* [file tail $file]] ? "$results/liberty/[file tail $file]" : $file}
  }]
}

# Clock arrival of every register that a clock reaches, by clock pin, as sign-off's procedures count it
proc register_arrivals {clock} {
  set found {}
  set all [::clock_arrival::latencies]
  if {[dict exists $all $clock]} {
    dict for {pin corners} [dict get $all $clock] {
      dict set found [sta::get_full_name $pin] [lindex [dict values $corners] 0]
    }
  }
  return $found
}

proc in_tiles {names tiles} {
  return [lsearch -all -inline -regexp $names "^([join $tiles |])/"]
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Print a line of the summary and keep it in the results
proc say {line} {
  global results
  puts $line
  set file [open $results/margins.log a]
  puts $file $line
  close $file
}

proc finish {verdict message} {
  say "flat_timing: $verdict ($message)"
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
    foreach file [timing_libraries $corner] {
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

    # Read the constraints with the tiles' clock entries disabled. at_mean_arrival then takes the
    # budget reference from the same registers as sign-off, where each tile is a macro: every
    # register of the clock in the top, port registers or not, clock gates left out. The tiles'
    # clocks are enabled again before any path is timed.
    set entries {}
    if {$source eq "final"} {
      set ::clock_tree_built 1
      foreach instance $tiles {
        set pins [get_pins -quiet -of_objects [get_nets -quiet $instance/line_clk] -filter "direction == input"]
        if {[llength $pins] == 0} {
          error "no clock entry found inside $instance"
        }
        lappend entries {*}$pins
      }
      set_disable_timing $entries
    }
    read_sdc constraints/$top.$mode.sdc
    if {$source eq "final"} {
      set_propagated_clock [all_clocks]
    }

    # Mean clock arrival at the top's registers, which the budgets count from, and with the tiles'
    set offset ideal
    set top_mean ideal
    set joint_mean ideal
    if {$source eq "final"} {
      foreach clock {line_clk fabric_clk} {
        set own($clock) [register_arrivals $clock]
        if {[dict size $own($clock)] == 0} {
          error "no register of the top is clocked by $clock"
        }
        if {[llength [in_tiles [dict keys $own($clock)] $tiles]]} {
          error "tile registers are clocked while the constraints are read"
        }
      }
      unset_disable_timing $entries
      foreach clock {line_clk fabric_clk} {
        set label [lindex [array names ::clock_arrival::chosen $clock,*] 0]
        set reference [string range $label [string length $clock,] end]
        if {![dict exists $own($clock) $reference]} {
          error "the reference register of $clock is not among the top's registers"
        }
        set all [register_arrivals $clock]
        set inside [in_tiles [dict keys $all] $tiles]
        set means [list [average [dict values $own($clock)]] [average [dict values $all]]]
        set line [format "flat_timing: %s budgets count from %s at %.1f ps; mean of the top's %d registers %.1f ps, of all %d with the tiles' %.1f ps" \
          $clock $reference [sta::time_sta_ui [dict get $own($clock) $reference]] [dict size $own($clock)] [sta::time_sta_ui [lindex $means 0]] \
          [dict size $all] [sta::time_sta_ui [lindex $means 1]]]
        if {[llength $inside]} {
          set tile_mean [average [lmap name $inside {dict get $all $name}]]
          append line [format ", of the tiles' %d %.1f ps" [llength $inside] [sta::time_sta_ui $tile_mean]]
        }
        puts $line
        if {$clock eq "line_clk"} {
          if {![llength $inside]} {
            error "no tile register is clocked by line_clk"
          }
          lassign [lmap seconds $means {format %.1f [sta::time_sta_ui $seconds]}] top_mean joint_mean
          set offset [format %.1f [sta::time_sta_ui [expr {$tile_mean - [lindex $means 0]}]]]
        }
      }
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
    # The configuration crossing's bound (fabric_clk to line_clk, one line period): its worst path,
    # reported on its own since the overall setup figure does not name it
    report_checks -from [get_clocks fabric_clk] -to [get_clocks line_clk] -path_delay max -digits 1 > $results/$mode.$corner.fabric_to_line.txt
    set paths [find_timing_paths -from [get_clocks fabric_clk] -to [get_clocks line_clk] -path_delay max]
    if {![llength $paths]} {
      error "no timed path from fabric_clk to line_clk"
    }
    set worst [lindex $paths 0]
    puts [format "flat_timing: crossing %s %s fabric_clk to line_clk slack %.1f ps at %s, arrival %.1f ps (report %s)" \
      $mode $corner [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]] \
      [sta::time_sta_ui [$worst data_arrival_time]] $results/$mode.$corner.fabric_to_line.txt]
    puts [format "flat_timing: result %s %s setup %.1f hold %.1f tns %.1f boundary_setup %s boundary_hold %s unannotated %s clock_offset %s top_mean %s joint_mean %s" \
      $mode $corner $setup $hold $total {*}$crossing $unannotated $offset $top_mean $joint_mean]
  } message]} {
    puts "flat_timing: error $message"
    exit 1
  }
  exit 0
}

# Check the inputs
close [open $results/margins.log w]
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

# Write the kit's sequential Liberty with the clock gates' falling output arc for an open gate made
# unconditional, as sign-off's timing reads it. With its condition OpenSTA passes no rising edge
# through a gate whose test enable is held at 1, which in shift mode would leave every gated
# register unclocked and out of the mean arrival.
file mkdir $results/liberty
foreach corner $corners {
  foreach file [liberty_files $corner $vt_tags] {
    if {![string match *_SEQ_* [file tail $file]]} {
      continue
    }
    set in [open $file]
    set out [open $results/liberty/[file tail $file] w]
    set pin ""
    set type ""
    set dropped 0
    foreach line [split [read $in] "\n"] {
      if {[regexp {^\s*pin \((\w+)\)} $line -> pin] || [regexp {^\s*\w+ \(\) \{} $line]} {
        set type ""
      }
      regexp {^\s*timing_type : (\w+);} $line -> type
      if {$pin eq "GCLK" && $type eq "combinational_fall" && [string match {*when : "(ENA) + (!ENA \* SE)";} $line]} {
        incr dropped
        continue
      }
      puts $out $line
    }
    close $in
    close $out
    if {$dropped == 0} {
      finish FAIL "no clock gate arc with a condition in $file"
    }
  }
}
puts "flat_timing: wrote the sequential Liberty with unconditional clock gate arcs to $results/liberty"

# Time every mode and corner, FLAT_JOBS sessions at once
set jobs [expr {[info exists ::env(FLAT_JOBS)] ? $::env(FLAT_JOBS) : 4}]
set sessions {}
set running {}
foreach mode $modes {
  foreach corner $corners {
    set log $results/$mode.$corner.log
    puts "flat_timing: timing $mode at $corner, log $log"
    set command "FLAT_STEP=time FLAT_SOURCE=$source FLAT_SIGNOFF=$signoff_dir FLAT_RESULTS=$results FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_init -exit [info script] > $log 2>&1"
    lappend running [open [list | sh -c $command]]
    lappend sessions [list $mode $corner $log]
    if {[llength $running] >= $jobs} {
      read [lindex $running 0]
      catch {close [lindex $running 0]}
      set running [lrange $running 1 end]
    }
  }
}
foreach channel $running {
  read $channel
  catch {close $channel}
}

# Collect the results
set failures 0
set rows {}
foreach session $sessions {
  lassign $session mode corner log
  set result ""
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[string match "flat_timing: result *" $line] || [string match "flat_timing: error *" $line]} {
      set result $line
    }
  }
  close $file
  if {![regexp {result \S+ \S+ setup (\S+) hold (\S+) tns (\S+) boundary_setup (\S+) boundary_hold (\S+) unannotated (\S+) clock_offset (\S+) top_mean (\S+) joint_mean (\S+)} $result -> setup hold total boundary_setup boundary_hold unannotated offset top_mean joint_mean]} {
    say "FAIL $mode $corner: [expr {$result ne "" ? $result : "no result, see $log"}]"
    incr failures
    continue
  }
  lappend rows [list $mode $corner $setup $hold $total $boundary_setup $boundary_hold $unannotated $offset $top_mean $joint_mean]

  # Extracted parasitics must cover every driven net, while an estimate leaves some out
  if {$source eq "final" && $unannotated ne "0"} {
    say "FAIL $mode $corner: $unannotated cell outputs have no parasitics, see $results/$mode.$corner.annotation.txt"
    incr failures
  }
  foreach {kind slack} [list setup $setup hold $hold] {
    if {$slack >= 1e29} {
      say "FAIL $mode $corner: no constrained $kind path"
      incr failures
    } elseif {$slack < 0} {
      say "FAIL $mode $corner: worst $kind slack $slack ps"
      incr failures
    }
  }
}

# Report
set columns "%-6s %-6s %9s %9s %9s %14s %13s %12s %14s %12s %14s"
say [format $columns mode corner setup_ps hold_ps tns_ps tile_setup_ps tile_hold_ps unannotated tile_clock_ps top_mean_ps joint_mean_ps]
foreach row $rows {
  say [format $columns {*}$row]
}
if {$estimate} {
  say "flat_timing: these figures are an estimate from the $source netlists, with ideal clocks"
}
if {$failures} {
  finish FAIL "$failures [expr {$failures == 1 ? "miss" : "misses"}] in [llength $sessions] sessions"
}
finish PASS "setup and hold met in every mode at every corner[expr {$estimate ? " (estimate)" : ""}]"
