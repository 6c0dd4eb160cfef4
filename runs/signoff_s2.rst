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
