=====================================================
Run s5 ECO 2: stacked buffers and port drivers
=====================================================

Run ``signoff_s5_eco2`` runs the top's ECO stage of run ``signoff_s5`` again, on the same routed database
(the route stage of commit 8a84b51), at commit 9307995, in a copy of that run's clone with the partition of
run ``signoff_s4``. Only the ECO and what follows it ran again. The ECO ran at 8 threads, and sign-off at
10. Slack is in ps, at SS in ``func_aged`` unless named.

1 Cause
=======

Run ``signoff_s5``'s sign-off missed setup by 16.3 ps on lane 3's output registers. Its worst path carries
21 buffers between ``u_part3``'s pin and the register, and several of them stand within a few microns of
the buffer that drives them, each adding 20 to 35 ps for no wire. Design repair at placement strings
repeaters along straight estimates that cross the partitions and the SRAMs, and legalization piles the
ones that fall inside them onto the nearest free rows. The worst path, cell by cell, on that run's ECO
database (place in um, arrival in ps)::

    u_part3                      pce_part               (6.0,654.1)   arr 766.3
    place142549                  BUFx3_ASAP7_75t_L      (193.6,690.9) arr 801.8
    wire171913                   BUFx3_ASAP7_75t_L      (198.2,690.9) arr 823.4
    wire171912                   BUFx3_ASAP7_75t_SL     (198.2,690.7) arr 840.5
    place142548                  BUFx3_ASAP7_75t_L      (198.2,690.1) arr 873.4
    ...
    place142545                  BUFx3_ASAP7_75t_L      (302.9,574.0) arr 1161.9
    place142544                  BUFx10_ASAP7_75t_L     (303.8,571.6) arr 1187.9
    place142543                  BUFx5_ASAP7_75t_L      (304.9,571.0) arr 1215.6

The ECO's session had read +0.8 ps on these paths before it routed every net again. The slew misses at
the ports had a cause of their own: the ECO sizes a driver by the slew at its loads' input pins, and a
net that drives a port has none. ``scan_out[6]`` (102.8 ps) is driven by a BUFx12f at the far end of an
80 um route on M3, which no stronger driver brings inside the limit, and the ``mtx_data`` ports by BUFx3.

2 Fix
=====

Commits 07c4562 and 9307995 add two steps to the top's ECO, after the branch step and ahead of the
repairs. On each path within 20 ps of the setup margin, a buffer that is the only load of a buffer less
than 5 um away is taken off. Each output port over the slew target then gets the first faster driver that
brings it inside, or a buffer halfway along the line to the port. A trial of the two steps on the route
stage's database, with the estimate for the changed nets::

    before      worst slack max -50.5   tns max -4831.5
    after       worst slack max -44.9   tns max -757.7
    u_out_retime/smp_out_data[1829]     +47.7 ps

The resizer's own ``remove_buffers``, given the list of that trial, changed 24,861 nets and left
-18.5 ns, so the step edits the database itself. In the ECO, after the branch step had set the lane
delays, 83 buffers lay in such piles on paths within the window::

    [INFO FLW-0765] eco_branches.tcl: 83 stacked buffers taken off paths within 20 ps of the setup margin
    [INFO FLW-0768] eco_branches.tcl: output mtx_data[67] BUFx3_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, 88.8 to 71.3 ps
    [INFO FLW-0768] eco_branches.tcl: output scan_out[6] BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, 102.8 to 102.8 ps, split halfway

3 ECO
=====

The ECO took from 02:49 to 04:53, most of it in the detailed route of every net (71 minutes), which ended
with 2 violations, as in run ``signoff_s5``. Hold repair again reached its buffer limit twice. The rounds
on the extraction::

    [INFO FLW-1124] eco_route.tcl: round 1 on the extraction, setup -4.9 ps, hold -10.1 ps, 5 pins over the slew limit
    [INFO FLW-1124] eco_route.tcl: round 2 on the extraction, setup -10.7 ps, hold 4.3 ps, 4 pins over the slew limit
    [INFO FLW-1124] eco_route.tcl: round 3 on the extraction, setup 0.8 ps, hold 5.0 ps, 4 pins over the slew limit

The flow's report on the ECO's own extraction::

    corner      setup WNS      setup TNS     hold WNS       hold TNS
    slow             -4.2          -13.8         24.5            0.0
    fast            180.0            0.0          2.3            0.0

The worst endpoints are still lane 3's output registers (``smp_out_data[2044]`` -4.2 ps, ``[1960]``,
``[1913]``, ``[1969]``, ``[1956]``), now within 4.2 ps of the limit where run ``signoff_s5`` missed by
16.3 ps. The worst path still carries a pile, four BUFx3 each loaded by 0.8 to 1.0 fF, so the step did
not reach it: that path was not within 25 ps of slack when the step ran::

    1.0374 v wire172202/Y (BUFx3_ASAP7_75t_SL)
    1.0644 v place139964/Y (BUFx3_ASAP7_75t_L)       0.96 fF
    1.0857 v place139963/Y (BUFx3_ASAP7_75t_L)       0.89 fF
    1.1067 v place139962/Y (BUFx3_ASAP7_75t_L)       0.84 fF
    1.1315 v place139961/Y (BUFx3_ASAP7_75t_L)
    1.4656 v u_out_retime/smp_out_data[2044]$_DFF_P_/D    slack -4.2 ps

4 Sign-off and own checks
=========================

The whole sign-off ran from 05:02 to 07:32 at 10 threads with ``--record``, beside flat timing and the
hand-off. A first start without ``--record`` was stopped after nine minutes, since the record check
would have failed on the cell area as in run ``signoff_s5``::

    OPEN  electrical   13 of 25 items passed, 2372 s
            fail slew/func_aged/SS: 18 pins over; worst place144779/A 0.09241 ns (at most 0.08), wire180899/A 0.09037 ns (at most 0.08)
            fail slew/func_aged/TT: 3 pins over; worst place144779/A 0.08814 ns (at most 0.08), wire180899/A 0.084 ns (at most 0.08)
            fail slew/func_aged/FF: 7 pins over; worst place144779/A 0.08618 ns (at most 0.08), place141647/A 0.08358 ns (at most 0.08)
    OPEN  slack        83 of 84 items passed, 2376 s
            fail setup/func_aged/SS: -0.004218 ns (at least 0), u_part3/smp_out_data[508] to u_out_retime/smp_out_data[2044]$_DFF_P_/D; 6 of 15015 endpoints miss, by 0.01376 ns in all
    PASS  lvs          7 of 7 items passed, 2571 s
    FAIL  clocks       28 of 32 items passed, 6284 s
            fail slew/func_aged/TT: 53.394 ps (at most 40), u_gather/est_request[2]$_SDFF_PP0_/CLK; 5 of 6175 pins over
    PASS  ir           2 of 2 items passed, 6626 s
    PASS  drc          3 of 3 items passed, 6652 s
    FAIL  routing      5 of 6 items passed, 8991 s
            fail rules/Short/M6: 2 in build/signoff/pce_top/routing/violations.txt: inst:u_part2 and lane_data[1288] at 175.601 465.680 um, inst:u_part3 and lane_data[2042] at 175.601 741.392 um
    FAIL  levels       0 of 1 items passed, 0 s
            fail pce_part: no run of its own has judged this GDS; see 'signoff help levels'
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pce_top (not signed off): 23 passed; failed: routing, clocks, levels; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The slew and clock items of the other three modes read the same pins. The design, bench (16 of 16),
coverage, mutants (30 of 30, and 18 of 20 control mutants, the two argued survivors), gate simulation,
equivalence, crossings, LVS, DRC (no rule beyond those that stock blocks break, on 696 windows), grid,
constraints, port skew and hold in every mode and corner (+2.3 ps at FF) pass.

The levels check failed through a fault of this run's set-up, not of the design: the copy of the clone
was made without run ``signoff_s4``'s partition sign-off under ``build/signoff``, so no run of the
partition's own had judged its GDS here. The same gap left each partition's own power out of the power
and IR drop checks and out of the power figure that ``--record`` wrote: they passed on 78.1 mW for the
top (386.7 mW in run ``signoff_s5``) and read a drop of 1.18% on VDD and 1.16% on VSS. Those figures are
not used. The partition's run was then put in place and the checks size, placement, power, IR drop and levels
ran again with ``--record`` (``--only``, which is no sign-off) from 07:33 to 08:11, so the record holds
the whole run's figures with the power of this one::

    PASS  power        4 of 4 items passed, 383 s
    PASS  ir           2 of 2 items passed, 2265 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=41387 die_area_um2=3.469e+05 core_area_um2=3.4417e+05 cell_area_um2=12806 power_mw=386.64

The static drop is 1.31% on VDD and 1.16% on VSS, as in run ``signoff_s5``.

The clock and routing items are new against run ``signoff_s3_eco3`` and were failed by run
``signoff_s5`` the same way (``runs/signoff_s5.rst``, section 6). The five clock pins, worst 53.4 ps at
``u_gather/est_request[2]``, hang on the far halves of the leaves that the ECO splits between two drivers.
The two M6 shorts are where the ECO's detailed route runs top wires of ``lane_data[1288]`` and
``lane_data[2042]`` into the east edges of ``u_part2`` and ``u_part3``, 12 to 25 um from those nets'
partition pins; the ECO's own route ended with them. Both now stand in ``signoff/pending`` beside setup
and slew, so that every item this run failed but levels is on that list, keyed by its item.

=========================================  ====================  ====================
Sign-off item, top                         signoff_s5            signoff_s5_eco2
=========================================  ====================  ====================
Setup, ``func_aged`` SS                    -16.3, 9 endpoints    -4.2, 6 endpoints
Setup TNS                                  -53.2                 -13.8
Worst hold (FF)                            +3.0                  +2.3
Data pins over the slew limit, SS          21, worst 102.8       18, worst 92.4
Output ports over the slew limit, SS       6, worst 102.8        none
Clock pins over 40 ps, TT                  5, worst 54.1         5, worst 53.4
Routing violations                         2                     2
IR drop, VDD / VSS                         1.31% / 1.16%         1.31% / 1.16%
=========================================  ====================  ====================

The project's own checks on the ECO's database::

    slvt_share pce_top: PASS 13.3% SLVT (14738 of 111128 cells), limit 32.0%
    clock_layers pce_top: PASS 96.0% of 11066.0 um trunk wire on M6/M7, limit 95.0%
    utilization pce_top: PASS widest plain channel 7.56 um (u_part0-u_part1), limit 12.0 um
    clock_tree pce_top func_aged slow: PASS port registers -26.5 to +17.8 ps about the register mean 638.3 ps, limit 30.0 ps
    scan_shift pce_top: PASS 40 chains hold 48334 of 48334 scan flops, 89 to 1318 flops a chain, polarity as counted
    flat_timing pce_top: FAIL worst setup -2.4 ps (func_aged slow), hold +2.3 ps (func_aged fast)

Flat timing ran two sessions at a time beside sign-off and times all 8,700 registers behind clock gates
in every mode. Its setup and hold per mode and corner:

==============  ===============  ===============
Mode            slow             fast
==============  ===============  ===============
func_aged       -2.4 / +16.0     +180.0 / +2.3
func_fresh      +50.4 / +30.8    +191.2 / +6.9
shift_aged      +294.1 / +16.0   +587.7 / +2.4
shift_fresh     +327.0 / +30.8   +604.7 / +6.9
==============  ===============  ===============

The partition's own checks and the RTL checks (resets, four-state) were not run again here: their inputs
are those of run ``signoff_s4``, where they pass.

5 Hand-off
==========

``make handoff-top pin-order`` ran on the ECO's database and run ``signoff_s4``'s partition, two flat
sessions at a time beside sign-off::

    handoff_gds pce_part: PASS pce_part placed 4 times with 32213741 shapes on 35 layers, as in build/pce_part/final.gds; 17415 second copies removed from 152 cells
    handoff_sdc pce_top: PASS 12 sessions
    pce_top func_aged slow: PASS setup -4.218/-4.218 hold +17.564/+17.564 ps, 4403 ports within 0.01 ps and 2e-06 of the slack, worst 0.001 ps (apb_paddr[2] max); registers behind clock gates, all timed: 1016 and 1016
    handoff_views pce_top: FAIL 3 sessions
    pce_top func_aged slow: FAIL port slack differs by up to 5.695 ps, past its bound at mtx_ready max: +13.261 against +7.566; setup -4.218/+7.566 hold +17.564/+44.495 ps, 4314 ports
    pce_top func_aged fast: FAIL port slack differs by up to 5.934 ps, past its bound at mtx_ready min: +9.021 against +3.087; setup +180.022/+216.744 hold +2.299/+3.087 ps, 4314 ports
    pce_top func_aged typical: FAIL port slack differs by up to 6.328 ps, past its bound at mtx_ready min: +32.587 against +26.259; setup +124.335/+143.551 hold +12.970/+24.082 ps, 4314 ports
    pin_order pce_top: PASS 4405 pins match build/handoff/pce_top/pce_top.lef; west 2052, east 2184, north 166, notch 1; doc/pin_order.rst written

The hand-off SDC times as the project's SDC in all twelve sessions, with the registers behind clock
gates timed in the shift modes. The views miss their bounds at ``mtx_ready`` alone, as on run
``signoff_s3_eco3``: 5.7 ps pessimistic for setup at slow and 5.9 and 6.3 ps for hold at fast and
typical, since ``derate_view.py`` puts the late cell factor on the checks' wire delay too. No pin moved,
so the committed pin order document, written from run ``signoff_s3_eco3``'s database, stands.
