# ----------------------------------------------------------------------------
# block_views.tcl : abstract LEF and one corner's Liberty of a block
# ----------------------------------------------------------------------------
# Run by ORFS's 'run' target with CORNERS naming one corner only: with more
# loaded, every view takes the slow corner's clock-to-output. VIEW_SOURCE is
# the stage (4_cts or 6_final), VIEW_SDC the level's SDC, VIEW_FOLDER where
# the views go and VIEW_NOTE the line that heads each of them.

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
read_sdc $::env(VIEW_SDC)
# A top that is placed with an ideal clock needs views whose registers take the
# same ideal edge, so VIEW_CLOCK=ideal keeps the clock ideal here and the
# Makefile zeroes the views' clock tree path afterwards.
if {[info exists ::env(VIEW_CLOCK)] && $::env(VIEW_CLOCK) eq "ideal"} {
  unset_propagated_clock [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}
if {![file exists $spef]} {
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Views
# ============================================================================
set lib_file [file join $::env(VIEW_FOLDER) ${design}_$view_corner.lib]
write_timing_model -scene $view_corner $lib_file
set lef_file [file join $::env(VIEW_FOLDER) $design.lef]
write_abstract_lef -bloat_occupied_layers $lef_file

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
set note "$design $view_corner view from $::env(VIEW_SOURCE), $::env(VIEW_NOTE); written by flow/scripts/block_views.tcl"
head_file $lib_file "/* $note */"
head_file $lef_file "# $design view from $::env(VIEW_SOURCE), $::env(VIEW_NOTE); written by flow/scripts/block_views.tcl"
utl::info FLW 902 "block_views.tcl: $lib_file and $lef_file"
