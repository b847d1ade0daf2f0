# ECO of the repaired top

set corners {SS TT FF}
source flow/open.tcl
source flow/report.tcl
set eco_round $::env(ECO_ROUND)
if {$eco_round == 1} {
  read_db $out/5_repaired.odb
  set spef $::env(SPEF)
} else {
  read_db $out/eco/round[expr {$eco_round - 1}].odb
  set spef $out/eco/round[expr {$eco_round - 1}].spef
}
source $kit_dir/setRC.tcl
set block [ord::get_db_block]
file mkdir $out/eco
source flow/patch.tcl
source flow/trunk.tcl

# Settings of this stage
set eco_clock line_clk
# A port register further than this from the mean clock arrival at some corner is moved (ps). The
# specification's limit is 30 ps; the window leaves room for the new leaf's wire.
set eco_port_window 25.0
# A round whose routed and extracted result leaves the port registers within this of their mean
# needs no further round for them (ps). On release 1.3's first top sign-off read 26.0 ps where this
# stage read 25.9 ps after the same round, and each further round routes the whole die again
# (33 to 40 minutes), only to move the taps within the 25 ps window above.
set eco_port_accept 28.0
# A leaf may take a moved register if its registers' mean arrival is this close to the mean at every corner (ps)
set eco_leaf_window 12.0
# Farthest leaf buffer from a moved register (um, Manhattan)
set eco_rehang_reach 40.0
# The sizes and Vts that a tap's delay stage may take: on release 1.2's first top the output queue's
# tap read 29.5, 28.1, 28.1, 27.9, 29.3, 26.8 and 26.9 ps with BUFx2, BUFx6f and BUFx12f in L, and
# BUFx2, BUFx4, BUFx6f and BUFx12f in SL, against 32.7 ps with the trunk's BUFx4 in L
set eco_stage_masters {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# The retiming of taps weighs each port register's distance from the mean beyond this (ps)
set eco_tap_aim 15.0
# Most registers that one leaf may take from others: its buffer was sized for the tree builder's
# cluster, and 63 registers more on one leaf broke the clock slew limit (191 ps at TT)
set eco_leaf_room 4
# Hold uncertainty added at the tiles' clock pins (ps): the views' optimism at FF into the tiles,
# measured on the final databases by make views-optimism, 17.5 ps on release 1.2's, with 2.5 ps kept
# for the change that the ECO's own repairs make to those paths
set eco_tile_hold_margin 20.0

# The clock uncertainty of the constraints, which the tiles' clock pins get with the margin on hold.
# A pin's uncertainty replaces its clock's, so setup is set again as it stands.
proc sdc_uncertainty {kind} {
  set handle [open constraints/ltssm_top.sdc]
  set text [read $handle]
  close $handle
  if {![regexp "set_clock_uncertainty -$kind (\[0-9.\]+) \\\[get_clocks \[^\]\]*line_clk" $text -> value]} {
    error "eco: constraints/ltssm_top.sdc sets no $kind uncertainty on line_clk"
  }
  return $value
}
set setup_uncertainty [sdc_uncertainty setup]
set hold_uncertainty [sdc_uncertainty hold]

# The tile's Liberty views carry the latest path of each arc without derates: count their cells
# early as the repair stage does (flow/repair.tcl)
proc derate_tile_views {} {
  global macros
  foreach macro $macros {
    set_timing_derate -early -cell_delay 0.89 [get_cells -filter "ref_name == $macro" *]
  }
}

proc tile_clock_pins {} {
  global macros eco_clock
  set pins {}
  foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro" *] -filter "name == $eco_clock"] {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "eco: no clock pin $eco_clock on the tiles"
  }
  return $pins
}

# The tiles' data inputs, the endpoints of the boundary's hold checks
proc tile_inputs {} {
  global macros
  set pins {}
  foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro" *] -filter "direction == input"] {
      lappend pins $pin
    }
  }
  return $pins
}

# Load one extraction into every corner, since the kit has one rule set, then read the
# constraints, so that port budgets count from the extracted clock arrival
proc load_parasitics {spef} {
  global corners setup_uncertainty hold_uncertainty eco_tile_hold_margin
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  setup_repair
  derate_tile_views
  set pins [tile_clock_pins]
  set_clock_uncertainty -setup $setup_uncertainty $pins
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_tile_hold_margin}] $pins
  puts [format "Tiles' clock pins (%d): hold uncertainty %.1f ps, setup %.1f ps" [llength $pins] [expr {$hold_uncertainty + $eco_tile_hold_margin}] $setup_uncertainty]
}

# Clock arrival at every register of the clock, keyed by the database's names, in ps per corner
proc register_arrivals {} {
  global eco_clock
  worst_slack -max
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin values} [dict get $all $eco_clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set ps {}
    dict for {corner seconds} $values {
      dict set ps $corner [expr {$seconds * 1e12}]
    }
    dict set times "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $ps
  }
  return $times
}

proc mean_arrivals {} {
  global corners eco_clock
  set means {}
  foreach corner $corners {
    dict set means $corner [mean_clock_arrival $eco_clock $corner]
  }
  return $means
}

# Registers on the clock's port paths (flow/trunk.tcl), those with a clock arrival
proc port_registers {times} {
  return [lmap name [trunk::port_registers] {expr {[dict exists $times $name] ? $name : [continue]}}]
}

# The port registers' spread around the mean at each corner; returns the largest
proc report_port_spread {label} {
  global out corners
  set times [register_arrivals]
  set means [mean_arrivals]
  set worst 0.0
  set handle [open $out/eco/$label.port_spread.txt w]
  set registers [port_registers $times]
  foreach corner $corners {
    set far 0.0
    set far_name ""
    foreach name $registers {
      set offset [expr {[dict get $times $name $corner] - [dict get $means $corner]}]
      if {abs($offset) > abs($far)} {
        set far $offset
        set far_name $name
      }
    }
    set line [format "%s %s: %d port registers, mean arrival %.1f ps, farthest %s at %+.1f ps" $label $corner [llength $registers] [dict get $means $corner] $far_name $far]
    puts $line
    puts $handle $line
    set worst [expr {max($worst, abs($far))}]
  }
  close $handle
  return $worst
}

proc location {iterm} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no placed shape"
  }
  return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# What a clock net hangs from: the first cell up the tree that is not a buffer (a clock gate, or
# the port), with the number of inverters on the way. Registers may only move between nets of one
# signature, so that a move changes no gating and no polarity.
proc clock_signature {net} {
  set inverters 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list "port:[join $ports ,]" [expr {$inverters % 2}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] [expr {$inverters % 2}]]
    }
    if {$net eq "NULL"} {
      return [list "open:[$inst getName]" [expr {$inverters % 2}]]
    }
  }
}

# The trunk's tap that a clock net hangs from, up the tree through buffers, inverters and clock
# gates; "" if it hangs from none
proc clock_tap {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clk_trunk_(tap|early)[0-9]+$} [$inst getName]]} {
      return $inst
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

# Clock arrival at a pin of the tree at a corner, midway between early and late, in ps
proc pin_arrival {iterm corner} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set vertex [lindex [[get_pins $name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  set value ""
  dict for {clock values} $found {
    if {[dict exists $values $corner]} {
      set value [dict get $values $corner]
    }
  }
  if {$value eq ""} {
    error "eco: no clock arrival at $name at $corner"
  }
  return [expr {$value * 1e12}]
}

# The delay stage that the trunk balance put ahead of a tap, if the tap is its only load
proc tap_stage {tap} {
  set net [[$tap findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads != 1 || ![regexp {^clk_(tap|early|eco)_delay} [$inst getName]]} {
    return ""
  }
  return $inst
}

# Where the port registers lie against the mean clock arrival, timed anew: the farthest at the
# worst corner (ps), the sum over registers and corners of the square of each one's distance beyond
# eco_tap_aim, and the arrivals and means
proc port_state {registers} {
  global corners eco_tap_aim
  set times [register_arrivals]
  set means [mean_arrivals]
  set far 0.0
  set sum 0.0
  foreach corner $corners {
    set mean [dict get $means $corner]
    foreach register $registers {
      set distance [expr {abs([dict get $times $register $corner] - $mean)}]
      set far [expr {max($far, $distance)}]
      if {$distance > $eco_tap_aim} {
        set sum [expr {$sum + ($distance - $eco_tap_aim) ** 2}]
      }
    }
  }
  return [dict create far $far sum $sum times $times means $means]
}

# The farthest of a group of registers from the mean at the worst corner (ps)
proc group_farthest {group times means} {
  global corners
  set far 0.0
  foreach corner $corners {
    foreach register $group {
      set far [expr {max($far, abs([dict get $times $register $corner] - [dict get $means $corner]))}]
    }
  }
  return $far
}

# The round's extraction with instances renamed in its name map (a dict from the old name to the
# new), written to eco/taps.spef, and read into every corner. A stage taken out gives its name to
# its tap: the tap's input then sits where the stage's input sat on the trunk's net, and without
# the rename the timer reads that pin with no wire and the trunk's slew at its driver, which on
# release 1.2's first top estimated the tap 57 ps earlier where the routed top read 23 ps.
proc load_renamed {renames} {
  global out
  if {![dict size $renames]} {
    load_parasitics $::spef
    return
  }
  set handle [open $::spef]
  set text [read $handle]
  close $handle
  dict for {old new} $renames {
    set quoted [regsub -all {[][\\*.+?(){}^$|]} $old {\\&}]
    if {[regsub -line "^(\\*\[0-9\]+) $quoted\$" $text "\\1 $new" text] != 1} {
      error "eco: $old is not once in the name map of $::spef"
    }
  }
  set path $out/eco/taps.spef
  set handle [open $path.tmp w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $path.tmp $path
  load_parasitics $path
}

# One edit of a tap, or its undoing: swap MASTER (the stage ahead of the tap), remove (the stage,
# which stays placed without its pins until the edit is kept), add MASTER (a stage ahead of the
# tap's stage). Returns what undoes it.
proc tap_edit {tap edit} {
  global block
  set input [$tap findITerm A]
  switch -- [lindex $edit 0] {
    swap {
      set stage [tap_stage $tap]
      set old [[$stage getMaster] getName]
      $stage swapMaster [[ord::get_db] findMaster [lindex $edit 1]]
      return [list swap $old]
    }
    remove {
      set stage [tap_stage $tap]
      set mid [$input getNet]
      set up [[$stage findITerm A] getNet]
      [$stage findITerm A] disconnect
      $input disconnect
      $input connect $up
      return [list restore $stage $mid $up]
    }
    restore {
      lassign [lrange $edit 1 end] stage mid up
      $input disconnect
      $input connect $mid
      [$stage findITerm A] connect $up
      return {}
    }
    add {
      set up [$input getNet]
      set name "clk_eco_delay_[$tap getName]"
      set master [[ord::get_db] findMaster [lindex $edit 1]]
      set stage [odb::dbInst_create $block $master $name]
      set micron [$block getDbUnitsPerMicron]
      lassign [location $input] x y
      set core [$block getCoreArea]
      set x0 [expr {[$core xMin] / double($micron)}]
      set y0 [expr {[$core yMin] / double($micron)}]
      set x [expr {$x0 + round(($x - $x0) / 0.054) * 0.054}]
      set y [expr {$y0 + round(($y - $y0) / 0.27) * 0.27}]
      $stage setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
      $stage setPlacementStatus PLACED
      set mid [odb::dbNet_create $block "${name}_out"]
      $mid setSigType CLOCK
      $input disconnect
      $input connect $mid
      [$stage findITerm A] connect $up
      [$stage findITerm Y] connect $mid
      return [list drop $stage $mid $up]
    }
    drop {
      lassign [lrange $edit 1 end] stage mid up
      $input disconnect
      $input connect $up
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $mid
      return {}
    }
  }
  error "eco: no tap edit [lindex $edit 0]"
}

# Whole taps first. Every register of the top hangs from a tap of the clock trunk, most with the
# delay stage that the trunk's balance put ahead of them. Each tap whose port registers reach
# beyond the window tries its stage in other sizes and Vts, without it, and with a second stage
# ahead of it, timed anew each time, and keeps the trial that most lowers the squared distances of
# the clock's port registers beyond eco_tap_aim (by a tenth at least) without moving the farthest
# one further out. A tap's edit moves every register under it alike, so no leaf's load changes;
# the mean moves with it, which each trial's timing includes. A second stage is tried only behind
# an existing one, whose short output net the new stage's input joins; a tap without a stage hangs
# on the trunk's long net, where a new pin reads no wire. Two passes. Returns the nets changed.
proc retime_taps {round} {
  global out corners eco_port_window eco_stage_masters block trunk_delay_buffer
  set report [open $out/eco/taps.txt w]
  set registers [port_registers [register_arrivals]]
  set state [port_state $registers]

  # The port registers under each tap
  set groups {}
  foreach name $registers {
    set inst [$block findInst [file dirname $name]]
    set tap [clock_tap [[$inst findITerm CLK] getNet]]
    if {$tap ne ""} {
      dict lappend groups [$tap getName] $name
    }
  }
  puts $report [format "before: farthest port register %.1f ps from the mean, squared excess %.0f" [dict get $state far] [dict get $state sum]]

  set renames {}
  set nets {}
  set removed {}
  for {set pass 1} {$pass <= 2} {incr pass} {
    set order [lsort -real -decreasing -index 1 [lmap name [dict keys $groups] {
      list $name [group_farthest [dict get $groups $name] [dict get $state times] [dict get $state means]]
    }]]
    set tried_any 0
    foreach entry $order {
      set name [lindex $entry 0]
      set tap [$block findInst $name]
      set group [dict get $groups $name]
      set own [group_farthest $group [dict get $state times] [dict get $state means]]
      if {$own <= $eco_port_window} continue
      set tried_any 1
      # Free the trunk's cells and nets for the trials
      set stage [tap_stage $tap]
      set kept {}
      set objects [list $tap [[$tap findITerm A] getNet]]
      if {$stage ne ""} {
        lappend objects $stage [[$stage findITerm A] getNet]
      }
      foreach object $objects {
        if {[$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend kept $object
        }
      }
      # Resizing or taking out a stage routes the trunk's net ahead of it again, which on release
      # 1.2's first top made that net's loads 5 to 10 ps later than the extraction had them before
      # the round. Later rounds, which start from that routing, only add stages, whose input joins
      # the short net behind a stage.
      set trials {}
      if {$stage ne ""} {
        if {$round == 1} {
          foreach master $eco_stage_masters {
            if {$master ne [[$stage getMaster] getName]} {
              lappend trials [list swap $master]
            }
          }
        }
        lappend trials [list add $trunk_delay_buffer]
        if {$round == 1} {
          lappend trials remove
        }
      }
      set best ""
      set best_state $state
      set tried {}
      foreach trial $trials {
        set undo [tap_edit $tap $trial]
        if {$trial eq "remove"} {
          load_renamed [dict merge $renames [dict create [$stage getName] $name]]
        }
        set trial_state [port_state $registers]
        lappend tried [format "%s %.1f/%.0f" [join $trial] [dict get $trial_state far] [dict get $trial_state sum]]
        tap_edit $tap $undo
        if {$trial eq "remove"} {
          load_renamed $renames
        }
        if {[dict get $trial_state sum] < 0.9 * [dict get $best_state sum] && [dict get $trial_state far] <= [dict get $state far]} {
          set best $trial
          set best_state $trial_state
        }
      }
      set line [format "pass %d, %s: %d port registers, farthest %.1f ps; the clock's farthest %.1f ps, squared excess %.0f; tried (farthest/squared excess) %s" \
        $pass $name [llength $group] $own [dict get $state far] [dict get $state sum] [join $tried ", "]]
      if {$best eq ""} {
        puts $report "$line: kept"
      } else {
        set undo [tap_edit $tap $best]
        puts $report [format "%s: %s, the clock's farthest then %.1f ps" $line [join $best] [dict get $best_state far]]
        switch -- [lindex $best 0] {
          remove {
            # The stage goes with its output net
            lassign [lrange $undo 1 end] stage mid up
            dict set renames [$stage getName] $name
            load_renamed $renames
            set ::patch_placed [lsearch -all -inline -not -exact $::patch_placed $stage]
            set kept [lsearch -all -inline -not -exact $kept $stage]
            set stage_name [$stage getName]
            $stage setDoNotTouch 0
            odb::dbInst_destroy $stage
            $mid setDoNotTouch 0
            odb::dbNet_destroy $mid
            dict set nets [$up getName] $up
          }
          add {
            lassign [lrange $undo 1 end] new mid up
            lappend kept $new $mid
            dict set nets [$up getName] $up
            dict set nets [$mid getName] $mid
          }
          swap {
            set up [[$stage findITerm A] getNet]
            dict set nets [$up getName] $up
          }
        }
        set state $best_state
      }
      foreach object $kept {
        $object setDoNotTouch 1
      }
    }
    if {!$tried_any} break
  }

  # Each tap as the round leaves it
  set state [port_state $registers]
  dict for {name group} $groups {
    set spans {}
    foreach corner $corners {
      set offsets [lmap register $group {expr {[dict get $state times $register $corner] - [dict get $state means $corner]}}]
      lappend spans [format "%s %+.1f to %+.1f" $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    puts $report [format "after: %s: %s" $name [join $spans ", "]]
  }
  puts $report [format "after: farthest port register %.1f ps from the mean, squared excess %.0f" [dict get $state far] [dict get $state sum]]
  close $report
  puts [exec cat $out/eco/taps.txt]
  return [dict values $nets]
}

# Move the port registers outside the window to a leaf near the mean. Returns the nets changed.
proc rehang_port_registers {} {
  global out corners eco_port_window eco_leaf_window eco_rehang_reach eco_leaf_room block
  set times [register_arrivals]
  set means [mean_arrivals]
  set report [open $out/eco/rehang.txt w]

  # Offsets of every register from the mean, and the leaves with their registers
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]] || [[$driver getInst] isDoNotTouch]} continue
    # Leaves only: nets whose loads are all registers' clock pins or the tree's dummy loads
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] isBlock]} {
        set leaf 0
      } elseif {[dict exists $times $name]} {
        lappend sinks $name
      } elseif {![string match clkload* [$inst getName]]} {
        set leaf 0
      }
    }
    if {$leaf && [llength $sinks]} {
      dict set leaves [$net getName] [list $net $driver $sinks]
    }
  }

  set moved {}
  set nets {}
  set taken {}
  foreach name [port_registers $times] {
    set far 0
    foreach corner $corners {
      if {abs([dict get $times $name $corner] - [dict get $means $corner]) > $eco_port_window} {
        set far 1
      }
    }
    if {!$far} continue
    set inst [$block findInst [file dirname $name]]
    set clock_pin [$inst findITerm CLK]
    set from [$clock_pin getNet]
    set signature [clock_signature $from]
    lassign [location $clock_pin] x y
    set best ""
    set best_distance 1e9
    dict for {leaf entry} $leaves {
      lassign $entry net driver sinks
      if {$net eq $from} continue
      if {[dict exists $taken $leaf] && [dict get $taken $leaf] >= $eco_leaf_room} continue
      lassign [location $driver] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance > $eco_rehang_reach || $distance >= $best_distance} continue
      set fits 1
      foreach corner $corners {
        set sum 0.0
        foreach sink $sinks {
          set sum [expr {$sum + [dict get $times $sink $corner]}]
        }
        if {abs($sum / [llength $sinks] - [dict get $means $corner]) > $eco_leaf_window} {
          set fits 0
          break
        }
      }
      if {!$fits || [clock_signature $net] ne $signature} continue
      set best $leaf
      set best_distance $distance
    }
    set offsets [join [lmap corner $corners {format "%s %+.1f" $corner [expr {[dict get $times $name $corner] - [dict get $means $corner]}]}] ", "]
    if {$best eq ""} {
      puts $report [format "%s on %s (%s): no leaf of its branch with room within %.0f um" $name [$from getName] $offsets $eco_rehang_reach]
      continue
    }
    lassign [dict get $leaves $best] net driver sinks
    set leaf_offsets [join [lmap corner $corners {
      set sum 0.0
      foreach sink $sinks { set sum [expr {$sum + [dict get $times $sink $corner]}] }
      format "%s %+.1f" $corner [expr {$sum / [llength $sinks] - [dict get $means $corner]}]
    }] ", "]
    $clock_pin disconnect
    $clock_pin connect $net
    dict incr taken $best
    dict set nets [$from getName] $from
    dict set nets [$net getName] $net
    lappend moved $name
    puts $report [format "%s: %s (%s) to %s (%s), %.1f um" $name [$from getName] $offsets $best $leaf_offsets $best_distance]
  }

  # A leaf left without loads goes, with its buffer
  dict for {name net} $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set driver [[$net getFirstOutput] getInst]
      puts $report "removed [$driver getName] and its net $name, left without loads"
      set input [[$driver findITerm A] getNet]
      set ::patch_placed [lsearch -all -inline -not -exact $::patch_placed $driver]
      $driver setDoNotTouch 0
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      dict unset nets $name
      # Route the net that fed the buffer again, since its wire still reaches the empty site
      if {$input ne "NULL"} {
        dict set nets [$input getName] $input
      }
    }
  }
  close $report
  puts "Moved [llength $moved] port registers to other leaves ($out/eco/rehang.txt)"
  puts [exec cat $out/eco/rehang.txt]
  return [dict values $nets]
}

# Print the worst slacks of each corner, list the misses, and count them
proc report_corners {label} {
  global corners out
  set misses 0
  foreach corner $corners {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    puts [format "%s %s: worst setup %.1f ps, worst hold %.1f ps" $label $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      incr misses
    }
    report_checks -path_delay min -corner $corner -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1 > $out/eco/$label.$corner.hold_misses.txt
    report_checks -path_delay max -corner $corner -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1 > $out/eco/$label.$corner.setup_misses.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 -digits 1 > $out/eco/$label.$corner.hold.txt
    report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 -digits 1 > $out/eco/$label.$corner.setup.txt
    report_checks -path_delay min -corner $corner -to [tile_inputs] -group_path_count 5 -endpoint_path_count 1 -digits 1 > $out/eco/$label.$corner.tile_inputs.txt
  }
  report_check_types -max_slew -max_capacitance -violators > $out/eco/$label.electrical.txt
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "$label: $slews slew and $caps capacitance violations"
  return [expr {$misses + $slews + $caps}]
}

# One round, as in the repair stage (flow/repair.tcl), with the taps retimed and port registers moved first
proc eco_round {round} {
  global hold_margin hold_repair_args
  set label eco.$round

  timed "$label open" {
    patch_begin
  }

  set rehung {}
  timed "$label retime taps" {
    set retimed [retime_taps $round]
  }
  timed "$label move port registers" {
    set rehung [concat $retimed [rehang_port_registers]]
  }

  # A moved register's new clock wire stays unextracted until the patch is routed: its arrival reads
  # a few ps early, which makes hold repair on its outputs the more careful
  timed "$label repair_design" {
    repair_design -slew_margin 10 -cap_margin 10
  }
  timed "$label repair_timing setup" {
    repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  }
  timed "$label repair_timing hold" {
    repair_hold -hold_margin $hold_margin {*}[expr {[info exists hold_repair_args] ? $hold_repair_args : {}}]
  }

  # Preview a round with ECO_DRY=1: its timing as estimated, then stop without writing
  if {[info exists ::env(ECO_DRY)]} {
    report_corners dry$round
    report_port_spread dry$round
    error "ECO_DRY is set: stopped before placement and routing"
  }

  set changed [patch_changed]
  puts "ECO round $round: changed cells [llength $changed], clock nets changed [llength $rehung]"
  timed "$label legalise" {
    patch_legalise $changed
  }

  # The moved registers keep their place, but their clock pins are on other nets
  set moved {}
  foreach net $rehung {
    dict set moved [$net getName] $net
  }
  timed "$label route" {
    lassign [patch_route $label $changed $moved] touched shifted extras
  }
  puts "ECO round $round: nets destroyed $touched touched, $shifted across gcell lines, $extras after DRT-1231"
}

load_parasitics $spef
if {$eco_round == 1} {
  report_corners before
  set spread [report_port_spread before]
  puts [format "before: port registers at most %.1f ps from the mean" $spread]
}

eco_round $eco_round
timed "eco.$eco_round write and extract" {
  write_db $out/eco/round$eco_round.odb.tmp
  file rename -force $out/eco/round$eco_round.odb.tmp $out/eco/round$eco_round.odb
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out/eco/round$eco_round.spef
}
timed "eco.$eco_round load and report" {
  load_parasitics $out/eco/round$eco_round.spef
  set misses [report_corners after$eco_round]
  set spread [report_port_spread after$eco_round]
  # A spread beyond the acceptance counts as a miss, so that the next round retimes the taps again
  if {$spread > $eco_port_accept} {
    incr misses
  }
}
puts [format "after%d: port registers at most %.1f ps from the mean" $eco_round $spread]
puts "ECO round $eco_round: $misses corners or limits still missed"
set handle [open $out/eco/round$eco_round.misses w]
puts $handle $misses
close $handle
report_stage eco$eco_round
