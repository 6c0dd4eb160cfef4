# ----------------------------------------------------------------------------
# gated_registers.tcl : registers behind clock gates, timed or not
# ----------------------------------------------------------------------------

# Kit clock gate view for the shift modes
# The kit's clock gates pass no rising edge with their test pin held at 1, so
# a shift-mode session reads the copy of the sequential library that
# flow/scripts/clock_gate_view.py writes into FOLDER. Returns the copy, or an
# empty string when it is missing or was not written by that script.
proc clock_gate_library {folder kit_library} {
  set name [file tail $kit_library]
  if {[file extension $name] eq ".gz"} {
    set name [file rootname $name]
  }
  set library [file join $folder $name]
  if {![file isfile $library]} {
    return ""
  }
  set channel [open $library r]
  set heading [gets $channel]
  close $channel
  if {![string match "*written by flow/scripts/clock_gate_view.py*" $heading]} {
    return ""
  }
  return $library
}

# The number of clock gates, of the registers that their outputs reach
# through the clock tree, and of those with a timed setup and a timed hold
# check at a data pin, then the first register that lacks either.
proc gated_register_counts {} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates] == 0} {
    return [list 0 0 0 0 ""]
  }
  set outputs [get_pins -of_objects $gates -filter "direction == output"]

  set data_pins {}
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }

  set registers {}
  foreach pin [get_fanout -from $outputs -flat -endpoints_only -trace_arcs all] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    dict set registers $instance 1
  }

  set count 0
  set setup 0
  set hold 0
  set untimed ""
  foreach instance [dict keys $registers] {
    set checked 0
    set timed {max 0 min 0}
    foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
      if {![dict exists $data_pins [get_full_name $pin]]} {
        continue
      }
      set checked 1
      foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          dict set timed $side 1
        }
      }
    }
    if {!$checked} {
      continue
    }
    incr count
    incr setup [dict get $timed max]
    incr hold [dict get $timed min]
    if {!([dict get $timed max] && [dict get $timed min]) && $untimed eq ""} {
      set untimed $instance
    }
  }
  return [list [llength $gates] $count $setup $hold $untimed]
}
