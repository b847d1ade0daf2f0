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
