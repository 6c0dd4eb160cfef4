===============================================
Whole sign-off run s3 from a fresh clone
===============================================

Run ``signoff_s3`` is the third ``make signoff`` of both levels from a fresh clone with an empty build
folder, at 8 threads for the flow and 8 for sign-off, on a machine of 15 cores and 47 GB. It did not run
at one commit. It was started at commit 3056669 and, since a whole run is longer than a working session,
it was resumed several times in the same clone after ``git pull``; each stage reran only where the
content of its inputs had changed. The table below gives the commit that each part ran at. Slack is in
ps, at SS in ``func_aged`` unless named.

============================================  ============  =====================================================
Part                                          Commit        Note
============================================  ============  =====================================================
Partition, synthesis to detailed route        3056669       first session
Partition ECO stage and views                 629ea31       the ECO's clock step reads clock sinks only
Partition sign-off                            95cfbc1       SIGNOFF PASS, as at the first session
Top synthesis and floorplan                   629ea31
Top placement                                 95cfbc1
Top clock tree, global and detailed route     3b154aa       register branch lead 16 ps
Top ECO stage                                 7f3636f       repairs on the extraction with new nets estimated
============================================  ============  =====================================================

Between 629ea31 and 7f3636f only the top's layout settings and the ECO script changed. The ECO script is
also an input of the partition's ECO stage, so a new ``make signoff`` at 7f3636f runs that stage again;
on the signed-off partition the stage changes nothing (section 1).

1 Partition
===========

The partition's sign-off in ``make signoff`` passed at once, with the figures of run ``signoff_s2``::

    SIGNOFF PASS pce_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +28.7 ps, hold +8.5 ps (FF), 77.1 mW, DRC and LVS pass; the run took 32 minutes. The lock check is
not applicable in a clone. The partition's ECO stage found nothing to change::

    [INFO FLW-1101] eco_route.tcl: before the ECO, 0 pins over the slew limit
    [INFO FLW-1103] eco_route.tcl: 0 changed nets, 136255 cells held in place
    [INFO FLW-1108] eco_route.tcl: nothing to route, the routed database stands as it is

Its views were written one corner to a session.

2 Top
=====

The top's stages ran with each partition leg's last H-tree buffer beside the partition's clk pin (commit
c669e21), lane 3 tapped at the input of ``clk_htree_north_4`` (commit 6805dd9), the scan links stitched
from south to north (commit a8faf7a) and the register branch set 16 ps behind the partitions' mean at
global route (commit 3b154aa). The table below gives each stage's summary.

==================  ==========  ==========  ==========  ==========  ==========================
Stage               Setup SS    TNS         Hold SS     Hold FF     Time
==================  ==========  ==========  ==========  ==========  ==========================
Clock tree          -2.7        -3          +15.5       +6.4        15 min
Global route        -7.8        -16         +11.1       +10.0       16 min, no overflow
Detailed route      not read                                        58 min, 1 violation
Final               -38.5       -4,071      -7.2        +1.7        17 min
==================  ==========  ==========  ==========  ==========  ==========================

The clock tree and global route stages are the best of any top so far (``top_boundary``: -34.6 ps at
global route, ``exp6b``: -66.4 ps). The register branch ended 18.6 ps behind the partitions' mean against
the 16 ps target, and the stream's ``mtx_data`` paths, which missed by 66.4 ps in ``exp6b``, no longer
lead. The worst endpoints of the global route stage are the configuration write bus into ``u_part0``
(``u_part0/cfg_wdata[29]``, -7.8 ps).

After extraction lane 3's output registers lead again (-38.5 ps, ``u_out_retime/smp_out_data[1902]``).
The path from ``u_part3``'s clk pin reads::

    318.7  u_part3/clk (pce_part)                      launch clock, late
    770.4  u_part3/smp_out_data[366] (pce_part)        clock to output of the view, 451.6 ps
   1460.2  u_out_retime/smp_out_data[1902]/D           20 buffers on the top, 689.8 ps
   1421.7  data required time                          capture clock at 491.5 ps (early), CRPR 36.6 ps

Its capture clock splits from the launch clock at ``clk_htree_north_3``, so about 300 ps of each clock
path is unshared and pays the late and early derates. Most of the 20 buffers are BUFx3, about 30 ps
each. The detailed route ended with one M2 spacing violation against an obstruction at (199.68, 607.30)
um, on ``u_out_retime/net157841``, which the ECO routes again.

The path's buffers stand as below (probe on the final stage's database, cell origins in um). The run is
about 490 um long, down the corridor beside ``u_part3`` and then south-east to the east edge, with no
detour. Three pairs of buffers stand within 2.0 to 3.3 um of each other, and most of the chain is BUFx3
at a pitch of about 25 um, so the top spends 690 ps where a chain of stronger buffers at a longer pitch
would need about half of that. The pairs were left by design repair on placement parasitics and by
timing repair at global route, which runs without buffer removal (``TOP_GRT_BUFFER_REMOVAL = 0``, since
it made setup worse in run ``top_boundary_rm``).

================  ===================  ======================  ==========
Buffer            Cell                 Origin                  Step (um)
================  ===================  ======================  ==========
place134230       BUFx3                192.7, 725.5            first
place134229       BUFx3                193.5, 702.3            24.0
wire162318        BUFx3                193.9, 688.8            13.9
wire162317        BUFx3 (SLVT)         194.2, 662.0            27.1
place134228       BUFx8                194.5, 635.9            26.4
wire160893        BUFx6f               198.0, 626.1            13.2
wire176326        BUFx4f               198.1, 624.2            2.0
wire176325        BUFx4f               197.1, 600.2            25.0
wire160892        BUFx6f (SLVT)        237.5, 576.5            64.2
wire160891        BUFx6f               266.3, 577.3            29.5
place134227       BUFx10               295.0, 566.2            39.8
place134226       BUFx3                309.2, 538.9            41.5
place134225       BUFx10               320.7, 530.5            19.9
place134224       BUFx3                322.3, 530.0            2.1
place134223       BUFx10               321.7, 518.4            12.2
place134222       BUFx3                322.3, 515.7            3.3
place134221       BUFx3                322.4, 487.4            28.5
place134220       BUFx3                322.7, 452.5            35.2
wire154933        BUFx3                341.3, 452.5            18.6
wire154932        BUFx3 (SLVT)         368.3, 452.2            27.3
================  ===================  ======================  ==========

The register stands at 395.4, 452.0 um.

3 Top ECO stage
===============

The ECO (commit 7f3636f, 8 threads, 1 h 2 min to its GDS) balanced the clock on the final stage's
extraction. The legs now reached their partitions' pins within 8.7 ps, so none took a delay buffer
(``top_boundary``: up to 29.5 ps), and the register branch and the lane runs moved by one or two::

    [INFO FLW-0761] eco_branches.tcl: extracted u_part0 clk pin 6.7 ps before the latest, 0 delay buffers
    [INFO FLW-0761] eco_branches.tcl: extracted u_part1 clk pin 8.7 ps before the latest, 0 delay buffers
    [INFO FLW-0758] eco_branches.tcl: extracted register branch 21.1 ps from the partitions' mean, 1 delay buffers of 24.2 ps moved
    [INFO FLW-0759] eco_branches.tcl: extracted clk_lane3_data_1 -38.9 ps from u_part3's register mean, +2 delay buffers
    [INFO FLW-0760] eco_branches.tcl: 10 delay buffers changed on the legs, the register branch and the lane runs

The clock step split the APB clock's leaf and a stream leaf. Design repair added 47 buffers, setup repair
ended at +5.4 ps on the session's estimates, hold repair added 11 buffers, and the detailed route of
every net ended with one violation, the M2 spacing against the notch's obstruction that the route stage
had left a few um north of it. The flow's final report on the extraction reads setup -84.6 ps (TNS
-300 ps), hold +25.9 ps at SS and +4.4 ps at FF.

The worst endpoint's path crosses the ECO's new buffer ``wire176767`` at (197.0, 608.9) um, whose net to
``wire176433`` at (238.9, 577.3) um passes the notch's corner and carries 31.6 fF, about 180 um of wire
for a 74 um span; the buffer was sized on the placement estimate of that span, and the next buffer's
input slews at 198 ps. A probe on the same final stage repeated the ECO's repairs and read the extraction
again between them: setup +5.4 ps on the session's estimates, -9.3 ps once the extraction was read
again, -2.8 ps and +5.1 ps after the next two rounds. The ECO now does so (commit e394495). A run of that
ECO on this final stage beside the sign-off was stopped by the out-of-memory killer in its detailed
route.

4 Sign-off of the top
=====================

The make's own sign-off of the top, on the ECO's database::

    OPEN  electrical   13 of 25 items passed, 2093 s
            fail slew/func_aged/SS: 110 pins over; worst wire160793/A 0.2103 ns (at most 0.08), wire176250/A 0.207 ns (at most 0.08)
    OPEN  slack        82 of 84 items passed, 2094 s
            fail setup/func_aged/SS: -0.084556 ns (at least 0), u_part3/smp_out_data[429] to u_out_retime/smp_out_data[1965]$_DFF_P_/D; 18 of 14963 endpoints miss, by 0.2941 ns in all
            fail setup/func_fresh/SS: -0.016692 ns (at least 0), u_part3/smp_out_data[429] to u_out_retime/smp_out_data[1965]$_DFF_P_/D; 1 of 14963 endpoints miss, by 0.01669 ns in all
    PASS  ir           2 of 2 items passed, 3018 s
    OPEN  clocks       28 of 32 items passed, 4622 s
            fail slew/func_aged/TT: 45.797 ps (at most 40), u_coef_dist/coef_valid[2]$_SDFF_PP0_/CLK; 1 of 6149 pins over

Every other check that had ended passed: size, structure, design, bench, placement, coverage, equiv,
gatesim, rtl, crossings, mutants, LVS, power, grid, parasitics, corners, macros, constrained and sdc. The
static drop is 1.31% on VDD and 1.13% on VSS against 1.5%. Port skew is met in every mode and corner.
Against run ``top_boundary_eco3`` the clock pins over 40 ps fell from 14 to one, and the slew pins from
148 to 110.

5 Own checks of the top
=======================

The make's own checks come after both levels' sign-off. The make had passed the first of them when the
run was stopped with its session::

    check_resets pce_top: PASS (check_resets: 3 passed, 0 failed)
    xcheck: PASS 0 of 21 control outputs unknown, 1984 clk edges from edge 16, 184 pclk edges from edge 4
    scan_shift pce_part: PASS 8 chains hold 10543 of 10543 scan flops, 1317 to 1318 flops a chain

The top's own checks were run on the same databases by the same make targets, in a folder of their own,
while the top's sign-off ran::

    clock_layers pce_top: FAIL 94.9% of 11365.2 um trunk wire on M6/M7, limit 95.0%
    clock_tree pce_top func_aged slow: PASS port registers -23.6 to +17.2 ps about the register mean 635.9 ps,
      limit 30.0 ps; skew 129.4 ps over 48223 registers
    slvt_share pce_top: PASS 14.5% SLVT (15781 of 108504 cells), limit 32.0%
    utilization pce_top: PASS widest plain channel 7.56 um (u_part0-u_part1), limit 12.0 um
    scan_shift pce_top: PASS 40 chains hold 48308 of 48308 scan flops, 87 to 1318 flops a chain
    flat_timing pce_top: FAIL worst setup -82.8 ps (func_aged slow), hold -3.1 ps (func_aged fast)

The clock check passes on the top for the first time: the partitions' register means lie within 12 ps
(630.9 to 642.9 ps). Of the 580 um of trunk wire on M2 to M5, 152 um are on two nets: ``clk_lane1_tap_net``
runs 65.8 um on M5 beside ``u_part1``'s east edge, where the grid's via stacks take the M7 tracks, to a
lane delay buffer, and ``clknet_3_0_0_u_interp/datapath_clk`` hops between 14 leaf buffers in a 35 um
cluster on M4 and M5. Flat timing's hold misses are the top's capture registers of the partitions'
``est_data`` and ``cfg_rdata`` outputs, which sign-off reads at +4.4 ps on the partition's views, so the
views are about 7.5 ps optimistic there at FF.

The DRC deck and the routing check ended later. The verdict of the whole top::

    FAIL  routing      5 of 6 items passed, 5876 s
            fail rules/Metal_Spacing/M2: 1 in build/signoff/pce_top/routing/violations.txt
    FAIL  drc          3 of 4 items passed, 6431 s
            fail pending/*: nothing fails under the pending row pce_top:drc: remove the row
            note: the deck ran on 696 of the die's 3480 windows; --seed draws others
            note: 294437 markers lie in 15 rules that stock blocks break too, and are not judged
    FAIL  record       15 of 18 items passed, 0 s
            fail cell_area_um2: 12449, recorded as 11780 (within 236)
            fail power_mw: 386.07, recorded as 400.96 (within 8.02)
            fail setup_slack_ns: -0.084556, recorded as -0.027706 (within 0.0188)
    SIGNOFF FAIL pce_top (not signed off): 23 passed; failed: routing, drc, record; open: slack, clocks, electrical

This is the first top on which the DRC deck ran to its end: it found no rule beyond those that stock
blocks break, and the ``pce_top:drc`` pending row is removed. The routing check fails on the router's one
M2 spacing violation against the notch's obstruction. The record check compares the figures with those of
run ``top_route`` r2 in ``runs/signoff.csv``, which were not renewed for this run (``signoff/pending``).
The top's sign-off took 1 h 47 min at 8 threads.
