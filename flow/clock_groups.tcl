# Tile clock groups

set block [ord::get_db_block]
set clock_net [[$block findBTerm line_clk] getNet]

# Sort the clock's loads into gates and units
set gated_nets {}
set units {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
    continue
  }
  dict lappend units [join [lrange [split [$inst getName] /] 0 end-1] /] $iterm
}

# Merge a lane's small units into one group
set groups {}
dict for {unit iterms} $units {
  if {[llength $iterms] < $clock_group_minimum && [regexp {^(g_lane\\\[\d+\\\]\.u_lane)} $unit -> lane]} {
    dict lappend groups $lane {*}$iterms
  } else {
    dict lappend groups $unit {*}$iterms
  }
}

# Give each group a root at its centre
set group_nets {}
set index 0
dict for {unit iterms} $groups {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $iterms]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clk_group_root$index]
  $root setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_group$index]
  $net setSigType CLOCK
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend group_nets $net
  puts "Clock groups: clk_group_root$index drives $count registers of [expr {$unit eq "" ? "the tile's own level" : $unit}]"
  incr index
}

# Build the upper tree and every branch in one call
set cts_clock_nets [lmap net [concat [list $clock_net] $gated_nets $group_nets] {$net getName}]
puts "Clock groups: [llength $gated_nets] clock gates and $index groups on one upper tree"

# Registers' clock pins below a branch's sink, through the branch's buffers
proc branch_registers {sink} {
  set found {}
  set queue [list [[$sink getInst] getFirstOutput]]
  while {[llength $queue]} {
    set output [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend queue [[$iterm getInst] getFirstOutput]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Clock arrival at a pin at the slow corner, midway between early and late, in ps
proc slow_arrival {iterm} {
  global corner_slow
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times line_clk $corner_slow] * 1e12}]
}

# Mean arrival of a branch's registers
proc branch_mean {sink} {
  set registers [branch_registers $sink]
  set total 0.0
  foreach iterm $registers {
    set total [expr {$total + [slow_arrival $iterm]}]
  }
  return [expr {$total / [llength $registers]}]
}

# After the tree: bring each branch's registers within the tolerance of the mean. A late branch's
# sink moves one buffer up the upper tree, an early one gets a delay buffer ahead of it.
proc balance_clock_branches {} {
  global clock_branch_tolerance clock_branch_rounds clock_delay_buffer corner_slow out
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_delay_buffer]
  set report [open $out/reports/cts.branches.txt w]
  set delays 0
  set moves 0
  for {set round 1} {$round <= $clock_branch_rounds} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival line_clk $corner_slow]

    # Find the branches: the clock gates and the groups' roots
    set sinks {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend sinks [$inst findITerm CLK]
      } elseif {[string match clk_group_root* $name]} {
        lappend sinks [$inst findITerm A]
      }
    }

    set early {}
    set late {}
    foreach sink $sinks {
      set offset [expr {[branch_mean $sink] - $mean}]
      if {$offset < -$clock_branch_tolerance} {
        lappend early $sink
      } elseif {$offset > $clock_branch_tolerance} {
        lappend late [list $sink $offset]
      }
    }
    puts $report [format "round %d: mean %.1f ps at %s, %d branches early, %d late" $round $mean $corner_slow [llength $early] [llength $late]]
    puts [format "Clock branches: round %d, mean %.1f ps, %d early, %d late" $round $mean [llength $early] [llength $late]]
    if {![llength $early] && ![llength $late]} break

    # Delay each early branch by one buffer at its sink
    foreach sink $early {
      set net [$sink getNet]
      lassign [$sink getAvgXY] ok x y
      set kind [expr {[string match ICG* [[[$sink getInst] getMaster] getName]] ? "gate" : "tree"}]
      set buffer [odb::dbInst_create $block $master clk_${kind}_delay$delays]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block clk_${kind}_delay${delays}_out]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $sink disconnect
      $sink connect $delayed
      puts $report "  delay [[$sink getInst] getName]"
      incr delays
    }

    # Move each late branch's sink to the net ahead of its driver, when that driver is a tree buffer.
    # Take at most two sinks onto one net a round, since each move loads that net's whole subtree.
    set taken {}
    foreach entry [lsort -real -decreasing -index 1 $late] {
      lassign $entry sink offset
      set driver [[$sink getNet] getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} continue
      set parent [$driver getInst]
      if {![string match BUF* [[$parent getMaster] getName]] || [string match clk_group_root* [$parent getName]]} continue
      set upper [[$parent findITerm A] getNet]
      if {$upper eq "NULL"} continue
      if {[dict exists $taken [$upper getName]] && [dict get $taken [$upper getName]] >= 2} continue
      dict incr taken [$upper getName]
      set lower [$sink getNet]
      $sink disconnect
      $sink connect $upper
      puts $report [format "  move %s from %s to %s (%+.1f ps)" [[$sink getInst] getName] [$parent getName] [$upper getName] $offset]
      incr moves

      # Remove a tree buffer left without loads
      if {[llength [$lower getITerms]] == 1} {
        puts $report "  remove [$parent getName]"
        odb::dbInst_destroy $parent
        odb::dbNet_destroy $lower
      }
    }
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival line_clk $corner_slow]
  puts $report [format "after: mean %.1f ps, %d delay buffers, %d sinks moved" $mean $delays $moves]
  puts [format "Clock branches: mean %.1f ps, %d delay buffers, %d sinks moved" $mean $delays $moves]
  close $report
}

# After the tree: hang each register that the builder left on a net of tree buffers on the output of
# the nearest of those buffers. On release 1.3's first routed tile one such register, on a net to
# fourteen leaf buffers, read 113 ps of clock slew at TT against the limit of 60.
proc hang_registers_on_leaves {} {
  global out
  set block [ord::get_db_block]
  set report [open $out/reports/cts.branches.txt a]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers {}
    set registers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set cell [[[$term getInst] getMaster] getName]
      if {[string match BUF* $cell]} {
        lappend buffers [$term getInst]
      } elseif {[string match SDF* $cell] || [string match DFF* $cell]} {
        lappend registers $term
      }
    }
    if {![llength $buffers] || ![llength $registers]} continue
    foreach term $registers {
      lassign [$term getAvgXY] ok x y
      set nearest ""
      set best 1e30
      foreach buffer $buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $buffer
        }
      }
      set leaf [[$nearest findITerm Y] getNet]
      $term disconnect
      $term connect $leaf
      puts $report [format "  hang %s from %s on %s" [[$term getInst] getName] [$net getName] [$leaf getName]]
      incr moved
    }
  }
  close $report
  puts "Clock branches: $moved registers moved from nets of tree buffers to leaf nets"
}
