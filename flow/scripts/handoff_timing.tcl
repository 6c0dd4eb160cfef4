# ----------------------------------------------------------------------------
# handoff_timing.tcl : one mode and corner of hand-off timing
# ----------------------------------------------------------------------------
# Run by sta from the project root, one session per HANDOFF_MODE and
# HANDOFF_CORNER. HANDOFF_NETLIST with HANDOFF_SPEF (none for a view) is
# timed under HANDOFF_SDC, which is read as sign-off reads the project's SDC
# when HANDOFF_PROJECT is 1. With HANDOFF_WRITE set, the session then writes
# the hand-off SDC there. HANDOFF_RESULT takes the slack line and each
# port's worst slack.

set design $::env(HANDOFF_DESIGN)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set result $::env(HANDOFF_RESULT)
file delete -force $result

proc finish {line} {
  set channel [open $::result w]
  puts $channel "$::design $::mode $::corner $line"
  close $channel
  puts "handoff_timing: $::design $::mode $::corner $line"
}

# ============================================================================
# Liberty of the corner
# ============================================================================
# The cell libraries come first, so that their ps and fF are the session's
# units. The memories have a typical view only, which every corner reads.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF typical TT} $corner]

# The shift modes read the sequential libraries with clock gates that pass
# the clock, written by handoff_timing.sh into HANDOFF_CLOCK_GATES.
source [file join [file dirname [info script]] gated_registers.tcl]
set shift_mode [string match shift_* $mode]
set libraries {}
foreach threshold {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $kit/asap7sc7p5t_${group}_${threshold}_${tag}_nldm_*.lib*]
    if {[llength $found] != 1} {
      finish "FAIL expected one $group $threshold $tag library, found [llength $found]"
      exit 1
    }
    set library [lindex $found 0]
    if {$shift_mode && $group eq "SEQ"} {
      set folder [expr {[info exists ::env(HANDOFF_CLOCK_GATES)] ? $::env(HANDOFF_CLOCK_GATES) : ""}]
      set library [clock_gate_library $folder $library]
      if {$library eq ""} {
        finish "FAIL no clock gate view of [file tail [lindex $found 0]] in '$folder'"
        exit 1
      }
    }
    lappend libraries $library
  }
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  lappend libraries $kit/$memory.lib
}
lappend libraries {*}$::env(HANDOFF_BLOCK_LIBS)

sta::suppress_msg 1212
foreach library $libraries {
  if {![file exists $library]} {
    finish "FAIL no Liberty $library"
    exit 1
  }
  read_liberty $library
}

# Min companions of the block views carry the earliest clock-to-output
if {[info exists ::env(HANDOFF_MIN_LIBS)]} {
  foreach library $::env(HANDOFF_MIN_LIBS) {
    if {![file exists $library]} {
      finish "FAIL no Liberty $library"
      exit 1
    }
    read_liberty -min $library
  }
}

# ============================================================================
# Netlist and parasitics
# ============================================================================
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design -no_black_boxes $::env(HANDOFF_TOP)]} {
  finish "FAIL $::env(HANDOFF_TOP) does not link"
  exit 1
}
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
}

# ============================================================================
# Constraints
# ============================================================================
# The project's SDC counts its port delays from the mean clock arrival,
# which needs the built tree and the mode named. Analysis settings are the
# sign-off's.
set project [expr {$::env(HANDOFF_PROJECT) eq "1"}]
if {$project} {
  set ::SIGNOFF_MODE     $mode
  set ::clock_tree_built 1
}
if {[catch {uplevel #0 [list source $::env(HANDOFF_SDC)]} message]} {
  finish "FAIL $::env(HANDOFF_SDC): $message"
  exit 1
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ============================================================================
# Slack
# ============================================================================
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

set figures {}
foreach {side check} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {$worst > 1e6} {
    finish "FAIL no $check paths timed"
    exit 1
  }
  lappend figures $worst [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}

# Every register that a clock gate drives must have its setup and hold timed
lassign [gated_register_counts] gates registers setup hold untimed
if {$gates > 0 && ($registers == 0 || $setup < $registers || $hold < $registers)} {
  finish [format "FAIL %d of %d registers behind clock gates timed for setup, %d for hold%s" \
    $setup $registers $hold [expr {$untimed eq "" ? "" : ", first untimed $untimed"}]]
  exit 1
}
puts "handoff_timing: $registers registers behind $gates clock gates, all timed"

# Each port's worst slack through it; INF where no path is timed
set ports {}
foreach port [get_ports *] {
  set slacks {}
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.3f $slack] : "INF"}]
  }
  lappend ports "port [get_full_name $port] [join $slacks { }]"
}
set ports [lsort -dictionary $ports]

# ============================================================================
# Hand-off SDC
# ============================================================================
if {[info exists ::env(HANDOFF_WRITE)] && $::env(HANDOFF_WRITE) ne ""} {
  if {!$project} {
    finish "FAIL a hand-off SDC is written from the project's SDC only"
    exit 1
  }
  source [file join [file dirname [info script]] handoff_sdc.tcl]
}

finish [format "setup %.3f %.3f hold %.3f %.3f" {*}$figures]
set channel [open $result a]
puts $channel [join $ports "\n"]
close $channel
