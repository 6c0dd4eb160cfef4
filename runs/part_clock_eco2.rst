===============================================================
Run part_clock_eco2: the partition's clock ECO from the flow
===============================================================

Run ``part_clock_eco2`` is ``make eco-part NUM_CORES=8`` at commit afd58c4, on the final database of the
partition built again at commit c7d3ccd (run ``part_clock_eco``, section 1). It mends the two causes of
the five clock pins that run ``part_clock_eco`` left over 40 ps at SS, and its database is the
partition of record. Slack is in ps, at SS in ``func_aged`` unless named.

1 Causes
========

Run ``part_clock_eco`` left two kinds of clock pin over the 40 ps clock path limit:

- ``clkbuf_2_0_0_clk_regs_split/A`` (45.1 ps) on clknet_1_0_0_clk_regs. The third round's split placed
  its second driver at the centroid of the far loads, and the new wire to it took the net above from
  under the target to 55.5 ps on the session's estimates.
- ``clkbuf_leaf_272_clk_regs/A`` to ``clkbuf_leaf_274_clk_regs/A`` and ``clkbuf_leaf_288_clk_regs/A``
  (40.1 to 42.4 ps) on the far half of clknet_5_11_0_clk_regs. The loads were halved by their distance
  from the first driver, so the far half held loads on both sides of it (``clkbuf_leaf_288_clk_regs`` 9.7
  um south of the driver, the others 7.8 to 15.7 um north). That half then took the first net's whole
  route-stage guides and routed 80 um, against an estimate of 27.0 ps.

2 Fix
=====

The ECO's clock step (``flow/scripts/eco_route.tcl``) now:

- halves a net's loads at their median along the longer side of their box, so that each half lies on
  one side, and gives the half farther from the first driver to the second;
- places the second driver at the far half's centroid in the first round, and halfway from the first
  driver to that centroid in later rounds, whose splits load the upper levels of the tree;
- runs up to four rounds;
- gives each far half its own incremental global route and, beside it, the first net's route-stage
  guides cut to the gcells round the far half's pins, so that it is not routed back past the first
  driver.

The ECO now repairs hold within 3 ps (``PART_ECO_HOLD_MARGIN``), and after its detailed route the signal
nets of the router's violations and of the cells within 1 um of them are routed again, up to twice.

3 Trials
========

Each trial ran the ECO on the same final database at 8 threads. The table below gives what each changed
against the previous one and how it ended.

=====  ============================================================================================
Trial  Change and outcome
=====  ============================================================================================
1      Second driver halfway in every round, far halves on their own global routes. Every clock net
       within 36 ps on the estimates after three rounds, but the detailed route ended at 62
       violations on M2 and M3 at (63 to 68, 22 to 31) um in the coefficient bank, between the second
       drivers of clknet_5_0_0_clk_regs and clknet_3_0_0_clk_regs.
2      The same with the first net's guides: 51 violations at the same place, the same first ones.
3      First round at the centroid, loads halved at the median, far halves on the first net's guides
       that cross their box. 3 violations (M2 end of line between two nets of one AND3 of u_history
       beside ``clkbuf_leaf_152_clk_regs``). Flat timing: 4 clock pins over at SS, worst 40.7 ps at
       ``clkbuf_leaf_273_clk_regs/A`` (estimate 24.1 ps), hold -0.9 ps at FF.
4      Guides cut to the box beside the far halves' own routes, hold within 3 ps, the violations' two
       nets routed again. The same 3 violations after the first reroute. Stopped in the second.
5      The nets of the cells within 1 um of each violation routed again too (70 nets). The same 3
       violations after both reroutes. This is the run.
=====  ============================================================================================

The clock step of the run::

    [INFO FLW-1138] eco_route.tcl: clock round 1, 2 drivers resized, 13 nets split
    [INFO FLW-1138] eco_route.tcl: clock round 2, 4 drivers resized, 3 nets split
    [INFO FLW-1138] eco_route.tcl: clock round 3, 2 drivers resized, 3 nets split
    [INFO FLW-1138] eco_route.tcl: clock round 4, 2 drivers resized, 1 nets split
    [INFO FLW-1139] eco_route.tcl: 0 clock nets over 40.0000 ps on the session's parasitics:
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO FLW-1140] eco_route.tcl: 20 far halves of split clock nets take their own global route and their first net's guides over their pins
    [WARNING FLW-1142] eco_route.tcl: 3 router violations, 70 nets routed again: u_history/_03734_ u_history/_03735_ ...

4 Result
========

The table below compares run ``part_clock_eco`` (commit 73f3aad, the first trial of that ECO) with this
run, from flat timing in all four modes at slow, typical and fast and from the project's own checks.

=====================================  ==========================  ==========================================
Figure                                 part_clock_eco              part_clock_eco2
=====================================  ==========================  ==========================================
Clock pins over 40 ps, SS              5 of 11,910                 none of 11,916
Worst clock pin, SS, TT, FF            45.1, 39.7, 39.0 ps         35.8, 30.7, 29.5 ps
                                                                   (``clkbuf_2_3_0_clk_regs_split/A`` at SS)
Setup, SS                              +29.4 ps                    +24.0 ps
Hold, FF                               +2.2 ps                     +3.4 ps
Trunk share on M5 and M6               95.1% of 5,398 um           95.4% of 5,116 um
Port registers about their mean        -10.6 to +16.9 ps           -18.8 to +20.1 ps
Router violations                      0                           3 (M2 end of line)
=====================================  ==========================  ==========================================

The flat timing line of the result::

    flat_timing pce_part: PASS worst setup +24.0 ps (func_aged slow), hold +3.4 ps (func_aged fast);
    clock transition worst 35.8 ps at clkbuf_2_3_0_clk_regs_split/A (func_aged slow), limit 40.0 ps,
    pins over: none

The scan shift (10,543 of 10,543 flops on 8 chains), SLVT share (21.5%), utilization (51.7% at global
placement, 55.3% routed), trunk share and clock tree checks pass on the run's database. The picture of
the routed partition is ``runs/pictures/pce_part_routed_clock_eco2.png``. The detailed route ends
with three violations at one place, all of them M2 end-of-line keep-outs between two nets of one AND3
(``u_history/_17727_``, pins A and B) beside ``clkbuf_leaf_152_clk_regs``, whose input net the clock
step split::

    violation type: Lef58EolKeepOut
        srcs: net:u_history/_03734_ net:u_history/_03735_
        bbox = (106.8530, 203.7600) - (106.8790, 203.7780) on Layer M2

The same three came out of every trial that halved the loads at their median, and routing the 70 nets
of the cells round them again twice left them as they were.

5 Sign-off
==========

The partition's sign-off ran on the run's database with ``--record`` at 5 threads beside the views, in
44 minutes::

    PASS  routing      6 of 6 items passed, 2402 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 2577 s
            note: the deck ran on 72 of the die's 357 windows; --seed draws others
    SIGNOFF PASS pce_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +24.0 ps, hold +3.4 ps, port skew 19.8 ps, clock skew 36.5 ps, static IR drop
0.335% (2.34 mV), 77.4 mW. Sign-off's routing check reports none of the router's three violations, and
the DRC deck's windows did not cover them, so they pass no check of sign-off's and are listed in the
README's known issues with their figure.

6 Not run
=========

- The top has not been laid out on this partition, and no top figure in the README rests on it.
- The views of this run were written, but no top stage has read them.
- The hand-off checks (``make handoff-part``) were not run on this database.
- A probe that mirrored the AND3 and routed its nets again was started on the run's database and had not
  ended when the session closed.
