# ----------------------------------------------------------------------------
# flat_timing.tcl : one mode and corner of flat timing in sta
# ----------------------------------------------------------------------------
# Run by sta from the project root, one session per FLAT_MODE and
# FLAT_CORNER (scripts/flat_timing.sh starts them). Only one corner is
# loaded, because with several the SDC's mean clock arrival mixes their
# latencies. FLAT_DESIGN is linked from FLAT_NETLISTS with FLAT_SPEF, and
# each instance in FLAT_BLOCKS takes FLAT_BLOCK_SPEF. The result line goes
# to FLAT_RESULT.

set design $::env(FLAT_DESIGN)
set corner $::env(FLAT_CORNER)

# The clock tree check brings its own finish
if {[info procs finish] eq ""} {
  file delete -force $::env(FLAT_RESULT)
  proc finish {line} {
    set channel [open $::env(FLAT_RESULT) w]
    puts $channel $line
    close $channel
    puts "flat_timing: $line"
  }
}

# ============================================================================
# Liberty of the corner
# ============================================================================
# The cell libraries come first, so that their ps and fF are the session's
# units. The memories have a typical view only, which every corner reads.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tags {slow SS fast FF typical TT}
if {![dict exists $corner_tags $corner]} {
  finish "$::env(FLAT_MODE) $corner FAIL unknown corner"
  exit 1
}
set tag [dict get $corner_tags $corner]

# The shift modes read the sequential libraries with clock gates that pass
# the clock, written by flat_timing.sh into FLAT_CLOCK_GATES.
source [file join [file dirname [info script]] .. flow scripts gated_registers.tcl]
set shift_mode [string match shift_* $::env(FLAT_MODE)]
set libraries {}
foreach threshold {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $kit/asap7sc7p5t_${group}_${threshold}_${tag}_nldm_*.lib*]
    if {[llength $found] != 1} {
      finish "$::env(FLAT_MODE) $corner FAIL expected one $group $threshold $tag library, found [llength $found]"
      exit 1
    }
    set library [lindex $found 0]
    if {$shift_mode && $group eq "SEQ"} {
      set folder [expr {[info exists ::env(FLAT_CLOCK_GATES)] ? $::env(FLAT_CLOCK_GATES) : ""}]
      set library [clock_gate_library $folder $library]
      if {$library eq ""} {
        finish "$::env(FLAT_MODE) $corner FAIL no clock gate view of [file tail [lindex $found 0]] in '$folder'"
        exit 1
      }
    }
    lappend libraries $library
  }
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  lappend libraries $kit/$memory.lib
}
foreach library $libraries {
  read_liberty $library
}

# ============================================================================
# Netlists and parasitics
# ============================================================================
set inputs {}
foreach netlist $::env(FLAT_NETLISTS) {
  lappend inputs $netlist "routed netlist"
}
lappend inputs $::env(FLAT_SPEF) parasitics $::env(FLAT_SDC) constraints
if {[info exists ::env(FLAT_BLOCKS)]} {
  lappend inputs $::env(FLAT_BLOCK_SPEF) parasitics
}
foreach {input kind} $inputs {
  if {![file exists $input]} {
    finish "$::env(FLAT_MODE) $corner FAIL no $kind $input"
    exit 1
  }
}

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $design]} {
  finish "$::env(FLAT_MODE) $corner FAIL $design does not link"
  exit 1
}

read_spef $::env(FLAT_SPEF)
if {[info exists ::env(FLAT_BLOCKS)]} {
  foreach block $::env(FLAT_BLOCKS) {
    read_spef -path $block $::env(FLAT_BLOCK_SPEF)
  }
}

# ============================================================================
# Constraints
# ============================================================================
# The clock is marked as built before the SDC is read, so that its port
# budgets count from the propagated mean arrival.
set ::SIGNOFF_MODE     $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's SDC derates only its own typical-only memories. The partition's
# SRAMs take the partition's derate, which modes.tcl applies again here with
# the same mode.
if {[info exists ::env(FLAT_BLOCKS)]} {
  set typical_only_macros {fakeram_256x64}
  source constraints/modes.tcl
}

# ============================================================================
# Parasitics coverage
# ============================================================================
# A net without parasitics would time as an ideal wire. Drivers whose net
# has no load (clock tree dummy loads, unused SRAM read bits) are the only
# ones allowed to go without.
proc has_load {pin} {
  if {![$pin is_top_level_port] && [$pin net] eq "NULL"} {
    return 0
  }
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

with_output_to_variable coverage { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial     -1
set first       ""
foreach line [split $coverage "\n"] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    # A top-level port is the top instance's pin, which get_pins leaves out
    if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
      set pin [sta::find_pin $name]
    }
    if {[llength $pin] != 1 || $pin eq "NULL" || [has_load $pin]} {
      incr unannotated
      if {$first eq ""} {
        set first $name
      }
      if {$unannotated <= 20} {
        puts "flat_timing: no parasitics at $name"
      }
    }
  }
}
puts "flat_timing: $unannotated loaded drivers unannotated, $partial partially"
if {$partial != 0 || $unannotated != 0} {
  finish "$::env(FLAT_MODE) $corner FAIL parasitics missing on $unannotated loaded drivers (first $first) and $partial partially"
  exit 1
}

# The clock tree check reads its design through this script and stops here
if {[info exists ::flat_load_only]} {
  return
}

# ============================================================================
# Slack
# ============================================================================
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout}

# A design without timed paths reports an infinite slack
set figures {}
foreach {side check} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {$worst > 1e6} {
    finish "$::env(FLAT_MODE) $corner FAIL no $check paths timed"
    exit 1
  }
  lappend figures $worst [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}

# ============================================================================
# Registers behind clock gates
# ============================================================================
# Every register that a clock gate drives must have its setup and hold timed
lassign [gated_register_counts] gates registers setup hold untimed
puts "flat_timing: $registers registers behind $gates clock gates, $setup timed for setup, $hold for hold"
if {$gates > 0 && ($registers == 0 || $setup < $registers || $hold < $registers)} {
  finish [format "%s %s FAIL %d of %d registers behind clock gates timed for setup, %d for hold%s" \
    $::env(FLAT_MODE) $corner $setup $registers $hold [expr {$untimed eq "" ? "" : ", first untimed $untimed"}]]
  exit 1
}

# ============================================================================
# Scan enable
# ============================================================================
# The shift modes time scan_en as a data input, so every scan flop's SE pin
# must have its setup and hold timed there. The functional modes hold it low.
set enable_pins {}
foreach flop [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] {
  lappend enable_pins {*}[get_pins -quiet -of_objects $flop -filter "lib_pin_name == SE"]
}
set enables_timed 0
set enable_untimed ""
foreach pin $enable_pins {
  set timed 1
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) >= 1e6} {
      set timed 0
    }
  }
  if {$timed} {
    incr enables_timed
  } elseif {$enable_untimed eq ""} {
    set enable_untimed [get_full_name $pin]
  }
}
foreach side {max min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side]
  if {[llength $paths] > 0} {
    puts [format "flat_timing: worst %s slack from scan_en %.1f ps" $side [get_property [lindex $paths 0] slack]]
  }
}
puts "flat_timing: [llength $enable_pins] scan enable pins, $enables_timed timed for setup and hold"
if {$shift_mode && ([llength $enable_pins] == 0 || $enables_timed < [llength $enable_pins])} {
  finish [format "%s %s FAIL %d of %d scan enable pins timed for setup and hold%s" \
    $::env(FLAT_MODE) $corner $enables_timed [llength $enable_pins] \
    [expr {$enable_untimed eq "" ? "" : ", first untimed $enable_untimed"}]]
  exit 1
}

# ============================================================================
# Clock transition
# ============================================================================
# Every pin of the clock network, from the clock ports through the tree
# buffers and clock gates to the register and SRAM clock pins, is held to
# the SDC's clock path limit. The timer's own slew report holds these pins
# to the data limit only.
set written_sdc [file rootname $::env(FLAT_RESULT)].sdc
write_sdc -no_timestamp $written_sdc
set channel [open $written_sdc r]
set clock_limits [lmap {line limit} [regexp -all -inline -line {^set_max_transition\s+-clock_path\s+([0-9.]+)} \
  [read $channel]] {set limit}]
close $channel
if {![llength $clock_limits]} {
  finish "$::env(FLAT_MODE) $corner FAIL the SDC sets no clock path transition limit"
  exit 1
}
set clock_limit [tcl::mathfunc::min {*}$clock_limits]

proc clock_network_pins {} {
  set found [dict create]
  set queue {}
  foreach clock [all_clocks] {
    lappend queue {*}[get_property $clock sources]
  }
  while {[llength $queue]} {
    set pin [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set name [get_full_name $pin]
    if {[dict exists $found $name]} {
      continue
    }
    dict set found $name $pin
    if {[$pin is_driver]} {
      set loads [$pin connected_pin_iterator]
      while {[$loads has_next]} {
        set other [$loads next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
          lappend queue $other
        }
      }
      $loads finish
    } elseif {[$pin is_leaf] && ![get_property $pin is_register_clock]} {
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend queue $output
        }
      }
    }
  }
  return [dict values $found]
}

set clock_pins [clock_network_pins]
set clock_over 0
set clock_worst 0.0
set clock_worst_pin ""
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_limit} {
    incr clock_over
  }
  if {$slew > $clock_worst} {
    set clock_worst $slew
    set clock_worst_pin [get_full_name $pin]
  }
}
puts [format "flat_timing: %d clock network pins, %d over %.1f ps, worst %.1f ps at %s" \
  [llength $clock_pins] $clock_over $clock_limit $clock_worst $clock_worst_pin]
if {[llength $clock_pins] < 2} {
  finish "$::env(FLAT_MODE) $corner FAIL no clock network found"
  exit 1
}

finish [format "%s %s setup %.1f %.1f hold %.1f %.1f gated %d %d enable %d clock %.1f %.1f %d %d %s" \
  $::env(FLAT_MODE) $corner {*}$figures $gates $registers $enables_timed \
  $clock_limit $clock_worst $clock_over [llength $clock_pins] $clock_worst_pin]
