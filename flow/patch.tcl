# Incremental patch of a routed database

set fillers {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}

# Times of a round's steps
proc timed {label body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "%s: %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Take the fillers out, note every cell's master, and open the global route for a patch
proc patch_begin {} {
  global block min_route_layer max_route_layer patch_masters patch_placed
  remove_fillers
  set patch_masters {}
  set patch_placed {}
  foreach inst [$block getInsts] {
    dict set patch_masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend patch_placed $inst
    }
  }
  global clock_route_layers

  # Keep clock nets on the route stage's layers
  set_routing_layers -signal $min_route_layer-$max_route_layer \
    -clock [expr {[info exists clock_route_layers] ? $clock_route_layers : "M4-$max_route_layer"}]
  set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
  global_route -start_incremental
}

# New and resized cells since patch_begin
proc patch_changed {} {
  global block patch_masters
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $patch_masters $name] || [dict get $patch_masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalise only the changed cells, with every other cell locked in place
proc patch_legalise {changed} {
  global patch_placed
  set moving {}
  foreach inst $changed {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst $patch_placed {
    if {![dict exists $moving $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The nets of pins that the router found without an access point, from its log
proc unreachable_nets {log} {
  global block
  set handle [open $log]
  set text [read $handle]
  close $handle
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]
        && ![regexp {DRT-0073\] No access point for (\S+)} $line -> pin]} continue
    set pin [string trimright $pin .]
    set slash [string last / $pin]
    set owner [string range $pin 0 [expr {$slash - 1}]]
    set term [string range $pin [expr {$slash + 1}] end]
    if {$owner eq "PIN"} {
      set bterm [$block findBTerm $term]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set inst [$block findInst $owner]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $term] getNet]}]
    }
    if {$net eq "NULL"} {
      error "patch: the router names $pin, which the database does not hold"
    }
    dict set nets [$net getName] $net
  }
  return $nets
}

# Sum up a router log: iterations and the violations after each
proc route_summary {log} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $text]
  set violations {}
  foreach {match count} $counts {
    lappend violations $count
  }
  set elapsed [lindex [regexp -all -inline {DRT-0267\] cpu time = \S+, elapsed time = ([0-9:]+)} $text] end]
  return "[llength $violations] iterations, violations [join $violations { }], last elapsed $elapsed"
}

# Untouched nets near the changed cells whose wire crosses a gcell line on a pin's shape, while
# the pin's access points all lie on the other side. Every gcell line is the edge of a
# router worker in some pass. A worker that takes such a net up finds the pin through the wire's
# cut end on its edge, but no access point inside its box, and the router stops (DRT-1231).
set patch_reach 10.0
proc straddling_nets {changed touched} {
  global block patch_reach
  set reach [expr {int($patch_reach * [$block getDbUnitsPerMicron])}]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set origin(x) [lindex $xs 0]
  set step(x) [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set origin(y) [lindex $ys 0]
  set step(y) [expr {[lindex $ys 1] - [lindex $ys 0]}]

  # Mark the bins within reach of a changed cell
  set near {}
  foreach inst $changed {
    set box [$inst getBBox]
    for {set bx [expr {([$box xMin] - $reach) / $reach}]} {$bx <= ([$box xMax] + $reach) / $reach} {incr bx} {
      for {set by [expr {([$box yMin] - $reach) / $reach}]} {$by <= ([$box yMax] + $reach) / $reach} {incr by} {
        dict set near $bx,$by 1
      }
    }
  }

  set nets {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set walk [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue

    # Leave the clock nets' wires as routed, so that the tree keeps its extracted delays
    if {[$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # Pins across a gcell line with every access point on one side of it
    set lines {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} continue
      set box [$term getBBox]
      if {![dict exists $near [expr {[$box xMin] / $reach}],[expr {[$box yMin] / $reach}]]} continue
      lassign [$inst getLocation] x0 y0
      set points {}
      foreach point [$term getPrefAccessPoints] {
        lassign [$point getPoint] x y
        lappend points [expr {$x0 + $x}] [expr {$y0 + $y}]
      }
      if {![llength $points]} continue
      foreach axis {x y} low [list [$box xMin] [$box yMin]] high [list [$box xMax] [$box yMax]] {
        set first [expr {$origin($axis) + (($low - $origin($axis)) / $step($axis) + 1) * $step($axis)}]
        for {set line $first} {$line < $high} {incr line $step($axis)} {
          set before 0
          set after 0
          foreach {x y} $points {
            set coord [expr {$axis eq "x" ? $x : $y}]
            if {$coord <= $line} {
              set before 1
            }
            if {$coord >= $line} {
              set after 1
            }
          }
          if {$before == $after} continue
          foreach geometry [$term getGeometries] {
            lassign $geometry layer b
            if {[$layer getType] ne "ROUTING"} continue
            set span [expr {$axis eq "x" ? [list [$b xMin] [$b xMax]] : [list [$b yMin] [$b yMax]]}]
            if {[lindex $span 0] < $line && [lindex $span 1] > $line} {
              lappend lines $axis $line [$layer getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]
            }
          }
        }
      }
    }
    if {![llength $lines]} continue

    # A segment of the net's wire that crosses such a line over the pin, on the pin's layer
    set found 0
    $walk begin $wire
    while {!$found && [$walk getNextPath $path]} {
      while {[$walk getNextShape $shape]} {
        set piece [$shape cget -shape]
        if {[$piece isVia]} continue
        set b [$piece getBox]
        set layer [[$piece getTechLayer] getName]
        foreach {axis line pin_layer x0 y0 x1 y1} $lines {
          if {$layer ne $pin_layer} continue
          if {$axis eq "x"} {
            set cross [expr {[$b xMin] < $line && [$b xMax] > $line && [$b yMax] >= $y0 && [$b yMin] <= $y1}]
          } else {
            set cross [expr {[$b yMin] < $line && [$b yMax] > $line && [$b xMax] >= $x0 && [$b xMin] <= $x1}]
          }
          if {$cross} {
            set found 1
            break
          }
        }
        if {$found} break
      }
    }
    if {$found} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Route a patch. Only the wires of the nets on changed cells, of the nets given and of the
# straddling nets near them are destroyed; every other wire stays as routed. If the router still stops on a pin without an access point (DRT-1231), that net's wires
# go too and the router runs again, at most patch_route_retries times.
set patch_route_retries 3
# Route only the changed nets and their neighbours (1), or the whole die (0). A database that the
# route stage wrote reads, loaded again, about 270 violations of the router's own rules on nets that
# no round touched (drt::check_drc on the release 1.1 top's 5_routed.odb: 277, mostly end-of-line
# keep-out on M3 to M5, each within one net), which no patch pass removed, and the patch's router
# also stopped with DRT-1231 on an untouched pin in every run on that top. The whole die is routed
# again unless a level sets patch_incremental.
if {![info exists patch_incremental]} {
  set patch_incremental 0
}
# Router passes of a patch before the whole die is routed again (a converging patch took at most 8)
set patch_route_passes 10
proc patch_route {label changed extra} {
  global block fillers out patch_route_retries patch_route_passes
  set touched $extra
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  puts "$label: nets on changed cells and moved pins [dict size $touched]"

  timed "$label global route" {
    global_route -end_incremental
  }
  dict for {name net} $touched {
    destroy_wire $net
  }
  filler_placement $fillers

  # Tie the supply pins as the route stage does; the kept trunk cells' pins stay open until the
  # finish stage ties them
  global_connect
  if {![dict size $touched]} {
    return {0 0 0}
  }

  # Without patch_incremental the round routes the whole die again
  global patch_incremental
  if {![info exists patch_incremental] || !$patch_incremental} {
    puts "$label: routing every signal net again"
    route_every_net $label
    check_patch_antennas $label
    return [list [dict size $touched] 0 0]
  }

  # Route again the untouched nets near the patch that would stop the router
  timed "$label straddling pins" {
    set shifted [straddling_nets $changed $touched]
  }
  dict for {name net} $shifted {
    destroy_wire $net
  }
  puts "$label: [dict size $shifted] untouched nets with a pin across a gcell line from its access points"

  # Route, and destroy the wires of the nets that the router can't reach again
  file mkdir $out/reports
  set report $out/reports/$label.drc.rpt
  set extras {}
  set attempt 0
  while {1} {
    incr attempt
    set log $out/reports/$label.route$attempt.log
    set start [clock milliseconds]
    file delete -force $report
    set failed [catch {tee -file $log [list detailed_route -output_drc $report -verbose 1 -droute_end_iter $patch_route_passes]} message]
    puts [format "%s detailed route %d: %.1f s, %s" $label $attempt [expr {([clock milliseconds] - $start) / 1000.0}] [route_summary $log]]
    if {!$failed} break
    set unreachable [unreachable_nets $log]
    if {![dict size $unreachable]} {
      error "$label: the router stopped: $message"
    }
    set again {}
    dict for {name net} $unreachable {
      if {[dict exists $touched $name] || [dict exists $shifted $name] || [dict exists $extras $name]} {
        lappend again $name
      }
    }
    if {[llength $again]} {
      error "$label: pins without an access point on nets already routed again: [join $again {, }]"
    }
    if {$attempt > $patch_route_retries} {
      error "$label: pins without an access point after $patch_route_retries retries: [join [dict keys $unreachable] {, }]"
    }
    puts "$label: [dict size $unreachable] untouched nets with a pin the router can't reach: [join [dict keys $unreachable] {, }]"
    dict for {name net} $unreachable {
      destroy_wire $net
      dict set extras $name $net
    }
  }
  puts "$label: nets routed again [dict size $touched] touched, [dict size $shifted] across gcell lines, [dict size $extras] after DRT-1231"

  # Check the router's result, by its own count and by its report
  if {![file exists $report]} {
    error "$label: the router wrote no report ($report)"
  }
  set handle [open $report]
  set markers [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
  set violations [detailed_route_num_drvs]

  # Route the whole die again along the guides when the patch does not converge
  if {$markers > 0 || $violations > 0} {
    puts "$label: the patch route left $violations violations, $markers in $report; routing every signal net again"
    route_every_net $label
  }

  check_patch_antennas $label
  return [list [dict size $touched] [dict size $shifted] [dict size $extras]]
}

# Destroy every signal wire and route the whole die along the guides, as the route stage does
proc route_every_net {label} {
  global block out
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    destroy_wire $net
  }
  file mkdir $out/reports
  set report $out/reports/$label.drc.rpt
  set log $out/reports/$label.route_all.log
  set start [clock milliseconds]
  file delete -force $report
  tee -file $log [list detailed_route -output_drc $report -verbose 1]
  puts [format "%s detailed route of every net: %.1f s, %s" $label [expr {([clock milliseconds] - $start) / 1000.0}] [route_summary $log]]
  if {![file exists $report]} {
    error "$label: the router wrote no report ($report)"
  }
  set handle [open $report]
  set markers [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
  set violations [detailed_route_num_drvs]
  if {$markers > 0 || $violations > 0} {
    error "$label: the route of every net left $violations violations, $markers in $report"
  }
}

# Check antennas on the new wires. The kit's LEFs carry no antenna rules and it has no diode
# cell, so there is nothing to repair with: a violation stops the stage.
proc check_patch_antennas {label} {
  global out
  set antennas [check_antennas -report_file $out/reports/$label.antenna.rpt]
  if {$antennas != 0} {
    error "$label: $antennas antenna violations ($out/reports/$label.antenna.rpt)"
  }
}
