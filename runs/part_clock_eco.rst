==============================================================
Run part_clock_eco: clock network transitions of the partition
==============================================================

Run ``part_clock_eco`` holds every pin of the partition's clock network to the 40 ps clock path limit
by the ECO stage on the routed database. The partition was built again by ``make final-part
NUM_CORES=8`` from a fresh clone at commit c7d3ccd, on a new machine of 15 cores and 47 GB, and its
stage summaries equal those of run ``signoff_s4`` (clock tree -40.7 ps, global route +2.5 ps, final
+23.3 ps at SS, hold +8.5 ps at FF). The ECO then ran on that final database at 8 threads. Slack is in
ps, at SS in ``func_aged`` unless named.

1 Cause
=======

Sign-off's clock check reads the clock slew at the register clock pins (27.9 ps at TT on run
``signoff_s4``), and its electrical check passed with the pins below over 40 ps. The project's ECO read
the register clock pins only. OpenSTA's own slew report holds the other pins of the clock network to the
80 ps data limit::

    Pin clkbuf_leaf_152_clk_regs/A ^
    max slew   80.00
    slew       56.25

Flat timing now holds every pin of the clock network to the SDC's clock path limit (commit e20c794).
On the partition of run ``signoff_s4`` it reads 134 pins over 40 ps at SS, 25 at TT and 22 at FF, in
every mode, all of them inputs of leaf buffers::

    flat_timing: 11876 clock network pins, 134 over 40.0 ps, worst 56.3 ps at clkbuf_leaf_152_clk_regs/A

The 14 nets over 36 ps are trunk nets of the tree's fifth level (and two of the history gate's third
level) into 10 to 25 leaf buffers, 12 of them already driven by a BUFx24. The worst, clknet_5_31_0_clk_regs,
carries 13 leaf buffers, 15.1 fF of pins and 13.8 fF of wire over 128 um of M5 and M6: its driver's
output reads 28.5 ps and the far pins 56.3 ps, so the wire sets it. The clock tree stage had sized these
nets on placement estimates to 36 ps.

2 Fix
=====

The ECO's clock step (commit 73f3aad) walks the clock network from the clock port, deepest net first,
and takes every net with a pin over 36 ps (10% inside the limit). Its driver first becomes the first
stronger cell of the same Vt that reaches 36 ps. A net still over that gets a second driver of the same
cell on the same input net, placed at the centroid of the half of the loads farther from the first, and
those loads move to it. Both halves keep one stage. Each round reads the changed nets' placement
estimates, up to three rounds. The session's estimates now use the flow's fitted layer RC with the clock
on M5 and M6. On eleven trunk nets of the routed partition these read -3.4 to +6.2 ps from the
extraction, where the platform's clock RC (51 ohm/um) put the nets that a split had changed at two to
four times theirs.

=============  =========================  ==============  ================================
Round          Drivers resized            Nets split      Worst clock net after the round
=============  =========================  ==============  ================================
1              2                          13              level 3 and 2 nets, estimates
2              4                          3
3              3                          1               clknet_1_0_0_clk_regs, 55.5 ps
=============  =========================  ==============  ================================

The ECO changed 50 nets, 36 of which took back their route-stage guides, and its detailed route ended
with no violation.

3 Result
========

The table below compares the routed partition before the ECO (the route stage, equal to run
``signoff_s4``) and after it, from flat timing in all four modes and from the project's own checks.

=====================================  ========================  ==========================================
Figure                                 Before                    After
=====================================  ========================  ==========================================
Clock pins over 40 ps, SS              134 of 11,876             5 of 11,910
Clock pins over 40 ps, TT and FF       25 and 22                 none (worst 39.7 and 39.0 ps)
Worst clock pin, SS                    56.3 ps                   45.1 ps (``clkbuf_2_0_0_clk_regs_split/A``)
Setup, SS                              +28.7 ps                  +29.4 ps
Hold, FF                               +8.5 ps                   +2.2 ps
Trunk share on M5 and M6               95.7% of 4,355 um         95.1% of 5,398 um
Port registers about their mean        -13.1 to +15.7 ps         -10.6 to +16.9 ps
=====================================  ========================  ==========================================

The flat timing line of the result::

    flat_timing pce_part: FAIL worst setup +29.4 ps (func_aged slow), hold +2.2 ps (func_aged fast);
    clock transition worst 45.1 ps at clkbuf_2_0_0_clk_regs_split/A (func_aged slow), limit 40.0 ps,
    pins over: func_aged slow 5 of 11910, func_fresh slow 5 of 11910, shift_aged slow 5 of 11910,
    shift_fresh slow 5 of 11910

The five pins left over at SS have two causes:

- ``clkbuf_2_0_0_clk_regs_split/A`` (45.1 ps) and ``clkbuf_2_0_0_clk_regs/A`` (39.2 ps at SS, within the
  limit) lie on clknet_1_0_0_clk_regs, whose BUFx12 driver the third round's split loaded with a second
  BUFx24. The estimate after that round read 55.5 ps, and no fourth round ran.
- ``clkbuf_leaf_272_clk_regs/A`` to ``clkbuf_leaf_274_clk_regs/A`` and ``clkbuf_leaf_288_clk_regs/A``
  (40.1 to 42.4 ps) lie on the far half of clknet_5_11_0_clk_regs. It took the whole first net's guides,
  which run back to the first driver, and routed 80 um where the near half took 54. Its estimate read
  27.0 ps.

Hold at FF fell from +8.5 to +2.2 ps, since the splits move the far halves' arrivals, and the ECO repairs
hold only where it fails.

4 Attempts taken out
====================

Two further ECOs on the same final database tried both causes at once, with up to six rounds and the far
halves on global routes of their own.

====================================  ===============================================================
ECO                                   Outcome
====================================  ===============================================================
Six rounds, own routes, 8 ps of       164 changed nets; the detailed route stood at 37, then 100
hold margin                           violations on M1 to M3 (eol keep-out, shorts) and was stopped
Six rounds, own routes                splits up to the root buffer (clknet_0_clk_regs), 302 unchanged
                                      nets written again by the router, 17 violations at its end,
                                      hold -0.3 ps at FF
====================================  ===============================================================

Both were taken out again, so the ECO of commit 73f3aad is that of section 2.

5 Not run
=========

- The database signed off is the output of the ECO's first trial, whose code is that of commit 73f3aad
  with other comments. ``make eco-part`` at that commit was not run again to show that it repeats.
- The top has not been laid out against this partition. Its figures rest on run ``signoff_s5_eco2``,
  built on the partition of run ``signoff_s4``. The top's ECO now runs the same clock step, and it has
  not run since.
- Flat timing's clock check on the top was not run, so the top's clock network pins other than its
  register clock pins have no figure.
