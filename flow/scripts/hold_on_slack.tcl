# ----------------------------------------------------------------------------
# hold_on_slack.tcl : hold delay where the path has setup slack
# ----------------------------------------------------------------------------
# repair_timing puts hold delay in front of the endpoint. Where the last gates
# before a register also carry a setup-critical path, as at the stream's port
# registers, which mtx_ready's 420 ps budget reaches through the same gates,
# it finds no move there and goes on adding buffers elsewhere (run
# signoff_s4). This proc puts the delay on the pin of the missing path that
# has the most setup slack, so that the other path keeps its margin. It only
# takes the endpoints that repair_timing cannot mend: those whose own input
# lacks the setup slack for the delay.

# BUFx2 steps at the fast corner, with the setup cost at the slow corner
# taken as this many times the delay added
set ::hold_slack_step_ps  10.0
set ::hold_slack_setup_cost 2.5

proc repair_hold_on_slack {corner margin_ps} {
  # Worst path of each endpoint that misses hold, by pin name, so that the
  # slack queries below may update the timing
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $margin_ps] {
    set slack_ps [expr {[$path_end slack] * 1e12}]
    lappend misses [list $slack_ps [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
  }

  # Pin of most setup slack on each path whose endpoint lacks it
  set plan    {}
  set skipped 0
  foreach miss $misses {
    lassign $miss slack_ps pins
    set need_ps [expr {$margin_ps - $slack_ps}]
    set cost_ps [expr {$::hold_slack_setup_cost * $need_ps}]
    if {[get_property [get_pins [lindex $pins 0]] slack_max] >= $cost_ps} {
      continue
    }
    # The path's pins run back from the endpoint through the launching
    # register into its clock tree, which ends the search.
    set best ""
    set best_setup -1e30
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        break
      }
      if {[get_property $pin direction] ne "input"} {
        if {[llength [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]]} {
          break
        }
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup > $best_setup} {
        set best       $name
        set best_setup $setup
      }
    }
    if {$best eq "" || $best_setup < $cost_ps} {
      utl::warn FLW 1201 [format "hold_on_slack.tcl: %s misses hold by %.1f ps with no pin of %.1f ps setup slack" \
        [lindex $pins 0] [expr {-$slack_ps}] $cost_ps]
      incr skipped
      continue
    }
    set count [expr {int(ceil($need_ps / $::hold_slack_step_ps))}]
    if {![dict exists $plan $best] || [dict get $plan $best] < $count} {
      dict set plan $best $count
    }
  }

  # Buffer chains
  set inserted 0
  dict for {name count} $plan {
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name] \
        -buffer_name hold_slack -net_name hold_slack_net
      incr inserted
    }
  }
  utl::info FLW 1200 [format "hold_on_slack.tcl: %d pins take %d buffers, %d endpoints left to repair_timing's hold repair, %d without a pin" \
    [dict size $plan] $inserted [expr {[llength $misses] - [dict size $plan] - $skipped}] $skipped]
  return $inserted
}
