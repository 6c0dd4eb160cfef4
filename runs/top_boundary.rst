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
check. The routing, clock, constraint, LVS and level checks were then run again with ``--only``, and the
DRC deck alone; the DRC deck was stopped with its session and has not been run to its end on this top.
The table below gives the checks that ended.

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
routing           PASS      every item; the check fails only on the pending row written for run
                            ``signoff_s1``, under which nothing fails now
sdc, exceptions,  PASS
constrained
clocks            OPEN      port skew 58.4 ps against 47.1 ps (5% of the period) at SS, 513 of 2,190
                            port registers over, ``u_out_retime/smp_out_valid[1]`` at 527.9 ps against
                            the mean of 586.3 ps; clock pin slew 50.6 ps against 40 ps at TT on
                            ``u_part3/clk`` and the APB reset synchronizer, 15 pins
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

4 Clock balance and clock slew after extraction
===============================================

4.1 Cause
---------

Sign-off's clock check on run ``top_boundary``'s final stage (section 3) reads the port registers up to
58.4 ps from the mean against 47.1 ps, and 15 clock pins over 40 ps at TT (45 at SS in its slew report).
Three causes were read on that stage.

- The top set its register branch and lane runs to a partition pin's arrival plus the middle of the
  view's clock tree path window, 281.0 ps at SS. That window is underated, and the partition's registers'
  mean clock arrival, midway between early and late with the SDC's derates as the port budgets count it,
  is 289.9 ps (probe on the partition of run ``signoff_s2``; 180.3 against 178.3 ps at FF).
- The H-tree's legs are of equal length, but after extraction the clk pins of ``u_part0`` to ``u_part2``
  reached 21.0, 16.1 and 6.9 ps before ``u_part3``'s. The clock tree stage had balanced them on placement
  estimates.
- The last net of each leg ran 54 um along the partition's east edge to its clk pin. A net that ends on
  the block's clock pin is a leaf to the global router, which gave it no clock layer, and it was routed
  on M2 and M3::

      clk_htree_lane3_2_net  M3 51.3 um  M2 13.4 um  M6 16.7 um  M5 3.1 um  M4 0.9 um
      SLEW u_part3/clk 52.862457 (SS)

  The flow's own slew report did not show these pins: ``report_check_types`` leaves out the SDC's
  ``set_max_transition -clock_path`` limit, and design repair does not touch clock nets.

4.2 Changes
-----------

- Each propagated partition view now carries the registers' mean clock arrival in its heading
  (``flow/scripts/block_views.tcl``), and the top's branch steps balance to it (commit aab6cc8). The
  view's arcs are unchanged.
- The ECO's branch step puts delay buffers ahead of the H-tree buffer that drives each earlier
  partition pin, before the register branch and lane runs are set (commit 7639133).
- The ECO reads each clock net against the SDC's clock path limit and gives an over-limit net the first
  stronger driver of the same Vt (commit 14ee718). Read at every load, this changed the signed-off
  partition in the clone ``rel1``: buffer inputs inside its tree read up to 56.3 ps where every sink met
  the limit, and one BUFx16f became a BUFx24. The step now reads the register and block clock pins only,
  as sign-off's clock pin check does, and finds nothing to change on the partition of run ``signoff_s2``.
- The H-tree's last buffer of each leg stands level with the partition's clk pin, so the 54 um run is a
  trunk between two buffers and the pin's own net is 3.6 um long (commit c669e21).

4.3 ECO stage on run top_boundary
---------------------------------

The ECO was run three more times on ``top_boundary``'s final stage, at 7 threads beside other runs. The
table below gives each attempt.

=====================  ==================================================================================
Attempt                Outcome
=====================  ==================================================================================
``eco``, commit        Branch step 9 delay buffers, 1,265 hold buffers, detailed route to 0
fecab30                violations in 56 minutes, then FLW-1106 (unrouted nets, not named); no database
                       was written
``eco2``, legs on the  Leg delay buffers on the partitions' pins: 2 new nets without global route;
partition pins         the stage now stops on them before the detailed route (FLW-1117, ten minutes in)
``eco2``, legs ahead   1 leg net without global route (``net176926``, ``u_part1``'s leg), again with no
of the H-tree buffer   message from the incremental route; such nets now take guides over their pins
``eco3``               See below
=====================  ==================================================================================

The clock step of ``eco3`` found 11 clock drivers over the limit and took them to BUFx24; the slews moved
by 1 to 6 ps (``clk_htree_lane3_2``: 52.9 to 51.8 ps; ``clkbuf_3_1_0_pclk``: 55.9 to 49.9 ps), since these
nets are set by their wire. The branch step then read::

    [INFO FLW-0761] branch_balance.tcl: extracted u_part0 clk pin 29.5 ps before the latest, 1 delay buffers
    [INFO FLW-0761] branch_balance.tcl: extracted u_part1 clk pin 20.2 ps before the latest, 1 delay buffers
    [INFO FLW-0758] branch_balance.tcl: extracted register branch 16.9 ps from the partitions' mean, 1 delay buffers of 24.1 ps moved
    [INFO FLW-0759] branch_balance.tcl: extracted clk_lane0_data_1 -49.1 ps from u_part0's register mean, +2 delay buffers

With the lanes at their partitions' means, setup repair left only the two scan links behind lockup
latches (-34.3 ps with the 5 ps margin, ``u_regs/cfg_rdata_entry[25]/SI``), and hold repair needed 120
buffers against 1,265 in the first attempt.

4.4 Legs ending level with the pins (exp6)
------------------------------------------

Run ``exp6`` took ``top_boundary``'s placement through the clock tree and global route stages with each
leg's last buffer beside its partition's clk pin and the views' registers' mean, at 4 threads. The table
below compares the global route stages.

==============================  ====================  ====================
Global route stage              ``top_boundary``      ``exp6``
==============================  ====================  ====================
Setup, SS                       -34.6 ps (TNS -391)   -40.0 ps (TNS -684)
Hold, SS / FF                   +11.3 / +5.2 ps       +12.6 / +9.2 ps
Overflow                        0                     0
Leg nets to the clk pins        54 um, on M2 to M6    3.6 um; the 54 um run on M7
==============================  ====================  ====================

The worst setup endpoint of both is the scan link behind a lockup latch that the stitch order of commit
a8faf7a shortens (``exp6`` used ``top_boundary``'s placement, stitched before that commit). The trunk
nets that ``top_boundary`` had routed on M4 and M5 (``clk_lane1_tap_net``, 72 um, and
``clk_lane2_boundary_1_net``, 23 um) have M6 and M7 guides in ``exp6``. Lane 3's data run took no delay
buffer at the clock tree stage and read 40.2 ps late at global route with none to take off, because the
partition's own path behind the tap is now shorter; its tap was moved one buffer higher (``exp6b``).

Run ``exp6b`` repeated ``exp6`` with lane 3 tapped one buffer higher, at the input of
``clk_htree_north_4`` (commit 6805dd9). Lane 3's data run took 3 delay buffers at the clock tree stage,
and the global route stage took 2 off and left it 8.1 ps early at SS::

    [INFO FLW-0756] post_global_route.tcl: clk_lane3_data_1, -2 delay buffers, -8.1 ps at SS and 9.2 ps at FF from u_part3's register mean

Its global route stage ended at setup -66.4 ps (TNS -5,604 ps) on the stream's ``mtx_data`` registers,
which hang on lane 3's tap, against -40.0 ps in ``exp6``; hold +10.5 and +10.0 ps, no overflow. The
register branch, which clocks the table SRAMs that feed those registers, ended 45.6 ps after the
partitions' mean against a target lead of 37.0 ps, so the stream's paths from the SRAMs start later
against a capture clock that the lane balance now holds at ``u_part3``'s mean. This is not yet
repaired.

4.5 ECO stage result
--------------------

Attempt ``eco3`` (commits 7639133 and 14ee718, with the registers' mean in the views) ran at 10 threads
and is the first ECO of the top to write its database: 883 changed nets, 120 hold buffers, one net
given guides over its pins (FLW-1117, ``u_part1``'s leg), the detailed route of every net ended with no
violation, and no net was left unrouted. Its extracted final stage is worse than its input, as the table
below shows.

==============================  ======================  ======================
Final stage                     ``top_boundary``        ``eco3``
==============================  ======================  ======================
Setup, SS                       -31.9 ps (TNS -2,187)   -76.2 ps (TNS -710)
Hold, SS                        +5.8 ps                 +23.2 ps
Hold, FF                        +4.4 ps                 -13.6 ps (TNS -2,500)
==============================  ======================  ======================

The worst setup endpoints are lane 3's output registers (``u_out_retime/smp_out_data[1997]``,
-76.2 ps), which the ECO's setup repair had left met: with every net routed again, the repair's view
of the lane 3 nets on the final stage's extraction no longer holds. Sign-off on that stage (``--only
slack,electrical,clocks``) reads::

    fail setup/func_aged/SS: -0.076239 ns (at least 0), u_part3/smp_out_data[461] to u_out_retime/smp_out_data[1997]$_DFF_P_/D; 60 of 14964 endpoints miss, by 0.7055 ns in all
    fail hold/func_aged/FF: -0.013552 ns (at least 0), u_stream/slot[182]$_DFFE_PP_/QN to u_stream/mtx_data[52]$_DFFE_PP_/D; 249 of 15001 endpoints miss, by 0.9648 ns in all
    fail slew/func_aged/SS: 148 pins over; worst wire177012/A 0.2849 ns (at most 0.08)

The hold misses are the stream's paths from its slot registers, on the register branch, which the branch
step made one delay buffer earlier, into its port registers on lane 3's tap, which it made one delay
buffer later. Hold repair had ended at +5.0 ps over every endpoint, on the session's estimates of the
new clock nets. The slew misses fell from 299 to 148 pins. Sign-off's clock check passes the port skew, and 14 clock pins
remain over 40 ps at TT, worst 47.3 ps on the APB reset synchronizer. The ECO stage therefore
completes on the top but does not yet close it; ``runs/runs.rst`` lists the run as ``top_boundary_eco3``.

Its clock did improve. The project's clock check reads the port registers -34.3 to +20.2 ps about their
mean of 660.3 ps against 30 ps (input: -68.9 to +25.4 ps), and the partitions' register means 657.2,
670.3, 656.5 and 668.3 ps (input: 631.9 to 661.0 ps), so the legs now lie within 13.8 ps; the delay
buffer of 24.1 ps is the step that is left. The trunk share is 94.4% of 11,309.6 um (``make
clock-layers-top``).

4.6 New nets without parasitics in the ECO
------------------------------------------

The ECO session read the final stage's extraction and nothing else, so the resizer had no source of
parasitics of its own. Every net that a repair or the branch step made or changed was timed with no wire
(the session printed ``EST-0027 no estimated parasitics. Using wire load models`` three times in
``top_boundary_eco3``). Design repair sized its new buffers for no wire, which is why the ECO's own
buffers (``wire175607`` to ``wire177012``) head sign-off's slew list of that run, setup repair left lane 3
met where extraction read -76.2 ps, and hold repair read the delay buffers' new clock nets with no wire. A
probe on the routed partition showed the two states: with the extraction alone a buffer's new net read
0.0000 fF of wire, and with a placement estimate under the extraction it read 0.23 fF while an
untouched net kept its extracted 0.068 fF.

The ECO now works in two parts (commits 3b154aa and 7f3636f). On the extraction alone it sizes the clock
and data drivers that are over the slew limit, whose wires it keeps. Then ``estimate_parasitics
-placement`` sets the resizer's source, the extraction is read over it, and each net whose pins changed
takes its estimate again (FLW-1122). This is repeated once the branch step's nets are handed to the
incremental route. The estimate also clears the resizer's record of nets edited in the database, on
which its next command stopped with ``EST-0104 inconsistent parasitics state`` in the first attempt. Setup
repair now skips buffer removal, which stopped the incremental route with ``GRT-0703`` in the second.

A clock leaf that the strongest driver leaves over the limit is now split (commit 6097ef8): a second
driver of the same cell on the same input net takes the half of the sinks farther from the first. On
``top_boundary``'s final stage the step read::

    [WARNING FLW-1120] eco_route.tcl: clock net clk_htree_lane3_2_net at 51.8 ps has 1 sinks and is not split
    [INFO FLW-1121] eco_route.tcl: clock net clk_stream_leaf_4_net split, sink slew 22.2 and 29.6 ps
    [INFO FLW-1121] eco_route.tcl: clock net clknet_3_1_0_pclk split, sink slew 26.5 and 14.7 ps

The leg nets to the partitions' clk pins, with one sink each, are those that the H-tree of commit c669e21
shortens.

Run ``top_boundary_eco4`` is this ECO on ``top_boundary``'s final stage, at 6 threads beside other runs
(1 h 21 min). Setup repair started from -64.5 ps on its own estimates, where ``eco3`` had read its lanes
met, and left only the two scan links; hold repair added 856 buffers to +5 ps, most of them on
``u_part1``'s sample inputs, whose leg the branch step made one delay buffer later. The detailed route
of every net ended with no violation. The flow's final reports on the extraction (``6_final_summary.rpt``)
compare as below.

==============================  ======================  ======================  ======================
Final stage                     ``top_boundary``        ``eco3``                ``eco4``
==============================  ======================  ======================  ======================
Setup, SS                       -31.9 ps (TNS -2,187)   -76.2 ps (TNS -710)     -62.7 ps (TNS -769)
Worst lane 3 output register    -31.9 ps                -76.2 ps                -39.9 ps
Hold, SS                        +5.8 ps                 +23.2 ps                +13.0 ps
Hold, FF                        +4.4 ps                 -13.6 ps (TNS -2,500)   -0.2 ps (one endpoint)
Worst data slew, SS             302 ps                  285 ps                  199 ps
==============================  ======================  ======================  ======================

The worst setup endpoint of ``eco4`` is the scan link behind a lockup latch
(``u_regs/cfg_rdata_entry[25]/SI``) that the stitch of commit a8faf7a shortens in later builds. Hold
now holds within a fraction of a ps at FF. Lane 3's outputs and the slew of the ECO's own buffers remain:
a placement estimate misses the detours round the partitions. Two attempts to give the repairs a global
route instead failed on ``top_boundary``'s final stage: ``estimate_parasitics -global_routing`` after the
incremental route had been ended and started again found no routes (``EST-0005``), and a global route of
the whole top in the ECO session left routes missing to 1,000 pins and stopped design repair
(``RSZ-0074``). The ECO therefore keeps the placement estimate.
