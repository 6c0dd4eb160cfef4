# ----------------------------------------------------------------------------
# branch_balance.tcl : register branch against the partitions' registers
# ----------------------------------------------------------------------------
# Sourced by post_cts.tcl, which sets the branch delay with placement
# estimates, and by post_global_route.tcl, which sets it again with the
# global route's clock wires. A partition's registers lie a clock tree path
# (min and max in its slow view) behind its clk pin; the top's registers on
# the register branch are brought to the mean of that window.

# The min and max clock tree path of a partition view, in ps
proc view_tree_path {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set paths {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      utl::error FLW 733 "branch_balance.tcl: $file has no ${kind}_clock_tree_path"
    }
    lappend paths $value
  }
  return $paths
}

# Mean clock arrival at the partitions' clk pins, in seconds
proc partition_pin_arrival {partitions corner} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach entry $partitions {
    set vertex [lindex [[get_pins [lindex $entry 0]/clk] vertices] 0]
    set total [expr {$total + [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]}]
  }
  return [expr {$total / [llength $partitions]}]
}

# Register branch mean less the partitions' register mean, in seconds, with
# parasitics from the placement or the global route
proc branch_gap {partitions tree_path pins corner parasitics} {
  estimate_parasitics $parasitics
  set target [expr {[partition_pin_arrival $partitions $corner] + $tree_path}]
  set mean   [mean_arrival [dict get [::clock_arrival::latencies] core_clk] $pins $corner]
  return [expr {$mean - $target}]
}

# The partitions' clock pins as {instance y}, from south to north
proc partition_clock_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pce_part"} {
      continue
    }
    lassign [box_centre [[$inst findITerm clk] getBBox]] pin_x pin_y
    lappend pins [list [$inst getName] $pin_y]
  }
  if {[llength $pins] != 4} {
    utl::error FLW 731 "branch_balance.tcl: [llength $pins] partition clock pins, not 4"
  }
  return [lsort -integer -index 1 $pins]
}
