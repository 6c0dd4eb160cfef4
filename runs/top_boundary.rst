==========================================================
Top ECO and boundary registers on the partitions' legs
==========================================================

This record covers three runs of the top on the partition of run ``signoff_s2``. Run ``top_grt_p1``
(``runs/signoff_s2.rst``, sections 2.5 and 2.7) went through the top's ECO stage for the first time.
Runs ``top_boundary`` and ``top_boundary_rm`` were placed again from ``top_grt_p1``'s floorplan with the
boundary registers of each partition clocked from that partition's leg of the H-tree, and differ only
in buffer removal at global route. All three were driven by ORFS's targets with the commands of
``flow/pce_top/rules.mk``, in clones of their own. Slack is in ps, at SS in ``func_aged`` unless named.

1 ECO stage on run top_grt_p1
=============================

1.1 First attempts
------------------

The first attempt stopped in the slew step, before any repair::

    [WARNING STA-0363] pin 'mtx_data[111]' not found.
    Error: eco_route.tcl, 185 Invalid method. Must be one of: configure cget -acquire -disown ...

The branch step sources the clock scripts, whose own ``load_slew`` works on database nets and replaced
the stage's procedure of the same name, and the six ports over the slew limit were looked up as pins.
The stage's procedure is now ``data_load_slew``, names are matched literally, and a port's driver is
found through its net (commit 1cff353).

The second attempt read 241 pins over the slew limit on the final stage's extraction. The slew step
gave 180 drivers a faster cell, and 135 of them then read at most 80 ps on the kept wires. Design repair
buffered the other 51 nets, timing repair took setup from -36.3 to +5.1 ps with 264 resized cells (107
larger, 157 in a faster Vt), and hold repair added 4 buffers (+5.2 ps). The 733 changed nets then lost
their wires. Routed between the kept wires of every other net, they did not converge. The table below
gives the router's counts.

==================================  =====================================================
Router run                          Violations after each pass, and its end
==================================  =====================================================
Changed nets                        6,228, 142, then DRT-1231 on ``u_regs/pilot[3][21]/SI``
Again, that pin's net cleared       6,389, 286, 209, 158, ..., 160 after 36 passes, then
                                    DRT-1231 on ``u_regs/pilot[6][27]/SI``
==================================  =====================================================

The stage's retry on DRT-1231 (commit ed27c79) ran here for the first time and worked as written, but
every retry starts the router's passes again, and the count stayed near 160 on M2, M3 and the V5 and V6
cuts. The attempt was stopped by hand during the third router run.

1.2 The whole top routed again
------------------------------

With ``ECO_ROUTE_ALL`` set (``flow/pce_top/eco.mk``), every net of the top gives up its wire and keeps its
global-route guides, the changed nets take new guides from the incremental global route, and the router
routes the whole top again, as the route stage did, where it ended with one violation. Nets named in the
route stage's own violations are routed again in either mode (``ECO_DRC_REPORT``). The third attempt
repeated the repairs of the second exactly and handed 118,337 nets to the router::

    [INFO FLW-1113] eco_route.tcl: 1 more nets from the router's violations
    [INFO FLW-1103] eco_route.tcl: 734 changed nets, 113409 cells held in place
    [INFO FLW-1104] eco_route.tcl: 118337 nets without wires go to the detailed router

The router converged as the route stage had, to one violation after 57 passes: the same M6 short of
net130653 against ``u_part2``'s obstruction, now at y 536.3 um. The whole ECO took 1 h 15 min at 8
threads. Its extracted result was far worse than its input::

    corner      setup WNS      setup TNS     hold WNS       hold TNS
    slow           -165.1        -2328.0         13.0            0.0
    fast            181.4            0.0          3.7            0.0

    wire182425/A                           80.00  699.61 -619.61 (VIOLATED)

The buffers that design repair had put on lane 3's long nets were HB1xp67 delay cells, 60 to 80 um from
their loads. The ECO session reads the database itself, so none of the flow's stages had set the
platform's dont-use list, which bars every ``*xp*`` cell. The stage now sets it (commit b4bae06). Setup
repair's +5.1 ps had been read with the new nets on wire-load estimates.

1.3 Branch step on the routed top
---------------------------------

Run ``top_boundary``'s ECO then stopped in the branch step::

    [INFO RSZ-0026] Removed 1 buffers.
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Here the register branch arrived late after extraction, so the step took a delay buffer off it, inside the
incremental global route, which then found a net whose route no longer reached its pins. Run ahead of the
incremental route, the step completed on the same database (a probe: 2 delay buffers off the register
branch, 7 changed on the lane and boundary runs). The stage now runs it there (commit 5b0a331).

The slew step then stopped on ``u_part3/smp_out_data[70]``, a partition pin that the timer's pattern
lookup did not find, and on registers whose database names escape their brackets. Pins and ports are now
found exactly in the database (a probe: 189 drivers from 299 pins). The next attempt repaired and routed:
slew drivers resized and 73 buffers on 82 nets, setup repair to -25.7 ps with two endpoints left (both
scan inputs behind lockup latches, section 2.3), 1,265 hold buffers to +5.0 ps, and the router's passes
ended with no violation. The stage then stopped on its own check::

    [INFO FLW-1103] eco_route.tcl: 5331 changed nets, 108312 cells held in place
    [ERROR FLW-1106] eco_route.tcl: the design has unrouted nets after the ECO

The nets that the branch step changed ahead of the incremental route had no global route, so they
reached the router without guides. The stage now connects one load of each of them again once the
incremental route has started, which marks them for it::

    [INFO FLW-1116] eco_route.tcl: 13 nets of the branch step handed to the incremental route

That attempt was killed by the kernel for memory in its detailed route (18.5 GB, beside the sign-off
runs of section 3), so whether those nets now route is not yet known.

2 Boundary registers on the partitions' legs
============================================

2.1 Cause
---------

In runs ``signoff_s2`` and ``top_grt_p1`` timing repair at global route began at -135 ps and hold repair
held at -47 ps on the configuration read-back into ``u_regs`` for hundreds of iterations, and the stage
took 2 h 33 min. A probe of ``top_grt_p1``'s clock tree stage (placement parasitics, SS, latest arrival
with the aged derate) groups the registers of the builder's tree by unit. The table below gives the
clock arrival of the groups that border the partitions.

=================================  =========  ===================  ===================
Group                              Registers  Arrival (ps)         Place, y (um)
=================================  =========  ===================  ===================
Partition ``clk`` pins             4          490.0 to 498.4       east edges
``u_regs``, configuration ports    170        754.8 to 936.9       118 to 739
``u_gather``                       337        754.1 to 932.3       144 to 781
``u_interp``                       1,011      719.8 to 805.3       347 to 501
=================================  =========  ===================  ===================

The builder's tree for the top's registers starts at the ``clk`` pin on the notch and spans the whole
column, so its leaves at the south end, beside ``u_part0``, are its deepest. There the read-back and
estimate capture registers of ``u_part0`` sat about 170 ps after the partitions' register mean.

2.2 Change
----------

A top register that exchanges data with one partition only, through buffers and inverters alone, and
lies within 100 um of that partition's south and north edges now leaves the builder's tree for a run of
its own from the partition's lane tap (``flow/pce_top/clock_branches.tcl``, ``pre_cts.tcl`` and
``post_cts.tcl``). The run is balanced to the partition's register mean by delay buffers like the lane
runs, at every stage that balances them, and the scan stitch takes its registers as a branch of their
own. Registers shared by several partitions (the configuration write bus, the coefficient bus and the
partition reset, 76 registers near the column's middle) stay on the builder's tree. The clock tree stage
of run ``top_boundary`` reports::

    [INFO FLW-0728] pre_cts.tcl: partition boundary registers taken off the tree, 61 83 83 81 by lane
    [INFO FLW-0745] post_cts.tcl: 61 boundary registers of u_part0 from its lane tap, 4 leaves in 1 bands at (177.0, 202.9) um
    [INFO FLW-0737] post_cts.tcl: clk_lane0_boundary_1, 61 registers, 10 delay buffers, 6.1 ps at SS and -6.5 ps at FF from u_part0's register mean
    [INFO FLW-0737] post_cts.tcl: clk_lane2_boundary_1, 83 registers, 13 delay buffers, 10.8 ps at SS and -6.0 ps at FF from u_part2's register mean

Without its far leaves, the builder's tree arrived 99.8 ps before the partitions' mean and took five
delay buffers ahead of its root (15.3 ps at SS and -20.7 ps at FF after them).

2.3 Global route
----------------

The global route stage first stopped on its own check of the lane runs (FLW-0755, 13 runs where it
expected 9), which commit d710ea5 corrects. The table below compares the stages of the three runs.

==============================  ====================  ====================  ====================
Global route stage              ``top_grt_p1``        ``top_boundary``      ``top_boundary_rm``
==============================  ====================  ====================  ====================
Timing repair at the start      -133.8 ps             -127.7 ps             -127.7 ps
Timing repair (setup and hold)  8,587 s               956 s                 1,286 s
Whole stage                     9,175 s               1,450 s               1,832 s
Setup after the stage           -19.5 ps (TNS -784)   -34.6 ps (TNS -391)   -119.5 ps (TNS -4,157)
Hold after the stage, SS / FF   +9.8 / +9.2 ps        +11.3 / +5.2 ps       +10.8 / +4.6 ps
==============================  ====================  ====================  ====================

With the boundary registers on their partitions' legs the stage takes 24 minutes instead of 2 h 33 min,
and hold repair no longer holds on the read-back. Setup at its end is 15 ps worse, on other paths: the
worst endpoint is a scan input behind a lockup latch (``u_regs/cfg_rdata_entry[25]/SI``, -34.6 ps), a
link from ``u_part1``'s boundary branch to ``u_part0``'s that the flow times at the functional period and
sign-off times only in the shift modes, followed by the stream's port registers from ``mtx_ready``
(-23.5 ps). Lane 3's outputs are no longer among the five worst.

2.4 Detailed route and final stage
----------------------------------

Run ``top_boundary``'s detailed route, at 5 threads beside other runs, took 1 h 14 min and ended with no
violation, the first top to do so. Its passes read 11,054, 1,167, 499, 15, 3, 3 and then one or two until
the twenty-sixth, which read none. Its final stage (extracted parasitics) reads::

    corner      setup WNS      setup TNS     hold WNS       hold TNS
    slow            -31.9        -2187.4          5.8            0.0
    fast            144.4            0.0          4.4            0.0

The five worst setup endpoints are lane 3's output registers again (-31.9 ps, against -45.4 ps in
``top_grt_p1``), and 299 pins are over the slew limit, led by the nets of section 2.6. The layout picture
is ``runs/pictures/pce_top_routed_boundary.png``.

2.5 Buffer removal at global route
----------------------------------

Run ``top_boundary_rm`` sets ``TOP_GRT_BUFFER_REMOVAL``: timing repair may remove buffers, and design
repair on placement parasitics then runs again for the slews left. Timing repair ended at -28.6 ps, but
the second design repair found 291 slew violations and inserted 587 buffers, on the nets that timing
repair had just shortened, and setup fell to -119.5 ps on ``cfg_wdata`` into ``u_part0``. The run was
stopped in its detailed route, and the flow's default stays off.

2.6 Slew left by design repair on placement parasitics
-------------------------------------------------------

Both global route stages end with nets far over the slew limit on the global route's parasitics
(``wire160908/A`` 287.4 ps, ``place135031/A`` 231.7 ps in ``top_boundary``). Design repair read
placement parasitics, whose wire is the pins' bounding box, and these nets are routed around the
partitions, where the top has no signal layer below M7. The same nets lead the 241 slew pins of
``top_grt_p1``'s final stage, and are left to the ECO stage.

3 Sign-off on run top_boundary's final stage
============================================

``signoff run signoff/pce_top.toml -D build=...`` judged the final stage, before the ECO stage, with the
partition of run ``signoff_s2``. The kernel killed the whole run for memory (26 GB) after its mutants
check; the routing, clock,
constraint, LVS and level checks were then started again with ``--only``, and the DRC deck alone;
of these only LVS had ended when this was written. The table below gives the checks that ended.

================  ========  ============================================================================
Check             Verdict   Figure or item
================  ========  ============================================================================
lock, size,       PASS      as before
structure,
design, equiv,
rtl, crossings
bench, gatesim    PASS      13 of 13 and 18 of 18 runs
coverage,         PASS      mutants survivors 94, 106 and 108 (control), within the bars
mutants
placement, grid,  PASS
macros, power,
parasitics,
corners
ir                PASS      1.13% on VDD and on VSS, against 1.5%
lvs               PASS      7 of 7 items, the first LVS of the top to end
slack             OPEN      setup -31.9 ps, SS ``func_aged``, 177 of 14,964 endpoints, TNS -2,013 ps;
                            every hold check met
electrical        OPEN      299 data pins over 80 ps at SS (worst 302 ps), 100 at TT, 79 at FF
================  ========  ============================================================================

Sign-off's functional modes hold ``scan_en`` at 0 by case analysis, but the kit's scan flop has a setup
check on SI without a condition, so sign-off times scan links at the functional period::

    slack  max  setup  0  -0.026239  u_regs/cfg_rdata_entry[25]$_DFF_P_/SI  clk_scan_lockup_7/Q

This is the link from ``u_part1``'s boundary branch to ``u_part0``'s, which the stitch order of commit
a8faf7a shortens. The project's own trunk check reads 94.6% of 11,293.9 um on M6 and M7 against 95%
(``make clock-layers-top``), with every trunk net routed.
The project's clock check on the same stage (``make clock-tree-top``, SS, ``func_aged``) reads the port
registers -68.9 to +25.4 ps about their mean of 645.7 ps, against 30 ps, and the four partitions'
register means 631.9, 641.9, 650.7 and 661.0 ps from ``u_part0`` to ``u_part3``: the H-tree's legs
differ by 29 ps after extraction, where the clock tree stage balanced them on placement estimates.
