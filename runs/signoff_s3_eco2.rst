===============================================
Top ECO again on run s3: routes, notch and hold
===============================================

Run ``signoff_s3_eco2`` is the top's ECO stage of run ``signoff_s3`` run again at commit e37b518 on the
same route stage, in the same clone, with its sign-off and the project's own checks. Nothing ahead of the
ECO ran again: the partition, its views and the top's stages to the detailed route are those of run
``signoff_s3`` (``runs/signoff_s3.rst``). The partition's ECO stage was kept as it was (``make eco-top -o
eco-part``), since its script changed only in steps that do nothing on a block without misses. Slack is in
ps, at SS in ``func_aged`` unless named.

1 Causes
========

Run ``signoff_s3``'s ECO left three kinds of miss that its own session did not see.

- Setup and slew. The worst endpoints had a buffer that the ECO's design repair had placed on the
  straight estimate of a net that the router then took round the notch's corner: ``wire176767`` drove
  31.6 fF and the next input slewed at 207 ps, so the path lost about 95 ps in one stage. Of the 241 pins
  over the slew limit on the route stage's extraction, the ECO's driver sizing left 45 nets over the limit
  at the strongest driver (``wire159468``, BUFx6f to BUFx24 and back, 245.7 ps either way): their slew is
  set by the wire, not by the driver.
- Clock slew. A leaf of ``u_part2``'s boundary branch read 38.9 ps on the route stage's extraction, under
  the 40 ps limit, so the ECO's clock step left it, and 49.8 ps once the ECO had routed every net again
  (``u_coef_dist/coef_valid[2]``, 45.8 ps at TT in sign-off). Five leaves stood between 36 and 40 ps.
- Boundary hold. Flat timing read hold -3.1 ps at FF on the top's capture registers of the partitions'
  ``est_data`` and ``cfg_rdata`` outputs, where sign-off on the partition's views read +4.4 ps.

The detailed route had also left one M2 spacing violation against the notch's obstruction. The net runs
down the notch's west edge on the M3 track next to it, and its V2 landing reaches 13 nm from the notch
against the 18 nm rule, through every pass of both the route stage and the ECO.

2 Changes
=========

Each change is in the ECO script (``flow/scripts/eco_route.tcl``) or the top's ECO settings.

=========  =======================================================================================
Commit     Change
=========  =======================================================================================
59830be    A two-pin net still over the slew limit at its strongest driver is cut along its routed
           path: the wire's segments form a graph, the shortest path from driver to load is walked,
           and a buffer of the driver's cell goes at each equal share of it, on the nearest place with
           rows and no macro (FLW-1125). Obstructions above M2 get a ring one pitch wide for the
           detailed route, taken away after it (FLW-1129).
f7e6e06    The clock step takes every leaf within its 10% margin of the limit, not only those over it.
e37b518    The clock pins of the registers that the blocks' outputs reach through buffers and
           inverters take 8 ps more hold uncertainty in the ECO session only (FLW-1133), the views'
           optimism measured there.
=========  =======================================================================================

A probe on the route stage's database, before the ECO was run, cut 39 nets and read 33 pins over the
slew limit on the session's parasitics, where there had been 241; legalization moved the new buffers by
less than 1 um. The ECO's own lines::

    [INFO FLW-1133] eco_route.tcl: 2368 registers behind the blocks' outputs take 16.0 ps of hold uncertainty
    [INFO FLW-1125] eco_route.tcl: net159467, 168.9 um routed, 245.7 ps, cut by 1 BUFx6f_ASAP7_75t_L at (196.6, 566.6) at 50%
    [INFO FLW-1126] eco_route.tcl: 39 buffers on the routes of 45 nets over the limit at their best driver
    [INFO FLW-1118] eco_route.tcl: clock driver clk_boundary2_leaf_1 BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, sink slew 38.9 to 37.5 (target 36.0)
    [INFO FLW-1124] eco_route.tcl: round 3 on the extraction, setup 5.3 ps, hold 5.0 ps, 4 pins over the slew limit
    [INFO FLW-1129] eco_route.tcl: 8 obstructions ringed for the detailed route
    [INFO DRT-0199]   Number of violations = 0.

Five of the 45 nets have more than one load and one has no place with rows within 30% of its middle;
they are left to design repair. Hold repair added 267 buffers (11 in run ``signoff_s3``), most of them
on the boundary registers' new margin. The detailed route of every net ended with no violation, the first
time on a top with the notch. The stage took 71 minutes at 8 threads, 41 of them in the detailed route.

3 Sign-off of the top
=====================

The flow's own report on the ECO's extraction read setup -54.3 ps (TNS -257 ps), hold +25.6 ps at SS and
+4.2 ps at FF. The first sign-off of the ECO's database ran with ``--record`` in the clone, whose
pending list still held the rows of the misses that this ECO removed::

    OPEN  electrical   13 of 25 items passed, 1835 s
            fail slew/func_aged/SS: 102 pins over; worst wire176483/A 0.2463 ns (at most 0.08), wire176511/A 0.2201 ns (at most 0.08)
    OPEN  slack        83 of 84 items passed, 1836 s
            fail setup/func_aged/SS: -0.054313 ns (at least 0), u_part3/smp_out_data[179] to u_out_retime/smp_out_data[1715]$_DFF_P_/D; 13 of 14963 endpoints miss, by 0.2555 ns in all
    PASS  ir           2 of 2 items passed, 3671 s
    FAIL  clocks       32 of 33 items passed, 3692 s
            fail pending/*: nothing fails under the pending row pce_top:clocks: remove the row
    FAIL  routing      6 of 7 items passed, 4575 s
            fail pending/*: nothing fails under the pending row pce_top:routing: remove the row
    PASS  drc          3 of 3 items passed, 5037 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row pce_top:record: remove the row
    SIGNOFF FAIL pce_top (not signed off): 24 passed; failed: routing, clocks, record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Routing, clocks and the record failed only on their pending rows: the detailed route has no violation,
every clock pin is within 40 ps at every corner (worst 37.1 ps at TT on ``u_gather/est_request[1]``), port
skew is met in every mode and corner, and the record took this run's figures (``runs/signoff.csv``). The
three rows were removed and the sign-off was run again on the same database (section 6). The DRC deck again
found no rule beyond those that stock blocks break, on the same 696 windows. The static drop is 1.31% on
VDD and 1.13% on VSS, and hold is met in every mode and corner (+4.2 ps at FF in ``func_aged``).

Setup misses on 13 endpoints: ten of lane 3's output registers, a scan link behind the lockup latch
``clk_scan_lockup_3`` (-8.4 ps) and two of ``u_part0``'s configuration inputs (-4.8 and -0.6 ps).
``func_fresh`` meets setup (+11.2 ps; -16.7 ps in run ``signoff_s3``). The worst path::

    0.7785 v u_part3/smp_out_data[179] (pce_part)
    0.9340 v wire176484/Y (BUFx12f_ASAP7_75t_SL)       33.6 fF
    1.0685 v wire176483/Y (BUFx6f_ASAP7_75t_SL)        134.4 ps, input slew 246 ps
    1.5170 v u_out_retime/smp_out_data[1715]$_DFF_P_/D
    1.4627   data required time                        -54.3 ps

The ECO had sized ``wire176484`` from BUFx4f to BUFx12f on the route stage's extraction, where its load
slew fell from 99.8 to 71.2 ps. A resized cell's nets count as changed, so the net was routed again from a
new global route, and came back at 33.6 fF, a longer way than the route stage's. The cuts of section 2
mostly held: of the 39 cut nets' loads, 34 are now within the limit, four are just over it (87 to 101 ps,
from 109 to 188 ps) and one rose from 132.5 to 175.1 ps; two of the new buffers' own inputs read 80.1 and
89.1 ps. Of the 102 pins over the slew limit, 73 were over it on the route stage's extraction and 29 are
new, and the ECO's session does not see the routes that it gives.

4 Own checks
============

The make's own checks ran on the ECO's databases (``make signoff-checks``)::

    check_resets pce_top: PASS (check_resets: 3 passed, 0 failed)
    xcheck: PASS 0 of 21 control outputs unknown, 1984 clk edges from edge 16, 184 pclk edges from edge 4
    scan_shift pce_top: PASS 40 chains hold 48308 of 48308 scan flops, 87 to 1318 flops a chain, polarity as counted
    slvt_share pce_top: PASS 14.5% SLVT (15809 of 108762 cells), limit 32.0%
    clock_layers pce_top: FAIL 94.9% of 11373.5 um trunk wire on M6/M7, limit 95.0%
    utilization pce_top: PASS widest plain channel 7.56 um (u_part0-u_part1), limit 12.0 um
    clock_tree pce_top func_aged slow: PASS port registers -23.1 to +16.3 ps about the register mean 635.7 ps, limit 30.0 ps
    flat_timing pce_top: FAIL worst setup -52.7 ps (func_aged slow), hold +4.2 ps (func_aged fast)
    bench_reset_window pce_top: FAIL +test=reset_window: ERROR 463000 ps cycle 492: TONE after a write raised before the bridge saw a short core reset read 00000077, expected 00000031

The partition's own checks pass as in run ``signoff_s2``. Flat timing's hold at the partitions' outputs,
-3.1 ps in run ``signoff_s3``, now passes in every mode (+4.2 ps at fast), and its setup follows sign-off's
(-52.7 ps). The listed bench case fails as before.

=============================  ======================  ======================
Figure                         signoff_s3              signoff_s3_eco2
=============================  ======================  ======================
Setup, sign-off, SS            -84.6 ps, 18 endpoints  -54.3 ps, 13 endpoints
Setup TNS                      -294 ps                 -255.5 ps
Setup, ``func_fresh``          -16.7 ps                +11.2 ps
Hold, FF                       +4.4 ps                 +4.2 ps
Data pins over 80 ps at SS     110, worst 210 ps       102, worst 246 ps
Clock pins over 40 ps          1 (45.8 ps at TT)       none (37.1 ps)
Router violations              1                       0
Flat timing setup / hold       -82.8 / -3.1 ps         -52.7 / +4.2 ps
Trunk share                    94.9%                   94.9%
Cell area (record)             12,449 um2              12,469 um2
=============================  ======================  ======================

5 Hand-off
==========

``make handoff`` ran on the ECO's databases and run ``signoff_s3``'s partition. The partition's timing
steps had run in the same clone earlier the same day on the same files, and were kept::

    handoff_sdc pce_part: PASS 12 sessions
    handoff_views pce_part: PASS 3 sessions
    handoff_gds pce_part: PASS pce_part placed 4 times with 32213741 shapes on 35 layers, as in build/pce_part/final.gds; 17415 second copies removed from 152 cells
    handoff_sdc pce_top: PASS 12 sessions
    pce_top func_aged slow: PASS setup -54.313/-54.313 hold +22.838/+22.838 ps, 4403 ports within 0.01 ps and 2e-06 of the slack, worst 0.001 ps (apb_paddr[0] max)
    handoff_views pce_top: FAIL 3 sessions
    pce_top func_aged slow: FAIL port slack differs by up to 11.076 ps, past its bound at apb_paddr[10] min: +61.633 against +71.802; setup -54.313/+5.266 hold +22.838/+51.682 ps, 4314 ports
    pin_order pce_top: PASS 4405 pins match build/handoff/pce_top/pce_top.lef; west 2052, east 2184, north 166, notch 1; doc/pin_order.rst written

The top's views miss their bounds at the APB ports, as on run ``signoff_s1``'s top but by more (11.1 ps
pessimistic setup and 10.2 ps optimistic hold at slow on the inputs, against 8.3 and 4.3 ps at TT then),
and on the setup of ``mtx_ready`` by 0.7 ps. The pin order document was written again from this database;
no pin moved.

6 Sign-off again with the pending rows removed
==============================================

With the rows of routing, clocks and the record removed and ``runs/signoff.csv`` holding the figures of
section 3, the sign-off of the same database, without ``--record``::

    PASS  ir           2 of 2 items passed, 2878 s
    PASS  clocks       32 of 32 items passed, 3423 s
    PASS  routing      6 of 6 items passed, 4187 s
    PASS  drc          3 of 3 items passed, 4782 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN pce_top (not signed off): 27 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Everything that fails is on the pending list: setup in ``func_aged`` at SS and the data slew pins, with
the figures of section 3. The run took 80 minutes at 8 threads.
