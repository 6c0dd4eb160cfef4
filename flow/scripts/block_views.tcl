# ----------------------------------------------------------------------------
# block_views.tcl : abstract LEF and one corner's Liberty of a block
# ----------------------------------------------------------------------------
# Run by ORFS's 'run' target with CORNERS naming one corner only: with more
# loaded, every view takes the slow corner's clock-to-output. VIEW_SOURCE is
# the stage (4_cts or 6_final), VIEW_SDC the level's SDC, VIEW_FOLDER where
# the views go, VIEW_CLOCK ideal or propagated (the default), VIEW_NOTE
# the line that heads each of them, and VIEW_INPUT_DRIVERS set to 1 gives
# every input the SDC's driving cell while the model is written.

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 901 "block_views.tcl: CORNERS must name one corner, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set design $::env(DESIGN_NAME)

# ============================================================================
# Design and parasitics
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# The flow defines no typical corner, so its list is the kit's TT files.
if {$view_corner eq "typical" && ![info exists ::env(TYPICAL_LIB_FILES)]} {
  set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Constraints
# ============================================================================
# The SDC leaves out the input driving cell for views, because the model
# writer would count its delay into every arc.
set ::timing_view 1
set ::clock_tree_built 1

# write_timing_model ignores derates, so the SDC's design-wide ones are noted
# as they are set, for derate_view.py to apply to the view's checks.
set view_derates {}
rename ::sta::set_timing_derate_cmd ::sta::set_timing_derate_sdc
proc ::sta::set_timing_derate_cmd {type path_type rise_fall early_late derate} {
  dict set ::view_derates "$early_late $type" $derate
  ::sta::set_timing_derate_sdc $type $path_type $rise_fall $early_late $derate
}
read_sdc $::env(VIEW_SDC)
rename ::sta::set_timing_derate_cmd ""
rename ::sta::set_timing_derate_sdc ::sta::set_timing_derate_cmd
# The timer names early min and late max
foreach key {"min cell_delay" "min net_delay" "max cell_delay" "max net_delay"} {
  if {![dict exists $view_derates $key]} {
    utl::error FLW 903 "block_views.tcl: $::env(VIEW_SDC) sets no design-wide $key derate"
  }
}

# With VIEW_CLOCK=ideal a check holds only the internal data path, which
# derate_view.py needs beside the propagated view. A top that is placed with
# an ideal clock takes these views too, with the tree path zeroed, so that the
# partition's registers take the same ideal edge.
set view_clock propagated
if {[info exists ::env(VIEW_CLOCK)] && $::env(VIEW_CLOCK) eq "ideal"} {
  set view_clock ideal
  unset_propagated_clock [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}
if {![file exists $spef]} {
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]

# The registers' mean clock arrival behind the clock port, midway between
# early and late with the SDC's derates as the port budgets count it, goes
# into the heading. The view's clock tree path is underated and its window's
# middle is no mean (281.0 ps against 289.9 ps at SS in run signoff_s2), and
# the top balances its own branches to this figure.
set register_mean ""
if {$view_clock eq "propagated"} {
  set register_mean [format "registers' mean clock arrival %.1f ps; " [mean_clock_arrival core_clk]]
}

# ============================================================================
# Input drivers
# ============================================================================
# Every input takes the stand-alone SDC's driving cell while the model is
# written, so that its first cells see the edge flat timing gives them; from
# an ideal edge apb_clk's tree read 10.5 ps short at SS in run
# signoff_s3_eco2. Each port wire takes flat timing's delay less the driver's
# own into the pin's capacitance, as an assigned delay until the model is
# written, because a reader of the view adds that delay itself.
# VIEW_DRIVER_SDC names that SDC where VIEW_SDC is a copy without it.
set driver_sdc $::env(VIEW_SDC)
if {[info exists ::env(VIEW_DRIVER_SDC)]} {
  set driver_sdc $::env(VIEW_DRIVER_SDC)
}
set channel [open $driver_sdc r]
set sdc_text [read $channel]
close $channel
set drive [regexp -inline {set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)} $sdc_text]

# With VIEW_INPUT_DRIVERS unset (the partition's views, which the top is
# built on) only the clock ports take the driver, after the model.
set input_drivers [expr {[info exists ::env(VIEW_INPUT_DRIVERS)] && $::env(VIEW_INPUT_DRIVERS)}]
set reader_delays {}
if {[llength $drive] == 3 && $input_drivers} {
  set_driving_cell -lib_cell [lindex $drive 1] -pin [lindex $drive 2] [all_inputs]
  # OpenSTA puts an input's driver delay on its port wires
  set port_arcs {}
  foreach pin [sta::get_port_pins_error inputs [all_inputs]] {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        foreach arc [$edge timing_arcs] {
          lappend port_arcs [list [get_full_name $pin] $edge $arc]
        }
      }
    }
    $edges finish
  }

  # The reader's timer drives the pin's one capacitance, with no wire
  set view_scene [sta::find_scene $view_corner]
  set_delay_calculator lumped_cap
  sta::find_delays
  foreach entry $port_arcs {
    lassign $entry port edge arc
    dict set reader_delays $port [$arc to_edge_name] [$edge arc_delay $arc $view_scene max]
  }
  # OpenSTA's default, which set_delay_calculator cannot report
  set_delay_calculator dmp_ceff_elmore
  sta::find_delays
  foreach entry $port_arcs {
    lassign $entry port edge arc
    set reader [dict get $reader_delays $port [$arc to_edge_name]]
    foreach delay {max min} {
      sta::set_arc_delay $edge $arc $view_scene $delay [expr {[$edge arc_delay $arc $view_scene $delay] - $reader}]
    }
  }
}

# ============================================================================
# Views
# ============================================================================
set lib_file [file join $::env(VIEW_FOLDER) ${design}_$view_corner.lib]
write_timing_model -scene $view_corner $lib_file
set lef_file [file join $::env(VIEW_FOLDER) $design.lef]
write_abstract_lef -bloat_occupied_layers $lef_file
if {[llength $drive] == 3 && $input_drivers} {
  sta::remove_delay_slew_annotations
}

# ============================================================================
# Clock-to-output on flat timing
# ============================================================================
# write_timing_model gives each clock-to-output arc its latest path,
# underated, and the top then puts its own cell derate on the whole arc. In
# run s1 the view so read hold on cfg_rdata 24.9 ps later than flat timing
# at SS, and setup on smp_out_data 10.4 ps earlier. Each output's latest and
# earliest arrival with the SDC's derates and the SDC's clock driver, less
# that driver's delay (as the reader's timer gives it, with input drivers),
# over the top's late and early cell factor, is written beside the view with
# the output's load. shift_view.py sets the view's arcs to the first at that
# load, and writes a min companion for read_liberty -min with the second.
proc output_arrivals {outputs} {
  set arrivals {}
  foreach entry $outputs {
    lassign $entry name port
    foreach edge {rise fall} {
      foreach delay {max min} {
        # A path end lasts only until the next search, so each is read at once
        set path [find_timing_paths -${edge}_to $port -path_delay $delay]
        if {$path eq ""} {
          continue
        }
        if {[get_property [get_property $path startpoint] is_port]} {
          utl::error FLW 905 "block_views.tcl: $name has a path from an input port, which the view has no arc for"
        }
        set clock_port [get_full_name [get_property [get_property $path startpoint_clock] sources]]
        set driver [dict get $::clock_drivers $clock_port $delay]
        dict set arrivals $name $edge $delay [expr {[$path data_arrival_time] - $driver}]
      }
    }
  }
  return $arrivals
}

if {$view_clock eq "propagated" && $input_drivers} {
  # Each clock port's driver delay, which the reader's timer derates as a wire
  set clock_drivers {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set driver 0.0
      if {[dict exists $reader_delays $name rise]} {
        set driver [dict get $reader_delays $name rise]
      }
      foreach delay {max min} {
        dict set clock_drivers $name $delay [expr {$driver * [dict get $view_derates "$delay net_delay"]}]
      }
    }
  }
} elseif {$view_clock eq "propagated"} {
  # The driver on the clock ports alone; its own delay is the arrival at the
  # port's first load.
  set clock_drivers {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_ports [get_full_name $source]]
      if {[llength $drive] == 3} {
        set_driving_cell -lib_cell [lindex $drive 1] -pin [lindex $drive 2] $port
      }
      set net [get_nets -quiet [get_full_name $port]]
      if {$net eq ""} {
        utl::error FLW 906 "block_views.tcl: no net named as clock port [get_full_name $port]"
      }
      set load ""
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
          set load $pin
        }
      }
      foreach delay {max min} {
        set driver 0.0
        if {[llength $drive] == 3 && $load ne ""} {
          set driver [sta::time_ui_sta [get_property $load arrival_${delay}_rise]]
        }
        dict set clock_drivers [get_full_name $port] $delay $driver
      }
    }
  }
}

if {$view_clock eq "propagated"} {

  set outputs {}
  foreach port [all_outputs] {
    lappend outputs [list [get_full_name $port] $port]
  }
  set outputs  [lsort -dictionary -index 0 $outputs]
  set arrivals [output_arrivals $outputs]
  set late     [dict get $view_derates "max cell_delay"]
  set early    [dict get $view_derates "min cell_delay"]

  set shift_file [file join $::env(VIEW_FOLDER) ${design}_$view_corner.shift]
  set channel [open $shift_file w]
  puts $channel "# port, load in fF, then for rise and fall the latest and earliest flat clock-to-output over the"
  puts $channel "# top's derate, in ps; written by flow/scripts/block_views.tcl"
  set written 0
  foreach entry $outputs {
    lassign $entry name port
    set line [list $name [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]]
    foreach edge {rise fall} {
      if {![dict exists $arrivals $name $edge max] || ![dict exists $arrivals $name $edge min]} {
        lappend line none none
        continue
      }
      lappend line [format %.4f [expr {[dict get $arrivals $name $edge max] / $late * 1e12}]] \
                   [format %.4f [expr {[dict get $arrivals $name $edge min] / $early * 1e12}]]
      incr written
    }
    puts $channel [join $line " "]
  }
  close $channel
  utl::info FLW 904 "block_views.tcl: $written clock-to-output arrivals in $shift_file"
}

# Heading lines name the source, and say when the views are estimates
proc head_file {file line} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel $line
  puts -nonewline $channel $text
  close $channel
}
set derates [format "SDC derates not carried: mode %s, early cell %.4f net %.4f, late cell %.4f net %.4f" \
  $::timing_mode {*}[lmap key {"min cell_delay" "min net_delay" "max cell_delay" "max net_delay"} {dict get $view_derates $key}]]
set note "$design $view_corner view from $::env(VIEW_SOURCE), $::env(VIEW_NOTE), $view_clock clock; written by flow/scripts/block_views.tcl; $register_mean$derates"
head_file $lib_file "/* $note */"
head_file $lef_file "# $design view from $::env(VIEW_SOURCE), $::env(VIEW_NOTE); written by flow/scripts/block_views.tcl"
utl::info FLW 902 "block_views.tcl: $lib_file and $lef_file"
