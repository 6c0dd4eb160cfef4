===================================================
Run s5 ECO 3: leaf groups, slew margin, M5 strips
===================================================

Run ``signoff_s5_eco3`` ran the top's ECO stage of run ``signoff_s5`` a third time, on the same routed
database, at commit f6828bb, in a copy of run ``signoff_s5_eco2``'s clone, at 8 threads. It did not end:
its detailed route stopped improving at 175 violations, and the machine's memory ran out beside a sign-off
run in its iteration 15, which killed the session. Commit 1a09404 took its steps out again. No
figure of this run stands in the README.

1 Aim
=====

The run aimed at the four items that run ``signoff_s5_eco2``'s sign-off failed and the ECO can reach
(``runs/signoff_s5_eco2.rst``, section 4):

=====================================  =========================================================================
Item in run signoff_s5_eco2            Step of commit f6828bb
=====================================  =========================================================================
5 clock pins over 40 ps at TT          Each clock leaf over the clock target (34 ps at SS), or with sinks spread
                                       over more than 60 um, cut into groups of at most 30 um, each group but
                                       the nearest with its own copy of the driver
Setup -4.2 ps, a pile of four BUFx3    The stacked-buffer window widened from 20 to 60 ps of slack
18 data pins over 80 ps at SS          Slew margin 15% instead of 10%, and a faster driver for every net over
                                       the target (68 ps), not only for nets over the limit
2 M6 shorts at the east edges          M5 strips of 0.3 um along each partition's east and west edges, so that
                                       no top via stands on the first M5 track outside a partition
=====================================  =========================================================================

The two shorts of run ``signoff_s5_eco2`` lie on M6 between two of ``u_part2``'s M6 pins
(``smp_out_data[135]`` at y 27.2 um and ``[137]`` at 27.648 um in the partition), 0.12 um deep inside the
partition's edge, 25 um from the net's own pin, where an M5 wire down the first track outside the edge
ends in a via.

2 What the session did
======================

::

    [INFO FLW-0770] eco_branches.tcl: clock leaf clknet_leaf_124_clk_regs_split at 34.8 ps (target 34.0), 95.8 um, cut into 2 groups of at most 30 um
    [INFO FLW-0770] eco_branches.tcl: clock leaf clk_boundary2_leaf_1_net_split at 42.4 ps (target 34.0), 85.6 um, cut into 2 groups of at most 30 um
    [INFO FLW-0771] eco_branches.tcl: 8 drivers added to clock leaves
    [INFO FLW-0765] eco_branches.tcl: 610 stacked buffers taken off paths within 60 ps of the setup margin
    [INFO FLW-0773] eco_branches.tcl: 311 drivers over the slew target, 269 given a faster cell
    [INFO FLW-0774] eco_branches.tcl: 8 M5 keep-out strips of 0.3 um along the partitions' east and west edges
    [INFO FLW-1124] eco_route.tcl: round 3 on the extraction, setup -1.8 ps, hold 5.0 ps, 14 pins over the slew limit
    [INFO FLW-1103] eco_route.tcl: 5802 changed nets, 108640 cells held in place

Setup and hold on the session's estimates were as in run ``signoff_s5_eco2`` (-1.8 and +5.0 ps against +0.8
and +5.0 ps). The 14 pins over the slew limit were all clock buffer inputs on the nets that feed the split
leaves and the new drivers, estimated at 82 to 240 ps (``clkbuf_leaf_125_clk_regs/A`` 240.4 ps), which no
stronger driver changed:

::

    [INFO FLW-0772] eco_branches.tcl: clkbuf_5_21__f_clk_regs BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, load slew 240.4 to 240.4 (target 68.0)

Those nets take a placement estimate once changed, which may be pessimistic for a clock net routed on the
trunk layers. But the same pin already read 81.4 ps in run ``signoff_s5_eco2``'s sign-off, after a single
split driver had joined its net, so the input net of a split leaf needs to be in the step's target too.

The detailed route of every net went as follows, against run ``signoff_s5_eco2``'s:

==========  ==============================  ===============================
Iteration   signoff_s5_eco2                 signoff_s5_eco3
==========  ==============================  ===============================
0           11,559                          13,461
3           19                              203
9           4                               175
14          4                               175
==========  ==============================  ===============================

The last 175 were all shorts (M2 39, V2 62, M3 79, M6 10), unchanged from iteration 9 on. The
session was killed by the kernel for memory in iteration 15 (22.5 GB, beside a sign-off run), before
the router wrote its violation report, so their places are not known.

3 Outcome
=========

The run decided that the four steps do not go in together. Commit 1a09404 returns the top's ECO to the
steps of run ``signoff_s5_eco2``. Each step is to be tried alone on the route stage's database, judged at
the end of the detailed route, and the clock step needs the leaf's input net in its target as well. An ECO
must not run beside a whole sign-off of the top on this machine (47 GB).
