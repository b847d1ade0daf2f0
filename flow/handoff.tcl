# Hand-off netlists, parasitics and constraints

set corners {SS TT FF}
source flow/open.tcl

# A copy of a level's results can stand in for build/<level>, its hand-off then going to its own handoff/
if {[info exists ::env(LEVEL_DIR)]} {
  set out $::env(LEVEL_DIR)
}
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "6_final"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set handoff $out/handoff
file mkdir $handoff
read_db $out/$source.odb
source $kit_dir/setRC.tcl

# OpenSTA can't clear one mode's constraints for the next, so each mode has a session of its own.
# The functional session writes the netlists and parasitics, and every session reads the parasitics back.
if {$mode eq "func"} {
  # Write the netlist with supplies and physical cells
  write_verilog -include_pwr_gnd $handoff/${design}_physical.v.tmp
  file rename -force $handoff/${design}_physical.v.tmp $handoff/${design}_physical.v

  # Write the logic netlist without the cells that have no signal pin (fill, decap, taps)
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    set signals 0
    foreach term [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical $master
    }
  }
  puts "Physical cells left out of the logic netlist: $physical"
  write_verilog -remove_cells $physical $handoff/$design.v.tmp
  file rename -force $handoff/$design.v.tmp $handoff/$design.v

  # The kit has one set of extraction rules, so the SS, TT and FF files hold one extraction
  # written under each corner's name
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  foreach corner $corners {
    write_spef $handoff/${design}_$corner.spef.tmp
    file rename -force $handoff/${design}_$corner.spef.tmp $handoff/${design}_$corner.spef
  }
}

# Load the parasitics into every corner, because the timer does not read them from the database
foreach corner $corners {
  read_spef -corner $corner $handoff/${design}_$corner.spef
}

# Resolve the mode's constraints on the built tree. The flow's own fanout limit stays out, since
# it binds only the flow's sessions.
set ::clock_tree_built 1
unset -nocomplain ::flow_max_fanout
set constraints constraints/$design.$mode.sdc
read_sdc $constraints
write_sdc -no_timestamp $handoff/$design.$mode.resolved.tmp

# Exceptions of a constraint file and of the files it sources, each with the comment above it
proc exception_reasons {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set found {}
  set comment {}
  set previous blank
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      set comment {}
      set previous blank
      continue
    }
    if {[string index $line 0] eq "#"} {
      if {$previous ne "comment"} {
        set comment {}
      }
      lappend comment [string trim [string range $line 1 end]]
      set previous comment
      continue
    }
    set previous command
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
      lappend found {*}[exception_reasons [file join [file dirname $path] $name]]
    } elseif {[lindex [split $line] 0] in {set_case_analysis set_false_path set_multicycle_path set_max_delay
        set_min_delay set_disable_timing set_clock_groups set_clock_sense}} {
      lappend found [list $path:$number $line $comment]
    }
  }
  return $found
}

# Head the file with every exception's source line and reason
set file [open $handoff/$design.$mode.resolved.tmp]
set resolved [read $file]
close $file
set corner_names "[join [lrange $corners 0 end-1] {, }] and [lindex $corners end]"
set file [open $handoff/$design.$mode.sdc.tmp w]
puts $file "# $design constraints, mode $mode, resolved on $out/$source.odb"
puts $file "#"
puts $file "# Port delays count from the clock arrival at their -reference_pin, the register nearest the"
puts $file "# mean arrival of the port registers at $corner_names, with the extracted parasitics."
puts $file "#"
puts $file "# Exceptions, where they are written and why:"
foreach exception [exception_reasons $constraints] {
  lassign $exception place command reason
  puts $file "#"
  puts $file "#   $place"
  puts $file "#   $command"
  foreach line $reason {
    puts $file "#     $line"
  }
}
puts $file ""

# State the units, which write_sdc leaves out
puts $file "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
puts -nonewline $file $resolved
close $file
file rename -force $handoff/$design.$mode.sdc.tmp $handoff/$design.$mode.sdc
file delete $handoff/$design.$mode.resolved.tmp
