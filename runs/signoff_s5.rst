==============================================
Run s5: the top of the mended RTL laid out
==============================================

Run ``signoff_s5`` lays out the top of the RTL of commit 38ae37a again, from global placement on, after the
two faults that stopped run ``signoff_s4``'s top were found and fixed in the flow. It ran in run
``signoff_s4``'s clone, pulled forward to each commit named below, so every stage whose inputs had not
changed was kept: the partition (signed off in run ``signoff_s4``), and the top's synthesis and floorplan.
The top's flow ran at 8 threads. Slack is in ps, at SS in ``func_aged`` unless named.

=========================================  ============  ===================================================
Part                                       Commit        Note
=========================================  ============  ===================================================
Top global placement to clock tree         117aa34       buffer beside each long register output
Top global route, first pass               8b2799d       hold on the pins with setup slack
Top global route onward                    8a84b51       setup repaired again after hold repair
ECO                                        3d625d2       buffer limit on the ECO's hold repair
=========================================  ============  ===================================================

Commit 5b174a8, which passes over only the buffer limit's error (RSZ-0060) in the global route stage's
hold repair where 8a84b51 passed over any error, came after that stage had run; the stage met only that
error.

1 Placement
===========

After global placement run ``signoff_s4`` read +8.9 ps on the path from the pilot register
``u_coef_dist/pilot_real[15]`` to ``u_coef_dist/partial_rr[74]``, and -187.7 ps once design repair and
detailed placement had run. Design repair had strung eleven BUFx2 along the 92 um from the register to the
multiplier's buffer tree, each driving about 2 fF (8 um of wire), 280 ps in all::

     3    2.4   40.6   70.5   70.5 v u_coef_dist/pilot_real[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1    1.9   15.5   35.9  106.4 v u_coef_dist/load_slew174940/Y (BUFx2_ASAP7_75t_L)
     1    2.0   14.8   28.8  135.2 v u_coef_dist/wire174939/Y (BUFx2_ASAP7_75t_L)
     ...
     1    2.1   13.6   23.3  347.6 v u_coef_dist/wire174930/Y (BUFx2_ASAP7_75t_L)

Repeated on that run's global placement in a separate session, design repair gave the same chain with the
flow's dont-use list loaded. With a BUFx6f inserted beside the register to drive the net, it put two BUFx4f
on the same net, each driving 8.4 fF, and the path read -18.8 ps. Design repair spaces repeaters by what
the net's own driver can carry, and an SDFHx1 carries little. The same session with a BUFx6f beside each of
the 212 top registers whose output spans 20 um or more gave:

==========================================  ================  ================
Design repair after global placement        As run            Buffer at long
                                                              register outputs
==========================================  ================  ================
Buffers inserted                            13,626            12,630
Worst setup slack (ideal clock)             -189.5            -54.6
Total negative slack                        -4,974            -219
==========================================  ================  ================

``post_global_place.tcl`` now adds that buffer (commit 117aa34); it found 211 such registers in this run.
Global placement itself is unchanged, and gave the same figures as run ``signoff_s4``.

2 Clock tree
============

The clock tree stage closed setup to -0.7 ps, where run ``signoff_s4`` had read -70.1 ps::

    corner      setup WNS      setup TNS     hold WNS       hold TNS
    slow             -0.7           -2.0         12.8            0.0
    fast            139.9            0.0         -5.5          -22.1

Its timing repair took 682 s. The register branch took 5 delay buffers and ended 23.6 ps behind the
partitions' mean at SS and 10.3 ps ahead at FF, as in run ``signoff_s4``.

3 Global route
==============

In run ``signoff_s4`` hold repair at global route stalled at -36.6 ps on ``u_stream/mtx_last`` for 490
iterations. The same stage, run again on that run's clock tree database with setup repair alone, showed
why. After setup repair every hold miss at FF was at a stream port register (-27 to -50 ps), and the
worst was::

    u_stream/data_last$_DFF_P_/CLK                  343.9   register branch
    u_stream/mtx_last$_SDFFE_PN0P_/D                420.9   data arrival
    u_stream/mtx_last$_SDFFE_PN0P_/CLK              459.7   lane 3's stream run
    slack                                           -49.6

At FF the stream run, mostly trunk wire, reaches its registers 116 ps after the register branch, mostly
cells, although both are balanced at SS. The last three gates before ``mtx_last`` also carry ``mtx_ready``'s
setup path, which has the 420 ps input budget, so a delay in front of the register breaks that path, and
hold repair, which delays at the endpoint, finds no move there and adds buffers elsewhere. The path's
input ``u_stream/_5275_/A``, which only ``data_last`` reaches, had 686 ps of setup slack.

``flow/scripts/hold_on_slack.tcl`` (commit 26939cf) takes each endpoint whose own input lacks the setup
slack for the delay it needs (2.5 times the hold miss, the SS cost of an FF delay) and puts a chain of
BUFx2, one per 10 ps missed, on the input pin of its worst hold path with the most setup slack. At global
route it runs in up to four rounds between setup repair and hold repair, since an endpoint reached from
several registers needs one round per path; hold repair then stops at 0.5% of the instances in buffers
rather than stall. In this run:

::

    [INFO FLW-1200] hold_on_slack.tcl: 41 pins take 77 buffers, 634 endpoints left to repair_timing's hold repair, 0 without a pin
    [INFO FLW-1200] hold_on_slack.tcl: 21 pins take 38 buffers, 648 endpoints left to repair_timing's hold repair, 0 without a pin
    [INFO FLW-1200] hold_on_slack.tcl: 10 pins take 16 buffers, 655 endpoints left to repair_timing's hold repair, 0 without a pin
    [INFO FLW-1200] hold_on_slack.tcl: 5 pins take 8 buffers, 657 endpoints left to repair_timing's hold repair, 0 without a pin

Hold repair then started at -4.9 ps (TNS -92 ps, 659 endpoints within the 10 ps margin) instead of -49.6
ps (TNS -3,524 ps, 1,403 endpoints).

The first pass of the stage (commit 8b2799d) then ran hold repair to its buffer limit (659 buffers, worst
hold +9.5 ps, inside the 10 ps margin), and ended with hold met but setup at -51.2 ps (TNS -1,690 ps),
where setup repair had left +0.01 ps. The worst endpoints were lane 3's output registers and the stream's
port registers: the hold buffers, their legalization and the reroute of the moved nets had cost setup on
paths that run through the corridor and the stream's crowded north end. Lane 3's worst path from
``u_part3`` runs through twenty buffers, one of them a BUFx3 driving 21.5 fF (92 ps). A second setup repair
now follows hold repair (commit 8a84b51), and the stage was run again:

==================  ==========  ==========  ==========  ==========  ==========  ====================
Global route        Setup SS    TNS         Hold SS     Hold FF     Overflow    Time
==================  ==========  ==========  ==========  ==========  ==========  ====================
First pass          -51.2       -1,690      +13.5       +9.5        0           19:37 to 20:13
With setup again    -1.1        -1.1        +13.5       +7.4        0           20:14 to 20:48
==================  ==========  ==========  ==========  ==========  ==========  ====================

The second setup repair took 56 s. Global route ends with one endpoint short by 1.1 ps (``u_part0``'s
``coef_data[9]``) and no overflow, the best of any top so far (run ``signoff_s3`` read -7.8 ps).

4 Detailed route and final stage
================================

The detailed route took 61 minutes and ended with one violation, as in run ``signoff_s3``, which the ECO's
detailed route then clears. The final stage's report, on the extraction::

    corner      setup WNS      setup TNS     hold WNS       hold TNS
    slow            -50.5        -4831.5         -5.4          -15.9
    fast            173.8            0.0         -3.7           -3.7

Every one of the worst setup endpoints is an output register of lane 3 (``smp_out_data[2015]`` -50.5 ps,
``[1623]``, ``[1587]``, ``[1954]``, ``[1824]``), whose paths from ``u_part3`` run about 490 um of top wire
through the corridor. Run ``signoff_s3``'s final stage read -38.5 ps (TNS -4,071 ps) on the same paths.
The final stage's own drop analysis read 1.30% on VDD.

5 ECO
=====

The top's ECO stage (one pass, 8 threads) took from 22:14 to 23:57, most of it in the detailed route of
every net, which ended with 2 violations. Its hold repair reached the new buffer limit twice, in the
first repair and in the first round on the extraction, and went on::

    [INFO FLW-1101] eco_route.tcl: before the ECO, 198 pins over the slew limit
    [WARNING FLW-0764] eco_branches.tcl: hold repair stopped at the buffer limit
    [INFO FLW-1124] eco_route.tcl: round 1 on the extraction, setup -6.4 ps, hold -10.1 ps, 11 pins over the slew limit
    [WARNING FLW-0764] eco_branches.tcl: hold repair stopped at the buffer limit
    [INFO FLW-1124] eco_route.tcl: round 2 on the extraction, setup -10.7 ps, hold 4.3 ps, 10 pins over the slew limit
    [INFO FLW-1124] eco_route.tcl: round 3 on the extraction, setup 0.8 ps, hold 5.0 ps, 10 pins over the slew limit
    [INFO FLW-1103] eco_route.tcl: 3392 changed nets, 109515 cells held in place

The flow's report on the ECO's own extraction::

    corner      setup WNS      setup TNS     hold WNS       hold TNS
    slow            -16.3          -53.2         24.6            0.0
    fast            180.2            0.0          3.0            0.0

The worst endpoints are again lane 3's output registers (``smp_out_data[1829]`` -16.3 ps, ``[1954]``
-7.7 ps, ``[1587]``, ``[2015]``) and one configuration input of ``u_part0`` (-4.5 ps). Run
``signoff_s3_eco3``'s first pass had read -11.9 ps (TNS -31 ps) in the same report.

6 Sign-off and own checks
=========================

The ECO stage ended at 23:57 in a session that had to land by 00:40, so sign-off's timing and layout
groups ran first (``--only timing,placement,macros,grid,routing,antenna``, which is no sign-off). The
whole sign-off run followed in the next session, from 02:10 to 04:58, at 11 threads, on the same
database and in the same clone at commit 3d625d2::

    PASS  lvs          7 of 7 items passed, 2182 s
    OPEN  electrical   13 of 25 items passed, 2587 s
            fail slew/func_aged/SS: 21 pins over; worst scan_out[6] 0.1028 ns (at most 0.08), mtx_data[67] 0.08881 ns (at most 0.08)
            fail slew/func_aged/TT: 2 pins over; worst scan_out[6] 0.09975 ns (at most 0.08), scan_out[23] 0.08484 ns (at most 0.08)
            fail slew/func_aged/FF: 2 pins over; worst scan_out[6] 0.09794 ns (at most 0.08), scan_out[23] 0.08367 ns (at most 0.08)
    OPEN  slack        83 of 84 items passed, 2590 s
            fail setup/func_aged/SS: -0.016308 ns (at least 0), u_part3/smp_out_data[293] to u_out_retime/smp_out_data[1829]$_DFF_P_/D; 9 of 15015 endpoints miss, by 0.05315 ns in all
    PASS  drc          3 of 3 items passed, 7181 s
    FAIL  clocks       28 of 32 items passed, 7333 s
            fail slew/func_aged/TT: 54.055 ps (at most 40), u_apb_bridge/request_wdata[14]$_DFFE_PP_/CLK; 5 of 6175 pins over
    PASS  ir           2 of 2 items passed, 7434 s
    FAIL  routing      5 of 6 items passed, 10035 s
            fail rules/Short/M6: 2 in build/signoff/pce_top/routing/violations.txt: inst:u_part2 and lane_data[1288] at 175.601 473.616 um, inst:u_part3 and lane_data[2042] at 175.601 739.216 um
    FAIL  record       17 of 18 items passed, 0 s
            fail cell_area_um2: 12818, recorded as 12477 (within 250)
    SIGNOFF FAIL pce_top (not signed off): 24 passed; failed: routing, clocks, record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The slew and clock items of the other three modes read the same pins. Every other check passes: the
design, bench (16 of 16), coverage, mutants, gate simulation, equivalence, crossings, LVS, DRC (no rule
beyond those that stock blocks break, on 696 windows), power, grid, IR drop (1.31% VDD, 1.16% VSS),
constraints and hold in every mode and corner (+3.0 ps at FF).

Three checks fail that run ``signoff_s3_eco3`` passed. The routing check finds the ECO route's two
violations: M6 shorts where top wires of ``lane_data[1288]`` and ``lane_data[2042]`` meet ``u_part2``
and ``u_part3`` at their east edges. The clock check finds five register clock pins over 40 ps at TT
(54.1 ps at ``u_apb_bridge/request_wdata[14]``, and ``request_wdata[10]``, ``u_coef_dist/coef_valid[2]``,
``u_gather/est_request[2]`` and ``u_regs/u_bridge_reset_sync/data_out``). Each hangs on the far half of
a leaf that the ECO split between two drivers: the APB clock's ``clknet_3_1__leaf_pclk``,
``clk_boundary2_leaf_1_net`` and ``clknet_leaf_124_clk_regs``, estimated in the ECO's session at 40.8,
42.4 and 34.8 ps at SS. Once routed they read up to 54.1, 51.8 and 43.2 ps at TT, the corner at which
sign-off's clock check judges them (57.3 and 54.9 ps at SS on the first two). The record check reads the cell area 2.7% above that of run ``signoff_s3_eco3``.

=========================================  ====================  ====================
Sign-off item, top                         signoff_s3_eco3       signoff_s5
=========================================  ====================  ====================
Setup, ``func_aged`` SS                    -19.1, 4 endpoints    -16.3, 9 endpoints
Setup TNS                                  -37.7                 -53.2
Worst hold (FF)                            +6.2                  +3.0
Data pins over the slew limit, SS          24, worst 119.6       21, worst 102.8
Clock pins over 40 ps, TT                  none (36.6)           5, worst 54.1
Routing violations                         0                     2
IR drop, VDD / VSS                         1.31% / 1.13%         1.31% / 1.16%
=========================================  ====================  ====================

The project's own checks on the ECO's database:

==================  ======================================================================================
Check               Result
==================  ======================================================================================
SLVT share          PASS, 13.3% (limit 32%)
Trunk share         PASS, 95.9% of 11,068.9 um on M6/M7 (limit 95%)
Channels            PASS, widest plain channel 7.56 um (limit 12 um)
Clock tree          PASS, port registers -26.9 to +17.5 ps about their mean of 638.2 ps (limit 30 ps)
Scan shift          PASS, 40 chains hold 48,334 of 48,334 scan flops, 89 to 1,318 a chain
Flat timing         FAIL, no result for ``func_aged`` at fast (the session was killed for memory when
                    four flat sessions ran beside sign-off); the other seven: setup -14.8 ps
                    (``func_aged`` slow, TNS -43.9 ps), hold +3.1 ps (``shift_aged`` fast), every
                    register behind a clock gate timed
==================  ======================================================================================

Lane 3's output paths from ``u_part3`` remain the top's setup limit, as in every run before: about 490 um
of top wire through the corridor on a chain of about twenty repeaters, several of them piled within a
few microns of each other (``runs/signoff_s5_eco2.rst``, section 1). The hand-off of this top was not
built, and the session of flat timing that was killed was not run again, since run ``signoff_s5_eco2``
followed on the same routed database.
