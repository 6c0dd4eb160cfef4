==============================================
Whole run s4 on the mended RTL: partition
==============================================

Run ``signoff_s4`` is the fourth ``make signoff`` of both levels from a fresh clone with an empty build
folder, the first on the RTL of commit 38ae37a, which mends the core reset handshake of the APB bridge and
the window-set counts of ``pce_gather`` (both in the top). The partition's RTL is unchanged. It ran at
8 threads for the partition's flow and sign-off and 10 for the top's flow, on a machine of 15 cores and
47 GB, in one clone that was pulled forward as commits landed; each stage reran only where the content of
its inputs had changed. Slack is in ps, at SS in ``func_aged`` unless named.

=========================================  ============  ===================================================
Part                                       Commit        Note
=========================================  ============  ===================================================
Partition, synthesis to views              5294162       inputs equal to those of the later commits
Top synthesis                              807925d       RTL of 38ae37a, one ECO pass
Partition sign-off and own checks          7037100       own checks with the shift-mode clock gate views
Top floorplan to global route              807925d       no input of these stages changed up to 7037100
=========================================  ============  ===================================================

1 Partition
===========

The partition repeated runs ``signoff_s2`` and ``signoff_s3`` exactly: every stage summary, the ECO's
lines and every figure of sign-off are the same. Its flow took 1 h 40 min from synthesis to the ECO's GDS,
with the top's synthesis and another simulation beside it.

==================  ==========  ==========  ==========  ===========
Stage               Setup SS    Hold SS     Hold FF     Ended
==================  ==========  ==========  ==========  ===========
Clock tree          -40.7       +24.7       +13.9       13:32
Global route        +2.5        +29.1       +15.0       14:00
Final               +23.3       +17.6       +8.5        14:37
ECO                 +23.3       +17.6       +8.5        14:53
==================  ==========  ==========  ==========  ===========

::

    [INFO FLW-1103] eco_route.tcl: 0 changed nets, 136255 cells held in place
    SIGNOFF PASS pce_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +28.7 ps, hold +8.5 ps (FF), static drop 0.364% VDD and 0.376% VSS, 77.1 mW, DRC and LVS pass. The
lock check is not applicable in a clone. The project's own checks on the routed partition:

==================  ======================================================================================
Check               Result
==================  ======================================================================================
Flat timing         PASS, setup +28.7 ps (``func_aged`` slow), hold +8.5 ps (``func_aged`` fast); all 1,921
                    registers behind clock gates timed in every session, shift modes included
Scan shift          PASS, 8 chains hold 10,543 of 10,543 scan flops
SLVT share          PASS, 21.5% (limit 32%)
Trunk share         PASS, 95.7% of 4,355.3 um on M5/M6 (limit 95%)
Utilization         PASS, 51.7% at global placement (limit 52%), 55.3% routed
Clock tree          PASS, port registers -13.1 to +15.7 ps about their mean of 327.9 ps (limit 30 ps)
==================  ======================================================================================

Flat timing's shift modes now read the clock gate views (``flow/scripts/clock_gate_view.py``). With them,
the hold of ``shift_aged`` at slow falls from +33.0 to +17.6 ps, and its worst path ends at a register
behind a clock gate (``u_history/win_done`` to ``u_demix/total_real[32]``), as in sign-off's own report;
the worst figures of the whole check do not change.

The RTL checks of the new top RTL also pass: ``make check-resets`` (3 passed) and ``make xcheck`` (0 of 21
control outputs unknown after reset).

Its hand-off (``make handoff-part`` at commit 7037100) passes: the hand-off SDC times as the project's SDC
in all twelve sessions within 0.01 ps, with all 1,921 registers behind clock gates timed in each, and the
views agree with flat timing within +2/-5 ps at every port (worst 4.6 ps at slow on ``smp_in_data[36]``).

2 Top
=====

The top's RTL differs from run ``signoff_s3``'s by the mends of commit 38ae37a (24 more flops in
``pce_gather`` and two in ``pce_apb_bridge``); its flow settings up to the route stage are those of run
``signoff_s3``. The stage summaries read:

==================  ==========  ==========  ==========  ==========  ==========================
Stage               Setup SS    TNS         Hold SS     Hold FF     Time
==================  ==========  ==========  ==========  ==========  ==========================
Clock tree          -70.1       -1,636      +13.0       -13.1       15:36 to 16:08
Global route        stopped                                         16:08 to 17:09
==================  ==========  ==========  ==========  ==========  ==========================

Run ``signoff_s3`` had read -2.7 ps at the clock tree stage and -7.8 ps at the end of global route. Two
causes were found.

Setup at the clock tree stage is led by ``u_coef_dist``: the pilot registers, which the pilot read port of
``u_regs`` loads, were placed about 65 um west and 45 um north of the multiplier that they feed (around
(245, 520) um against (310, 470) um), and design repair after global placement strung eleven buffers along
that net. At global placement the path read +8.9 ps; after that repair and detailed placement, -187.7 ps::

    u_coef_dist/pilot_real[15]$_DFFE_PP_/QN        70.5
    u_coef_dist/load_slew174940 .. wire174930     347.6   eleven buffers
    u_coef_dist/partial_rr[74]$_DFFE_PP_/D       1072.5   required 884.7, slack -187.7

Timing repair after the tree stalled at -138.9 ps for over 500 iterations and ended the stage at -70.1 ps.
Repair at global route then closed setup (+0.02 ps, no endpoint left), but its hold repair stalled at
-36.6 ps on ``u_stream/mtx_last``, with total negative hold slack at -566 ps from its 330th iteration on.
That register is a stream port register on lane 3's stream run, and the path comes from
``u_stream/data_last`` on the register branch through the gates that also carry ``mtx_ready``'s setup
path. A delay at the register's input would break that path's 420 ps budget, which is the likely reason
the repair found no move; the repair's log does not say.

A second placement of the same netlist at 8 threads, in a separate clone, gave the same global placement
figures to the tenth of a ps, +8.9 ps on the path above among them, so the thread count did not
cause either result.

The global route stage was stopped at 17:09, 61 minutes in: its hold repair had reached iteration 820
and inserted 919 buffers while the worst and total hold slack stayed at -36.6 and -566 ps for the last
490 iterations::

      330 |       7 |     370 |            0 |    +0.1% | -36.620 | -565.895 | u_stream/mtx_last$_SDFFE_PN0P_/D
      820 |       7 |     919 |            0 |    +0.1% | -36.620 | -565.895 | u_stream/mtx_last$_SDFFE_PN0P_/D

The stage wrote no database. No later stage, sign-off or own check of the top ran on the current RTL, so
the top's pending rows still give run ``signoff_s3_eco3``'s figures.
