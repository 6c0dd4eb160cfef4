===============================================
Whole sign-off run s2 from a fresh clone
===============================================

Run ``signoff_s2`` is the second ``make signoff`` of both levels from a fresh clone with an empty build
folder, made at 12 threads on a machine of 15 cores and 47 GB. The partition was built first
(``make -j2 views-part views-part-ideal synth-top NUM_CORES=12``, started at commit 2dea18e), and then
``make signoff NUM_CORES=12 SIGNOFF_CORES=10`` ran in the same clone at commit 6263cbc. The commits in
between change the top's power grid and clock scripts, the view scripts and the ECO stage, which the
partition's flow stages do not read; the partition's views were written again by the second command, and
every later stage followed from there. Slack is in ps, at SS in ``func_aged`` unless named.

1 Partition
===========

The partition repeated run ``signoff_s1`` exactly: every stage summary, the ECO's lines and every figure
of sign-off are the same, as expected at a fixed thread count. Its flow took 1 h 6 min from synthesis to
the ECO's GDS.

==================  ==========  ==========  ==========  ===========
Stage               Setup SS    Hold SS     Hold FF     Ended
==================  ==========  ==========  ==========  ===========
Clock tree          -40.7       +24.7       +13.9       07:13
Global route        +2.5        +29.1       +15.0       07:34
Detailed route      not read    not read    not read    07:50
Final               +23.3       +17.6       +8.5        07:55
ECO                 +23.3       +17.6       +8.5        08:02
==================  ==========  ==========  ==========  ===========

The ECO found nothing to repair::

    [INFO FLW-1101] eco_route.tcl: before the ECO, 0 pins over the slew limit
    [INFO FLW-1103] eco_route.tcl: 0 changed nets, 136255 cells held in place
    [INFO FLW-1108] eco_route.tcl: nothing to route, the routed database stands as it is

The views were written with the clock-to-output arcs on flat timing (``runs/part_views.rst``, section 7)::

    build/pce_part/pce_part_slow.lib: 623 outputs, arcs moved -9.4 to -1.8 ps, min companion -27.9 to -17.5 ps
    build/pce_part/pce_part_fast.lib: 623 outputs, arcs moved -5.8 to -3.0 ps, min companion -14.3 to -9.7 ps
    build/pce_part/pce_part_typical.lib: 623 outputs, arcs moved -7.0 to -2.5 ps, min companion -19.4 to -12.6 ps

The partition's sign-off in ``make signoff`` passed at once, with the power recorded from run
``signoff_s1``::

    SIGNOFF PASS pce_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +28.7 ps, hold +8.5 ps (FF), IR drop 0.364% and 0.376%, power 77.1 mW, mutants 100% with the
partition bench (93.3% by the design bench alone), DRC and LVS pass. The lock check is not applicable in a
clone.

The project's own checks on the partition's final database were run beside the top's flow, in a folder of
their own, and pass with the figures of run ``signoff_s1``::

    clock_layers pce_part: PASS 95.7% of 4355.3 um trunk wire on M5/M6, limit 95.0%
    clock_tree pce_part func_aged slow: PASS port registers -13.1 to +15.7 ps about the register mean
      327.9 ps, limit 30.0 ps; skew 37.7 ps over 10543 registers
    flat_timing pce_part: PASS worst setup +28.7 ps (func_aged slow), hold +8.5 ps (func_aged fast)
    scan_shift pce_part: PASS 8 chains hold 10543 of 10543 scan flops, 1317 to 1318 flops a chain
    slvt_share pce_part: PASS 21.5% SLVT (29317 of 136255 cells), limit 32.0%
    utilization pce_part: PASS 51.7% of the 34542 um2 core at global placement, limit 52.0%; routed 55.3%
    xcheck: PASS 0 of 21 control outputs unknown

The partition's hand-off (``make handoff-part test-handoff-views-part test-handoff-sdc-part``) passed::

    handoff_sdc pce_part: PASS 12 sessions
    handoff_views pce_part: PASS 3 sessions
    pce_part func_aged slow: PASS setup +28.735/+28.856 hold +17.607/+34.319 ps, 1208 ports within
      +2.0/-5.0 ps, worst 4.594 ps (smp_in_data[36] max)

and both bad-input cases of the views' comparison, one port 8 ps higher and 8 ps lower, failed as they
must.

2 Top
=====

2.1 Fixes carried
-----------------

The top of run ``signoff_s2`` carries the changes made after run ``signoff_s1``:

- Scan chains stitched by clock branch and lane 2 tapped two buffers higher (``runs/top_clock.rst``,
  section 8).
- The top's M6 straps stop 1.08 um outside the partitions' side edges. Run ``signoff_s1``'s 240 routing
  violations all lay on M6 within 0.25 um of the partitions' east edges: a probe of its final database
  showed the top region's VSS strap at y 34.593 to 34.881 um starting at x 175.766 um, 0.104 um from the
  partition's edge at 175.662 um, on the same track as the partition's own strap, which stops 1.08 um
  inside. A partition pin on or beside that track had no way out on M6. The floorplan now reads::

      Partition side edges: 312 M6 straps stopped 1.08 um short, 312 vias on M6 removed
      M6-to-M9 stacks: 8736 on partition pins, 315 at memories, 8637 elsewhere

- A leaf buffer left without load when the split of leaves across the table SRAMs takes all its
  registers is removed with its net (the four unrouted trunk nets of run ``signoff_s1``). In this run the
  split moved registers of 4 leaves and left none empty.
- The top's ECO stage sets the register branch and every lane run from the run's own extraction before
  repair (``flow/pce_top/eco_branches.tcl``). On run ``signoff_s1``'s final top the step read the
  register branch 14.4 ps behind the partitions' mean and the lane runs -31.6 to +33.8 ps from theirs,
  moved 7 delay buffers, and took setup from -50.4 to -40.7 ps before repair.

2.2 Flow
--------

==================  ==========  ==========  ==========  ===========
Stage               Setup SS    Hold SS     Hold FF     Ended
==================  ==========  ==========  ==========  ===========
Global placement    not read    not run     not run     08:30
Clock tree          -0.3        -44.2       -27.1       08:43
==================  ==========  ==========  ==========  ===========

The clock tree stage placed 4 lockup latches, against 239 in run ``signoff_s1``, and set the register
branch 0.7 ps from the partitions' register mean at SS (-25.1 ps at FF) with two delay buffers ahead of
the H-tree. Global routing had no overflow (M2 20.0%, M7 1.4%). Its branch step then overshot: it took
both H-tree delay buffers off and left the registers 63.3 ps behind the partitions' mean against the
global route's 37 ps target, so timing repair started at -158.2 ps on the configuration paths into
``u_part0``::

    [INFO FLW-0752] post_global_route.tcl: 2 delay buffers taken off, 0 added; registers 63.3 ps from
      the partitions' mean, target 37.0 (6.5 ps before)
    [INFO RSZ-0038] Inserted 1490 buffers in 823 nets.
    [INFO RSZ-0094] Found 461 endpoints with setup violations.

When this record was landed, global routing's timing repair had run 2,120 iterations in 1 h 5 min and
stood at -46.6 ps (TNS -18,892 ps over 461 endpoints), on the stream's port registers behind
``mtx_ready`` and the configuration inputs of ``u_part0``::

    2120* |  10 | 1766 | 139 | 3 | 17 | +0.0% | -46.623 | -18892.1 | -9175.5 | 461 | u_part0/cfg_wdata[25]

Repair at global route took 64 min in the whole of run ``signoff_s1``'s stage; here its design-rule
repair alone took about 2 h 20 min (1,490 buffers in 823 nets) at the same thread count, for a cause not yet
found. Detailed routing, the final stage, the ECO stage and the top's sign-off had not started, so
whether the edge fix clears the routing violations is not yet shown.

2.3 End of the first attempt
----------------------------

The stage kept running after the record above was landed, until the session that ran it ended at 14:42.
Setup repair stopped at -40.3 ps after 5,100 iterations (272 buffers inserted, 3,796 cells resized), and
hold repair began on 851 endpoints at -145.0 ps, on the configuration read-back from the partitions into
``u_regs``, which the late register branch had made short; it stood at -69.8 ps after 560 iterations::

    final | 10 | 3796 | 272 | 12 | 182 | +0.1% | -40.307 | -15503.1 | -2927.7 | 129 | u_stream/mtx_data\[10\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 851 endpoints with hold violations.
        0 |  0 |    0 |   0 | +0.0% | -145.047 | -11230.998 | u_regs/cfg_rdata_entry[30]$_DFF_P_/D

The stage did not end, so the run kept no global-route database.

2.4 Global route again, branch step corrected
---------------------------------------------

The branch step at global route changes one delay buffer at a time and stopped only once the gap had
crossed zero; the two delay buffers ahead of the H-tree differ in size, so the second removal carried the
registers from short of the 37 ps target to 26 ps past it. The step now takes one change back when it
crosses the target by more than half its own step (commit 0f9e83d). The same clone then ran
``make eco-top NUM_CORES=12`` at that commit from 15:01; every earlier stage was kept by its input hash,
and global route began again from the clock tree stage's database::

    [INFO FLW-0752] post_global_route.tcl: 2 delay buffers taken off, 1 added; registers 38.6 ps from
      the partitions' mean, target 37.0 (6.5 ps before)

Design repair again took 7,898 s on an otherwise idle machine (828 slew violations, 1,488 buffers in 823
nets), so the slowness of the first attempt was not contention with the partition's sign-off. A profile
of the running tool at 15:45 (``perf record -g``, 20 s) put 58% of its time in ``std::_Rb_tree_increment``
under ``grt::FastRouteCore::getOverflow2Dmaze`` and ``FastRouteCore::run``, 8% in
``check2DEdgesUsage`` and 7% in ``Graph2D::updateCongestionHistory``: with global-route parasitics, each
net that repair changes is routed again at once, and every such update counts the overflow of the whole
grid. Timing repair reads the same parasitics and pays the same per change.

Timing repair then took setup from -135.4 ps on 389 endpoints to -19.3 ps on 43 (about 3,500 iterations,
1 h 40 min), and hold repair began on 617 endpoints at -47.0 ps, again on the configuration read-back
into ``u_regs``::

    final | 10 | 2639 | 201 | 10 | 120 | +0.0% | -19.285 | -15412.7 | -304.7 | 43 | u_stream/mtx_data\[101\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 617 endpoints with hold violations.

2.5 Design repair on placement parasitics (run top_grt_p1)
----------------------------------------------------------

Run ``top_grt_p1`` took the same clock tree stage's database in a clone of its own and ran the global
route stage alone with ``TOP_GRT_DESIGN_PARASITICS=placement`` (commit 035f72d; the placement estimate
uses the layer RC fitted to extraction, ``runs/rc_correlation.rst``), at 3 threads. Its first attempt
started the incremental route after design repair, and legalization then stopped the tool on signal 11
in ``GlobalRouter::addDirtyNet``, on a net that the router did not know; the incremental route now
starts first. The branch step gave the same 38.6 ps. The table below sets the two repairs side by side.

=============================  ==========================  ==========================
Global route stage             Global-route parasitics     Placement parasitics
                               (``signoff_s2``)            (``top_grt_p1``)
=============================  ==========================  ==========================
Slew violations found          828                         302
Buffers inserted               1,488 in 823 nets           603 in 297 nets
Design repair time             7,898 s                     19 s
Setup endpoints to repair      389                         362
Setup before timing repair     -135.4 ps                   -133.8 ps
Setup after timing repair      -19.3 ps, 43 endpoints      -19.4 ps, 128 endpoints
Hold endpoints to repair       617                         618
=============================  ==========================  ==========================

Setup after timing repair is the same within 0.1 ps. Run ``top_grt_p1``'s stage ended at 19:46 after
2 h 33 min (9,175 s), of which timing repair took 8,587 s; its hold repair ended at +10.0 ps. Its stage
summary::

    corner      setup WNS      setup TNS     hold WNS       hold TNS
    slow            -19.5         -784.2          9.8            0.0
    fast            174.6            0.0          9.2            0.0

So design repair on placement parasitics removes two hours from the stage, and timing repair, which
reads the global route's parasitics and pays the same per change, is now most of it. The nets that the
placement estimate puts inside the slew limit and the global route's outside it are left to the ECO stage,
which repairs slew on extracted parasitics; the stage summary does not count them, and the ECO had not run
when this was written. The flow's default stays on global-route parasitics until that count is read.

2.6 The read-back hold
----------------------

In both runs hold repair held its worst endpoint, ``u_regs/cfg_rdata_entry[30]``, at -47 ps for hundreds
of iterations while it went on inserting buffers (``top_grt_p1``: TNS at -1,260.6 ps from iteration 320
to 610, 243 buffers later), and only then moved on (``top_grt_p1``: -17.5 ps, TNS -691.2 ps, at
iteration 640). A probe of the clock tree stage's database (placement parasitics, SS) shows the
cause in the clock: the read-back register hangs 783 ps below the clock input, at the end of the
register branch's own tree (``clk_regs``, ten levels of BUFx12 after a run of eight wire buffers from the
branch root and two more before its leaf), while the partition's ``clk`` pin is at 490 ps. The
partition's fastest ``cfg_rdata`` arc then arrives 114.8 ps before the register's hold check with three
hold buffers already in place, and setup on the same path has 699 ps to spare::

    490.0  490.0   clock network delay (propagated)
    430.1  920.1 ^ u_part0/cfg_rdata[30] (pce_part)
    783.1 1724.3   clock network delay (propagated)
           699.0   slack (MET)

The read-back is taken by ``pce_regs`` only six edges after the partition drives it (``runs/mutants.rst``,
argument A), so a multicycle path on it would be sound, but only with a proof or a bench assertion, which
do not exist yet. The same late clock launches the configuration writes: timing repair began at -135.4
and -133.8 ps in the two runs on ``cfg_wdata`` into ``u_part0``, with the branch step on target, so the
-158 ps of the first attempt owed only 23 ps to its overshoot. Shortening the ``clk_regs`` tree, or moving the read-back registers onto a shallower
leaf, acts at the cause. Neither was done here.

2.7 Detailed route of run top_grt_p1
------------------------------------

Run ``top_grt_p1`` went on from its global route to detailed routing at 12 threads at 19:46 (ORFS's
targets, the same as ``make route-top``). It is the first routed top with the M6 straps stopped short of
the partitions' side edges. The table below gives the violation count after each of the first router
passes against run ``signoff_s1``'s, whose straps ended 0.104 um from the edges.

==========================  ==============  ==============
Detailed route pass         ``signoff_s1``  ``top_grt_p1``
==========================  ==============  ==============
First                       10,485          10,978
Second                      1,560           1,146
Third                       893             556
Fourth                      441             25
Fifth                       403             3
Sixteenth                   351             2
Fiftieth                    not read        1
==========================  ==============  ==============

On M6, where all 240 of run ``signoff_s1``'s final violations lay, the first pass already found 483
against 682 (shorts 147 against 220, spacing 211 against 298), and from the fourth pass on the count fell
to a handful. After the fiftieth pass one short on M6 remained::

    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M6
    Short                1

The router ended after 1,823 s with that one violation, a short on M6 between a top net and
``u_part2``'s obstruction, 0.12 um inside the partition's east edge (x 175.662 um)::

    violation type: Short
        srcs: inst:u_part2 net:net130653
        bbox = (175.5410, 537.4720) - (175.6620, 537.5040) on Layer M6

The final stage (extracted parasitics) then read setup -45.4 ps at SS (TNS -1,141.9 ps) and hold +15.1 ps
at SS and +0.9 ps at FF; setup is 26 ps worse than at global route, as in run ``signoff_s1`` (-50.4 ps).
The ECO stage began at 20:33; it and the top's sign-off had not ended when this was written.

3 Release run of the partition
==============================

``signoff run signoff/pce_part.toml --release -D build=...`` from the project's checkout on run
``signoff_s2``'s build::

    PASS  routing      6 of 6 items passed, 3523 s
    SIGNOFF PASS pce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
