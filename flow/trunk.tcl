# Clock trunk of the top

namespace eval trunk {
  variable made {}
  variable trunk_nets {}
}

# A placed buffer near (x, y) in microns, on a row and a site; detailed placement legalizes it later
proc trunk::buffer {name master_name x y} {
  variable made
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "trunk: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set row_height 0.27
  set site 0.054
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($micron)}]
  set y0 [expr {[$core yMin] / double($micron)}]
  set y [expr {$y0 + round(($y - $y0) / $row_height) * $row_height}]
  set x [expr {$x0 + round(($x - $x0) / $site) * $site}]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  lappend made $inst
  return $inst
}

proc trunk::net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc trunk::connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "trunk: [[$inst getMaster] getName] has no pin $pin"
  }
  $term connect $net
}

proc trunk::location {iterm} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "trunk: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no placed shape"
  }
  return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# Split each leaf of the register tree whose registers reach farther than max_reach um from its
# buffer: the far registers move to a copy of the buffer at their centre, fed from the same net.
# The builder's clusters left up to nine registers over 113 um on one BUFx8, whose routed wire
# reached 100 ps of clock slew at TT while the placement estimate read 14 ps.
proc trunk::split_leaves {max_reach} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [location $driver] x0 y0
    set far {}
    foreach sink $sinks {
      lassign [location $sink] x y
      if {abs($x - $x0) + abs($y - $y0) > $max_reach} {
        lappend far [list $sink $x $y]
      }
    }
    # One copy for the far registers on each side of the buffer
    foreach side {west east} {
      set group {}
      foreach entry $far {
        if {($side eq "west") == ([lindex $entry 1] < $x0)} {
          lappend group $entry
        }
      }
      # A buffer whose registers all lie on one side far away is only misplaced: leave it
      if {![llength $group] || [llength $group] == [llength $sinks]} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set leaf [$driver getInst]
      set name "[$leaf getName]_$side"
      set copy [buffer $name [[$leaf getMaster] getName] [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set out [net "[$net getName]_$side"]
      connect $copy A [[$leaf findITerm A] getNet]
      connect $copy Y $out
      foreach entry $group {
        set sink [lindex $entry 0]
        $sink disconnect
        $sink connect $out
      }
      puts [format "Split %s: %d of %d registers to %s" [$net getName] [llength $group] [llength $sinks] $name]
      incr split
    }
  }
  puts "Split $split leaves farther than $max_reach um"
}

# Take the macros' pins off the clock net before the tree is built; returns them west to east
proc trunk::detach_macro_pins {clock_net} {
  set pins {}
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [list [lindex [location $iterm] 0] $iterm]
    }
  }
  set sorted {}
  foreach entry [lsort -real -index 0 $pins] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    lappend sorted $iterm
  }
  return $sorted
}

# Non-default rule of the trunk's wires: the kit's widths, wider spacing on the trunk layers
proc trunk::make_ndr {name layers spacing} {
  set widths {}
  set spacings {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    lappend widths [$layer getName] [expr {[$layer getWidth] / double($micron)}]
    if {[$layer getName] in $layers} {
      lappend spacings [$layer getName] $spacing
    } else {
      lappend spacings [$layer getName] [expr {[$layer getSpacing] / double($micron)}]
    }
  }
  create_ndr -name $name -width $widths -spacing $spacings
}

# Build the trunk from the net 'source' to the pins, a power of two of them west to east. Each
# node drives its two children at the midpoints of its half, and the last level drives the pins
# and one tap buffer beside each pin. Every segment longer than repeat_distance gets a repeater
# at its midpoint, on every branch alike. Returns the taps west to east.
proc trunk::build {source pins master tap_master y repeat_distance} {
  set count [llength $pins]
  if {$count < 2 || $count & ($count - 1)} {
    error "trunk: $count pins is not a power of two"
  }
  # Each level's nodes at the midpoints of their children, from the pins up to the root
  set nodes {}
  foreach pin $pins {
    lappend nodes [list [lindex [location $pin] 0] $pin]
  }
  while {[llength $nodes] > 1} {
    set parents {}
    foreach {a b} $nodes {
      lappend parents [list [expr {([lindex $a 0] + [lindex $b 0]) / 2.0}] [list $a $b]]
    }
    set nodes $parents
  }
  set taps {}
  build_node [lindex $nodes 0] $source $master $tap_master $y $repeat_distance 0 taps
  return $taps
}

# One node: a buffer at the node, driven from 'net'. A node whose children are pins drives them
# and a tap buffer beside each.
proc trunk::build_node {node net master tap_master y repeat_distance depth taps_var} {
  variable trunk_nets
  upvar $taps_var taps
  lassign $node x children
  set name [format "clk_trunk_d%d_%d" $depth [llength $trunk_nets]]
  set inst [buffer $name $master $x $y]
  connect $inst A $net
  set out [net "${name}_out"]
  connect $inst Y $out
  lappend trunk_nets $out
  foreach child $children {
    lassign $child child_x grandchildren
    set drive $out
    if {abs($child_x - $x) > $repeat_distance} {
      set repeater [buffer [format "clk_trunk_r%d_%d" $depth [llength $trunk_nets]] $master [expr {($x + $child_x) / 2.0}] $y]
      connect $repeater A $out
      set drive [net "[$repeater getName]_out"]
      connect $repeater Y $drive
      lappend trunk_nets $drive
    }
    if {[llength $grandchildren] == 1} {
      # A pin: hang it here with the tap buffer of its column's registers
      $grandchildren connect $drive
      set tap [buffer [format "clk_trunk_tap%d" [llength $taps]] $tap_master $child_x $y]
      connect $tap A $drive
      set tap_net [net "[$tap getName]_out"]
      connect $tap Y $tap_net
      lappend taps [list $child_x $grandchildren $tap $tap_net]
    } else {
      build_node $child $drive $master $tap_master $y $repeat_distance [expr {$depth + 1}] taps
    }
  }
}

# Inverters between a pin and the clock port
proc trunk::inversions {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      error "trunk: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr count
    }
    set net [[$inst findITerm A] getNet]
  }
  return $count
}

# Parasitics of the trunk's nets from their placed pins: a wire along the trunk's row from the
# driver to each load's column, then straight to the load, in sections of at most 10 um, reduced
# to a pi model at the driver and an Elmore delay to each load. The placement estimate gives every
# clock wire the capacitance of M6 among neighbours at the minimum spacing, while the trunk's
# wires keep their rule's spacing, so they are annotated alone. Call it after every estimate.
proc trunk::annotate {} {
  variable trunk_nets
  variable trunk_y
  global trunk_wire_rc corners
  lassign $trunk_wire_rc r_per_um c_per_um via_r
  if {$via_r eq ""} {
    set via_r 0.0
  }
  foreach net $trunk_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [location $iterm] x y
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver [list $pin $x $y]
      } else {
        lappend loads [list $pin $x $y [get_property [[sta::find_pin $pin] liberty_port] capacitance]]
      }
    }
    lassign $driver driver_pin x0 y0

    # The tree: each node's parent, resistance to it and capacitance
    set parent [dict create 0 -1]
    set resistance [dict create 0 0.0]
    set cap [dict create 0 0.0]
    set ends {}
    set section {{from length} {
      upvar parent parent resistance resistance cap cap r_per_um r_per_um c_per_um c_per_um
      set count [expr {max(1, int(ceil($length / 10.0)))}]
      set piece [expr {$length / $count}]
      for {set i 0} {$i < $count} {incr i} {
        set to [dict size $parent]
        dict set parent $to $from
        dict set resistance $to [expr {$piece * $r_per_um}]
        dict set cap $to [expr {$piece * $c_per_um / 2}]
        dict set cap $from [expr {[dict get $cap $from] + $piece * $c_per_um / 2}]
        set from $to
      }
      return $from
    }}
    # A resistor without capacitance: the via stack between a pin and the trunk's layer
    set via {{from r} {
      upvar parent parent resistance resistance cap cap
      set to [dict size $parent]
      dict set parent $to $from
      dict set resistance $to $r
      dict set cap $to 0.0
      return $to
    }}
    set start [apply $section [apply $via 0 $via_r] [expr {abs($y0 - $trunk_y)}]]
    foreach side {west east} {
      set column_x $x0
      set column_node $start
      set group [lsort -real -index 1 [lmap load $loads {expr {(($side eq "west") == ([lindex $load 1] < $x0)) ? $load : [continue]}}]]
      if {$side eq "west"} {
        set group [lreverse $group]
      }
      foreach load $group {
        lassign $load pin x y pin_cap
        if {abs($x - $column_x) > 0.5} {
          set column_node [apply $section $column_node [expr {abs($x - $column_x)}]]
          set column_x $x
        }
        set end [apply $via [apply $section $column_node [expr {abs($y - $trunk_y)}]] $via_r]
        dict set cap $end [expr {[dict get $cap $end] + $pin_cap}]
        dict set ends $pin $end
      }
    }

    # Moments of the admittance seen from each node, leaves first (nodes are numbered from the driver)
    set count [dict size $parent]
    for {set node 0} {$node < $count} {incr node} {
      set y1($node) [dict get $cap $node]
      set y2($node) 0.0
      set y3($node) 0.0
    }
    for {set node [expr {$count - 1}]} {$node > 0} {incr node -1} {
      set r [dict get $resistance $node]
      set up [dict get $parent $node]
      set y1($up) [expr {$y1($up) + $y1($node)}]
      set y2($up) [expr {$y2($up) + $y2($node) - $r * $y1($node) ** 2}]
      set y3($up) [expr {$y3($up) + $y3($node) - 2 * $r * $y1($node) * $y2($node) + $r ** 2 * $y1($node) ** 3}]
    }
    # Elmore delay to each node, driver first
    set elmore(0) 0.0
    for {set node 1} {$node < $count} {incr node} {
      set elmore($node) [expr {$elmore([dict get $parent $node]) + [dict get $resistance $node] * $y1($node)}]
    }

    # The pi model holds the load pins too, as the timer's own reduction of a wire does. The timer
    # takes the capacitance at the driver first and the far one last. The other order put 36 of
    # 42 fF of the root's net at the driver and made every trunk cell 3 to 8 ps slow at SS.
    set far [expr {$y2(0) ** 2 / $y3(0)}]
    set rpi [expr {-($y3(0) ** 2) / $y2(0) ** 3}]
    set near [expr {$y1(0) - $far}]
    # Annotate every corner, since each keeps its own parasitics
    set scene [sta::cmd_scene]
    foreach corner $corners {
      sta::set_cmd_scene $corner
      sta::set_pi_model $driver_pin $near $rpi $far
      dict for {pin end} $ends {
        sta::set_elmore $driver_pin $pin $elmore($end)
      }
    }
    sta::set_cmd_scene $scene
  }
}

# Put one buffer between 'net' and the loads 'terms', near the first load; returns its output net
proc trunk::delay_stage {net terms master name} {
  lassign [location [lindex $terms 0]] x y
  set inst [buffer $name $master $x $y]
  set out [net "${name}_out"]
  foreach term $terms {
    $term disconnect
    $term connect $out
  }
  connect $inst A $net
  connect $inst Y $out
  return [list $out [$inst findITerm A]]
}

# Mean clock latency at the given pins, in ps, for one corner
proc trunk::pin_latency {pins corner} {
  # Bring the arrivals up to date
  worst_slack -max
  set total 0.0
  foreach pin $pins {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set vertex [lindex [[get_pins $name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    set value ""
    dict for {clock corners} $found {
      if {[dict exists $corners $corner]} {
        set value [dict get $corners $corner]
      }
    }
    if {$value eq ""} {
      error "trunk: no clock arrival at $name at $corner"
    }
    set total [expr {$total + $value * 1e12}]
  }
  return [expr {$total / [llength $pins]}]
}

# The tile's mean internal latency at a corner, written with its view
proc trunk::macro_latency {macro clock corner} {
  set file build/$macro/views/${macro}_$corner.latency
  set handle [open $file]
  set value ""
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq $clock} {
      set value [lindex $line 1]
    }
  }
  close $handle
  if {$value eq ""} {
    error "trunk: $file gives no latency for $clock"
  }
  return $value
}

# The tap nearest to x
proc trunk::nearest_tap {taps x} {
  set best ""
  foreach tap $taps {
    if {$best eq "" || abs([lindex $tap 0] - $x) < abs([lindex $best 0] - $x)} {
      set best $tap
    }
  }
  return $best
}

# Before the tree: build the trunk from the clock port to the tiles' clock pins, hang every other
# load of the clock on the tap of its tile's column, and name the nets the tree builder starts from
proc trunk::before_tree {} {
  variable pins
  variable taps
  variable early_taps
  variable gates
  variable trunk_nets
  global trunk_clock trunk_buffer trunk_tap_buffer trunk_offset trunk_repeat_distance trunk_layers trunk_spacing
  global trunk_early_registers trunk_early_buffer cts_clock_nets
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $trunk_clock] getNet]
  set pins [detach_macro_pins $clock_net]
  puts "Trunk: [llength $pins] macro clock pins taken off $trunk_clock"

  # Take the clock gates off too: they hang on the taps after the tree, so that their branches
  # start where the registers' trees start
  set gates {}
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend loads $iterm
    }
  }

  variable trunk_y
  set y [expr {[[[[lindex $pins 0] getInst] getBBox] yMax] / double($micron) + $trunk_offset}]
  set trunk_y $y
  set taps [build $clock_net $pins $trunk_buffer $trunk_tap_buffer $y $trunk_repeat_distance]
  puts [format "Trunk: %d buffers at y = %.2f um, %d taps" [llength $trunk_nets] $y [llength $taps]]

  # An inverter trunk must invert an even number of times to every pin
  foreach pin $pins {
    if {[inversions $pin] % 2} {
      error "trunk: [[$pin getInst] getName] gets an inverted clock"
    }
  }

  # Hang each register on the tap of its column. The early registers get taps of their own
  # beside the others, which the balance below delays by fewer stages.
  set counts {}
  set early_taps {}
  foreach iterm $loads {
    set tap [nearest_tap $taps [lindex [location $iterm] 0]]
    set index [lsearch -exact $taps $tap]
    if {[string match $trunk_early_registers [[$iterm getInst] getName]]} {
      if {![dict exists $early_taps $index]} {
        lassign $tap x pin inst
        set early [buffer "clk_trunk_early$index" $trunk_early_buffer $x $trunk_y]
        connect $early A [[$inst findITerm A] getNet]
        set early_net [net "clk_trunk_early${index}_out"]
        connect $early Y $early_net
        dict set early_taps $index [list $x $pin $early $early_net]
      }
      set tap [dict get $early_taps $index]
    }
    $iterm connect [lindex $tap 3]
    dict incr counts [[lindex $tap 2] getName]
  }
  set early_taps [dict values $early_taps]
  puts "Trunk: loads per tap $counts, [llength $gates] clock gates held back"

  # Keep the trunk's wires apart from their neighbours, and keep the tree builder's repair of
  # long clock nets off them, which buffered one half of the root's net
  make_ndr trunk_ndr $trunk_layers $trunk_spacing
  foreach net $trunk_nets {
    assign_ndr -ndr trunk_ndr -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
  }

  # The tree builder starts from the taps and from every gate's output; the other clocks keep
  # their ports
  set cts_clock_nets {}
  foreach tap [concat $taps $early_taps] {
    lappend cts_clock_nets [[lindex $tap 3] getName]
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend cts_clock_nets [$gated getName]
      }
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq $trunk_clock} continue
    foreach source [get_property $clock sources] {
      lappend cts_clock_nets [[[$block findBTerm [get_name $source]] getNet] getName]
    }
  }
}

# How far an offset of the top's registers from the tiles' lies outside the window from
# -trunk_register_lead to 0 ps
proc trunk::lead_error {offset} {
  global trunk_register_lead
  set lead [expr {[info exists trunk_register_lead] ? $trunk_register_lead : 0.0}]
  if {$offset > 0} {
    return $offset
  }
  return [expr {$offset < -$lead ? -$lead - $offset : 0.0}]
}

# After the tree: hang the clock gates on the taps, then balance the register trees against the tiles
proc trunk::after_tree {} {
  variable pins
  variable taps
  variable early_taps
  variable gates
  variable made
  global trunk_clock trunk_max_stages trunk_stage_guess trunk_delay_buffer trunk_tolerance
  global trunk_leaf_reach trunk_early_registers corners macros out
  variable trunk_nets
  set macro_pins $pins
  set block [ord::get_db_block]
  foreach net $trunk_nets {
    unset_dont_touch [get_nets [$net getName]]
  }

  foreach gate $gates {
    set tap [nearest_tap $taps [lindex [location $gate] 0]]
    $gate connect [lindex $tap 3]
  }
  split_leaves $trunk_leaf_reach
  set ::clock_tree_built 1
  estimate_parasitics -placement
  annotate

  # Bring the gated registers to the free ones first, since both make the mean
  balance_gates $trunk_clock

  # Balance the tiles' registers against the top's: a delay stage ahead of every tap, or ahead of
  # every tile pin, whichever side is earlier
  set tap_terms [lmap tap $taps {[lindex $tap 2] findITerm A}]
  set early_terms [lmap tap $early_taps {[lindex $tap 2] findITerm A}]
  set pin_terms $macro_pins
  set tap_stage $trunk_stage_guess
  set pin_stage $trunk_stage_guess
  set balance [open $out/reports/cts.trunk.txt w]
  for {set round 0} {$round <= $trunk_max_stages} {incr round} {
    set offsets {}
    foreach corner $corners {
      set registers [mean_clock_arrival $trunk_clock $corner]
      set taps_at [pin_latency $macro_pins $corner]
      set tiles [expr {$taps_at + [macro_latency [lindex $macros 0] $trunk_clock $corner]}]
      dict set offsets $corner [expr {$registers - $tiles}]
      puts $balance [format "round %d %s: tile pins %.1f ps, top registers %.1f ps, tile registers %.1f ps, offset %+.1f ps" \
        $round $corner $taps_at $registers $tiles [expr {$registers - $tiles}]]
    }
    # Measure the stage just added at each corner
    if {$round > 0} {
      dict for {corner offset} $offsets {
        set step [expr {abs($offset - [dict get $last $corner])}]
        if {$added eq "tap"} {
          dict set tap_stage $corner $step
        } else {
          dict set pin_stage $corner $step
        }
      }
    }
    set last $offsets
    if {$round == $trunk_max_stages} break

    # Add the stage that brings the worst corner nearest to the window in which the top's
    # registers may lead the tiles' (trunk_register_lead). One stage moves the slow corner about
    # 1.7 times as far as the fast one, and the tile's latency only 1.5 times, so the corners
    # cannot both meet: the stage stops where the worse of them is least apart.
    set worst [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {lead_error $offset}]]
    set with_tap [tcl::mathfunc::max {*}[lmap corner [dict keys $offsets] {lead_error [expr {[dict get $offsets $corner] + [dict get $tap_stage $corner]}]}]]
    set with_pin [tcl::mathfunc::max {*}[lmap corner [dict keys $offsets] {lead_error [expr {[dict get $offsets $corner] - [dict get $pin_stage $corner]}]}]]
    if {$with_tap < $worst - $trunk_tolerance && $with_tap <= $with_pin} {
      # The top's registers are early: delay every tap alike
      set added tap
      set next {}
      foreach term $tap_terms index [lsearch -all $tap_terms *] {
        lassign [delay_stage [$term getNet] [list $term] $trunk_delay_buffer "clk_tap_delay${round}_$index"] net new_term
        lappend next $new_term
      }
      set tap_terms $next
      set next {}
      foreach term $early_terms index [lsearch -all $early_terms *] {
        lassign [delay_stage [$term getNet] [list $term] $trunk_delay_buffer "clk_early_delay${round}_$index"] net new_term
        lappend next $new_term
      }
      set early_terms $next
    } elseif {$with_pin < $worst - $trunk_tolerance} {
      # The tiles are early: delay every tile pin alike
      set added pin
      set next {}
      foreach term $pin_terms {
        lassign [delay_stage [$term getNet] [list $term] $trunk_delay_buffer "clk_pin_delay${round}_[[$term getInst] getName]"] net new_term
        lappend next $new_term
      }
      set pin_terms $next
    } else {
      break
    }
    estimate_parasitics -placement
    annotate
  }
  trim_taps $balance

  # The early registers against the mean
  set all [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $trunk_clock]
  foreach corner $corners {
    set sum 0.0
    set count 0
    set low ""
    set high ""
    dict for {pin values} $all {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![string match $trunk_early_registers [[$iterm getInst] getName]]} continue
      set value [expr {[dict get $values $corner] * 1e12}]
      set sum [expr {$sum + $value}]
      incr count
      set low [expr {$low eq "" ? $value : min($low, $value)}]
      set high [expr {$high eq "" ? $value : max($high, $value)}]
    }
    if {$count} {
      set mean [mean_clock_arrival $trunk_clock $corner]
      puts $balance [format "early registers %s: %d, mean %+.1f ps from the top's mean, from %+.1f to %+.1f ps" \
        $corner $count [expr {$sum / $count - $mean}] [expr {$low - $mean}] [expr {$high - $mean}]]
    }
  }
  close $balance
  puts [exec cat $out/reports/cts.trunk.txt]
  foreach inst $made {
    set_dont_touch [get_cells [$inst getName]]
  }
  foreach net $trunk_nets {
    set_dont_touch [get_nets [$net getName]]
  }
  detailed_placement

  # Keep the balanced tree before timing repair, for looking at its paths
  estimate_parasitics -placement
  annotate
  report_clock_skew > $out/reports/cts.tree_skew.txt
  write_db $out/4_cts_tree.odb
}

# The registers behind a clock gate: follow its output through the tree's buffers
proc trunk::gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

# Bring each clock gate's registers to the mean arrival of the registers behind no gate, with a
# delay chain ahead of the gate's clock pin.
proc trunk::balance_gates {clock} {
  global corners corner_slow trunk_delay_buffer out trunk_gate_stage
  set block [ord::get_db_block]
  worst_slack -max
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set pins [dict get $all $clock]
  set times {}
  # Keyed by the database's names, which escape what the timer's names do not
  dict for {pin values} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    dict set times "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $values
  }
  set gated {}
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set registers [lmap name [gated_registers $inst] {expr {[dict exists $times $name] ? $name : [continue]}}]
    if {![llength $registers]} continue
    lappend gates [list $inst $registers]
    foreach name $registers {
      dict set gated $name 1
    }
  }
  # The free registers' mean at each corner
  set free {}
  dict for {name values} $times {
    if {[dict exists $gated $name]} continue
    dict for {corner seconds} $values {
      dict lappend free $corner $seconds
    }
  }
  set target {}
  dict for {corner values} $free {
    dict set target $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
  }
  set report [open $out/reports/cts.gates.txt w]
  puts $report [format "free registers: %d, mean %s" [llength [dict get $free $corner_slow]] $target]
  set stage_count 0
  foreach entry $gates {
    lassign $entry gate registers
    set sums {}
    foreach name $registers {
      dict for {corner seconds} [dict get $times $name] {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $seconds * 1e12}]
      }
    }
    set early [expr {[dict get $target $corner_slow] - [dict get $sums $corner_slow] / [llength $registers]}]
    set stages [expr {max(0, int(round($early / $trunk_gate_stage)))}]
    puts $report [format "%s: %d registers, %.1f ps early at %s, %d stages" [$gate getName] [llength $registers] $early $corner_slow $stages]
    set terms [list [$gate findITerm CLK]]
    set net [[lindex $terms 0] getNet]
    for {set i 0} {$i < $stages} {incr i} {
      lassign [delay_stage $net $terms $trunk_delay_buffer "clk_gate_delay[incr stage_count]"] delayed term
      set terms [list $term]
    }
  }
  close $report
  puts [exec cat $out/reports/cts.gates.txt]
  estimate_parasitics -placement
  annotate
}

# Registers on the clock's port paths: those that the data inputs reach and those that reach the
# outputs through logic alone, clock, scan and reset ports aside. Database names of their clock pins.
proc trunk::port_registers {} {
  set block [ord::get_db_block]
  set skip {^(scan_en|test_mode|scan_in\[|scan_out\[|.*rst_n$)}
  set found {}

  # Walk forward from the data inputs to the first register
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK" || [regexp $skip [$bterm getName]]} continue
    lappend queue $net
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found "[$inst getName]/CLK" 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }

  # Walk back from the data outputs to the last register
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [regexp $skip [$bterm getName]]} continue
    lappend queue $net
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set found "[$inst getName]/CLK" 1
      continue
    }
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ni {POWER GROUND}} {
        lappend queue [$in getNet]
      }
    }
  }
  return [dict keys $found]
}

# Where the port registers lie against the mean arrival on the current estimate: the farthest
# (ps, at the worse corner), the sum of squares of every distance beyond trunk_port_aim, and the
# farthest port register of each tap with its sign
proc trunk::port_state {registers register_tap} {
  global trunk_clock trunk_port_aim corners
  worst_slack -max
  set all [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $trunk_clock]
  set times {}
  dict for {pin values} $all {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    dict set times "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $values
  }
  set far 0.0
  set sum 0.0
  set taps {}
  foreach corner $corners {
    set mean [mean_clock_arrival $trunk_clock $corner]
    foreach register $registers {
      if {![dict exists $times $register]} continue
      set offset [expr {[dict get $times $register $corner] * 1e12 - $mean}]
      set distance [expr {abs($offset)}]
      set far [expr {max($far, $distance)}]
      if {$distance > $trunk_port_aim} {
        set sum [expr {$sum + ($distance - $trunk_port_aim) ** 2}]
      }
      set tap [dict get $register_tap $register]
      if {![dict exists $taps $tap] || $distance > abs([dict get $taps $tap])} {
        dict set taps $tap $offset
      }
    }
  }
  return [dict create far $far sum $sum taps $taps]
}

# The tap buffer that a clock net hangs from, up through buffers and clock gates; "" if none
proc trunk::clock_tap {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clk_trunk_(tap|early)[0-9]+$} [$inst getName]]} {
      return [$inst getName]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Trim single taps before routing, so that the port registers route inside the ECO stage's window.
# The balance delays every tap alike, and on release 1.2's tree stage the output queue's tap left
# its port registers up to 37.5 ps after the mean at SS and the early tap of tile 5 up to 28.2 ps
# before it; the ECO stage then retimed those taps after routing, a whole-die route a round. Each
# tap whose port registers reach beyond trunk_port_window tries its stage in faster cells and
# without it when late, and a second stage when early, and keeps the trial that most lowers the
# squared distances beyond trunk_port_aim, by a tenth at least, without moving the farthest out.
proc trunk::trim_taps {report} {
  variable made
  global trunk_port_window trunk_trim_late trunk_trim_early
  set block [ord::get_db_block]
  set registers [port_registers]
  set register_tap {}
  foreach register $registers {
    set inst [$block findInst [string range $register 0 end-4]]
    set tap ""
    if {$inst ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
      set tap [clock_tap [[$inst findITerm CLK] getNet]]
    }
    dict set register_tap $register $tap
  }
  set state [port_state $registers $register_tap]
  puts $report [format "trim: %d port registers, farthest %.1f ps from the mean, squares beyond the aim %.0f" \
    [llength $registers] [dict get $state far] [dict get $state sum]]

  # Visit the taps from the farthest port register inwards
  set order [lsort -real -decreasing -index 1 [lmap {tap offset} [dict get $state taps] {list $tap [expr {abs($offset)}]}]]
  foreach entry $order {
    lassign $entry tap distance
    if {$tap eq "" || $distance <= $trunk_port_window} continue
    set offset [dict get $state taps $tap]
    set tap_inst [$block findInst $tap]
    set tap_input [$tap_inst findITerm A]
    set stage [[[$tap_input getNet] getFirstOutput] getInst]
    if {![regexp {^clk_(tap|early)_delay} [$stage getName]]} {
      set stage ""
    }
    set trials {}
    if {$offset > 0 && $stage ne ""} {
      foreach master $trunk_trim_late {
        lappend trials [list swap $master]
      }
      lappend trials remove
    } elseif {$offset < 0} {
      foreach master $trunk_trim_early {
        lappend trials [list add $master]
      }
    }
    set best ""
    set best_state $state
    foreach trial $trials {
      set undo [trim_edit $tap_inst $stage $trial]
      estimate_parasitics -placement
      annotate
      set trial_state [port_state $registers $register_tap]
      puts $report [format "trim %s %s: farthest %.1f ps, squares %.0f" $tap $trial [dict get $trial_state far] [dict get $trial_state sum]]
      if {[dict get $trial_state sum] < 0.9 * [dict get $best_state sum] && [dict get $trial_state far] <= [dict get $state far] + 0.1} {
        set best $trial
        set best_state $trial_state
      }
      trim_edit $tap_inst $stage $undo
    }
    if {$best eq ""} {
      puts $report "trim $tap: kept as it is"
      continue
    }
    trim_edit $tap_inst $stage $best
    if {$best eq "remove"} {
      set net [[$stage findITerm Y] getNet]
      set made [lsearch -all -inline -not -exact $made $stage]
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
    annotate
    set state [port_state $registers $register_tap]
    puts $report [format "trim %s: kept %s, farthest %.1f ps, squares %.0f" $tap $best [dict get $state far] [dict get $state sum]]
  }
}

# One edit of a tap's stage and what undoes it: swap MASTER, remove (the tap joins the stage's
# input net), restore (the tap goes back behind the stage), add MASTER (a stage ahead of the tap)
# and drop (that stage taken out again)
proc trunk::trim_edit {tap stage edit} {
  variable made
  set input [$tap findITerm A]
  switch -- [lindex $edit 0] {
    swap {
      set old [[$stage getMaster] getName]
      $stage swapMaster [[ord::get_db] findMaster [lindex $edit 1]]
      return [list swap $old]
    }
    remove {
      set net [[$stage findITerm A] getNet]
      $input disconnect
      $input connect $net
      return restore
    }
    restore {
      $input disconnect
      $input connect [[$stage findITerm Y] getNet]
      return remove
    }
    add {
      set name "clk_tap_delay_trim_[$tap getName]"
      lassign [delay_stage [$input getNet] [list $input] [lindex $edit 1] $name] net term
      return [list drop $name]
    }
    drop {
      set inst [[ord::get_db_block] findInst [lindex $edit 1]]
      set net [[$inst findITerm Y] getNet]
      set feed [[$inst findITerm A] getNet]
      $input disconnect
      $input connect $feed
      set made [lsearch -all -inline -not -exact $made $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return ""
    }
  }
}
