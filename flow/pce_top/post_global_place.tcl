# ----------------------------------------------------------------------------
# post_global_place.tcl : top hook after global placement
# ----------------------------------------------------------------------------

# ============================================================================
# Output registers
# ============================================================================
# place.tcl held them for the global placer; detailed placement moves them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
  }
}

# ============================================================================
# Stranded cells
# ============================================================================
# The placer starts every cell at the core's centre, level with the channel
# between u_part1 and u_part2. A few of the top's cells leave through the
# channels into the west strip, or end in the notch, and cannot come back
# past the partitions (u_stream's output registers among them, 400 um from
# their pins). Each one that drives or loads neither a port nor a partition
# is moved to the mean position of the cells it connects to, when that lies
# in the top region. Nets of more than 32 pins do not count.
source [file join [file dirname [info script]] geometry.tcl]

proc in_top_region {x y} {
  if {$x < $::fp(column_east)} {
    return 0
  }
  return [expr {$x <= $::fp(notch_x) || $y <= $::fp(notch_y)}]
}

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set stranded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {[in_top_region [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]} continue
  set anchored 0
  set peers    0
  set sum_x    0.0
  set sum_y    0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
    if {[llength [$net getBTerms]]} {
      set anchored 1
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      if {[[$peer getMaster] isBlock]} {
        set anchored 1
      }
      lassign [$peer getLocation] peer_x peer_y
      set sum_x [expr {$sum_x + $peer_x}]
      set sum_y [expr {$sum_y + $peer_y}]
      incr peers
    }
  }
  if {$anchored || $peers == 0} continue
  set target_x [expr {round($sum_x / $peers)}]
  set target_y [expr {round($sum_y / $peers)}]
  if {![in_top_region [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}]]} continue
  $inst setLocation $target_x $target_y
  incr stranded
}
utl::info FLW 703 "post_global_place.tcl: $stranded stranded cells moved into the top region"

# ============================================================================
# Tie cells
# ============================================================================
# The placer's buffer removal leaves one tie cell driving the same constant
# pin of all four partitions, 741 um of wire in top_route r2 (cfg_addr[5],
# 1.35 ns of slew). Each load gets a tie of its own again.
# The placement stage does not keep the platform's tie cell variables, so
# the cells are named here.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# ============================================================================
# Scan chains
# ============================================================================
# The clock tree stage gives each output lane, each lane's valid register,
# the stream's port registers and the registers beside each partition that
# exchange data with it a clock branch of their own. Chains taken branch
# by branch need a lockup latch only where a branch ends, where stripes over
# the whole region needed 246.
source [file join [file dirname [info script]] clock_branches.tcl]
set ::scan_branches [scan_clock_branches [[$block findBTerm clk] getNet]]
# Each branch is walked from south to north, so the boundary branches follow
# from south to north too. In the reverse order the links between them ran
# about 300 um, and the worst, behind its lockup latch, missed setup at the
# functional period by 34.6 ps at global route in run top_boundary.
set ::scan_branch_order {"" stream lane3 lane2 valid2 lane1 valid1 lane0 valid0 boundary0 boundary1 boundary2 boundary3}
utl::info FLW 704 "post_global_place.tcl: [dict size $::scan_branches] scan flops on clock branches of their own"

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# ============================================================================
# Long scan links
# ============================================================================
# The stitch joins flops row by row, so a row that holds both the output
# registers at the east edge and the loop's registers gets links of up to
# 200 um, and a chain that ends at the east edge runs 870 um to its scan_out
# pin on the north edge. Nothing buffers them before the resize stage, and
# each one loads a functional output. A buffer beside the driving flop takes
# the long wire.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set link_limit  [expr {20 * $dbu}]
set link_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set link_count  0
foreach inst [$block getInsts] {
  set output [$inst findITerm QN]
  if {[$inst findITerm SI] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[llength [$net getITerms]] < 3} continue
  lassign [$inst getLocation] x0 y0
  foreach load [$net getITerms] {
    set name [$load getName /]
    if {![string match */SI $name] && ![string match scan_out_*_buffer/A $name]} continue
    lassign [[$load getInst] getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) < $link_limit} continue
    set buffer [odb::dbInst_create $block $link_master "scan_link_${link_count}_buffer"]
    $buffer setLocation $x0 $y0
    $buffer setPlacementStatus PLACED
    set link [odb::dbNet_create $block "scan_link_${link_count}"]
    $load disconnect
    $load connect $link
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link
    incr link_count
  }
}
utl::info FLW 702 "post_global_place.tcl: $link_count scan links of 20 um or more buffered at their source"

# ============================================================================
# Long register outputs
# ============================================================================
# Design repair spaces its repeaters on a net by what the net's own driver
# can carry. Behind an SDFHx1 that is about 8 um, so in run signoff_s4 the
# 92 um from a pilot register of u_coef_dist to its multiplier took eleven
# BUFx2 (280 ps) and the path went from +8.9 ps to -187.7 ps. A BUFx6f beside
# each register whose output spans 20 um or more drives the net instead.
# Registers at a port and the synchronizers' first stages keep their nets.
set drive_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set drive_count  0
set drive_keep   [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : "*first_stage*"}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set skip 0
  foreach pattern $drive_keep {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  set output [$inst findITerm QN]
  if {$skip || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set span [$net getTermBBox]
  if {[llength [$net getBTerms]] || [$span dx] + [$span dy] < $link_limit} continue
  lassign [$inst getLocation] x y
  set buffer [odb::dbInst_create $block $drive_master "register_drive_${drive_count}_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set drive [odb::dbNet_create $block "register_drive_${drive_count}"]
  foreach load [$net getITerms] {
    if {[$load getInst] eq $inst} continue
    $load disconnect
    $load connect $drive
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $drive
  incr drive_count
}
global_connect
utl::info FLW 705 "post_global_place.tcl: $drive_count register outputs of 20 um or more buffered at their source"
