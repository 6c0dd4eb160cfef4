# ----------------------------------------------------------------------------
# clock_tree.tcl : clock arrival, skew and port register spread
# ----------------------------------------------------------------------------
# Run by sta from the project root. The design, its parasitics and its SDC
# are read by scripts/flat_timing.tcl from the same FLAT_* variables, by
# default in func_aged at the slow corner. Arrivals are the late ones of the
# rising edge at each clock pin, with the SDC's derates and the clock
# propagated. The port registers must lie within CLOCK_TREE_SPREAD ps of the
# mean over all the level's registers, from which the port budgets count.

set clock  core_clk
set spread 30.0
if {[info exists ::env(CLOCK_TREE_SPREAD)]} {
  set spread $::env(CLOCK_TREE_SPREAD)
}
set skip_ports {scan_* test_mode}
set figure_file $::env(CLOCK_TREE_FIGURE)
file delete -force $figure_file

proc report {line} {
  puts $line
  set figure [open $::figure_file w]
  puts $figure $line
  close $figure
}

# Failures while the design is read
proc finish {line} {
  regsub {^(\S+ \S+) FAIL } $line {\1: FAIL } line
  report "clock_tree $::env(FLAT_DESIGN) $line"
}

# ============================================================================
# Design
# ============================================================================
foreach {name value} {FLAT_MODE func_aged FLAT_CORNER slow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set blocks {}
if {[info exists ::env(FLAT_BLOCKS)]} {
  set blocks $::env(FLAT_BLOCKS)
}
set level "$design $::env(FLAT_MODE) $::env(FLAT_CORNER)"

# ============================================================================
# Arrivals
# ============================================================================
# The slack search fills in the arrivals that the path iterators read
report_worst_slack -max
report_clock_latency -clocks $clock

proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set worst ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "* $::clock ^ *" [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$worst eq "" || $time > $worst} {
      set worst $time
    }
  }
  $paths finish
  return $worst
}

# Block that holds a pin, or "" for the level's own
proc owner {name} {
  foreach block $::blocks {
    if {[string match "$block/*" $name]} {
      return $block
    }
  }
  return ""
}

proc stats {times} {
  set count [llength $times]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list $count [tcl::mathfunc::min {*}$times] [expr {$sum / $count}] [tcl::mathfunc::max {*}$times]]
}

# all_registers counts the memories' clock pins too (clk, or rclk and wclk
# on the register file), so they are taken apart by cell
set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"]
set memory_names {}
foreach inst $memories {
  dict set memory_names [get_full_name $inst] 0
}

set register_times {}
set sram_times {}
set unclocked {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked $name
    continue
  }
  set instance [get_full_name [$pin instance]]
  if {[dict exists $memory_names $instance]} {
    dict incr memory_names $instance
    dict set sram_times $name $time
  } else {
    dict set register_times $name $time
  }
}
dict for {instance pins} $memory_names {
  if {$pins == 0} {
    lappend unclocked "$instance (no clock pin)"
  }
}

if {[dict size $register_times] == 0 || [llength $unclocked] > 0} {
  report "clock_tree $level: FAIL [dict size $register_times] clocked registers,\
[llength $unclocked] clock pins without a $clock arrival (first [lindex $unclocked 0])"
  exit 1
}

# ============================================================================
# Port registers
# ============================================================================
# Registers on paths from the inputs or to the outputs, other than the clock
# and test ports
set clock_ports {}
foreach defined [all_clocks] {
  foreach source [get_property $defined sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc port_list {ports} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $::clock_ports} {
      continue
    }
    set test 0
    foreach pattern $::skip_ports {
      if {[string match $pattern $name]} {
        set test 1
      }
    }
    if {!$test} {
      lappend kept $port
    }
  }
  return $kept
}

set port_registers {}
foreach pin [get_fanout -from [port_list [all_inputs]] -flat -endpoints_only] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [port_list [all_outputs]] -flat -startpoints_only] {
  dict set port_registers [get_full_name [$pin instance]] 1
}

# ============================================================================
# Figures by group
# ============================================================================
set own {}
set port {}
set by_block {}
dict for {name time} $register_times {
  set instance [file dirname $name]
  set block [owner $name]
  if {$block eq ""} {
    lappend own $time
  } else {
    dict lappend by_block $block $time
  }
  if {[dict exists $port_registers $instance]} {
    lappend port $time
  }
}
set own_srams {}
dict for {name time} $sram_times {
  if {[owner $name] eq ""} {
    lappend own_srams $time
  }
}

lassign [stats [dict values $register_times]] count minimum mean maximum
puts [format "clock_tree: all registers %6d  min %7.1f  mean %7.1f  max %7.1f ps" $count $minimum $mean $maximum]
set groups [list own $own port $port]
if {[llength $own_srams] > 0} {
  lappend groups srams $own_srams
}
foreach block $blocks {
  if {[dict exists $by_block $block]} {
    lappend groups $block [dict get $by_block $block]
  }
}
set text {}
foreach {group times} $groups {
  if {[llength $times] == 0} {
    lappend text "$group none"
    continue
  }
  lassign [stats $times] group_count group_min group_mean group_max
  puts [format "clock_tree: %-13s %6d  min %7.1f  mean %7.1f  max %7.1f ps" $group $group_count $group_min $group_mean $group_max]
  lappend text [format "%s %d %.1f/%.1f/%.1f" $group $group_count $group_min $group_mean $group_max]
}

if {[llength $port] == 0} {
  report "clock_tree $level: FAIL no port registers found"
  exit 1
}
lassign [stats $port] port_count port_min port_mean port_max
set early [expr {$port_min - $mean}]
set late  [expr {$port_max - $mean}]
set worst [expr {max(-$early, $late)}]
set verdict [expr {$worst <= $spread ? "PASS" : "FAIL"}]
report [format "clock_tree %s: %s port registers %+.1f to %+.1f ps about the register mean %.1f ps, limit %s ps;\
skew %.1f ps over %d registers (%.1f to %.1f); count min/mean/max ps: %s" \
  $level $verdict $early $late $mean $spread [expr {$maximum - $minimum}] $count $minimum $maximum [join $text ", "]]
if {$verdict ne "PASS"} {
  exit 1
}
