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

The project's own checks on the partition's final database were run beside the top's flow, in a folder of
their own, and pass with the figures of run ``signoff_s1``::

    clock_layers pce_part: PASS 95.7% of 4355.3 um trunk wire on M5/M6, limit 95.0%
    clock_tree pce_part func_aged slow: PASS port registers -13.1 to +15.7 ps about the register mean
      327.9 ps, limit 30.0 ps; skew 37.7 ps over 10543 registers
    flat_timing pce_part: PASS worst setup +28.7 ps (func_aged slow), hold +8.5 ps (func_aged fast)
    scan_shift pce_part: PASS 8 chains hold 10543 of 10543 scan flops, 1317 to 1318 flops a chain
    slvt_share pce_part: PASS 21.5% SLVT (29317 of 136255 cells), limit 32.0%
    utilization pce_part: PASS 51.7% of the 34542 um2 core at global placement, limit 52.0%; routed 55.3%
    xcheck: PASS 0 of 21 control outputs unknown

The partition's hand-off (``make handoff-part test-handoff-views-part test-handoff-sdc-part``) passed::

    handoff_sdc pce_part: PASS 12 sessions
    handoff_views pce_part: PASS 3 sessions
    pce_part func_aged slow: PASS setup +28.735/+28.856 hold +17.607/+34.319 ps, 1208 ports within
      +2.0/-5.0 ps, worst 4.594 ps (smp_in_data[36] max)

and both bad-input cases of the views' comparison, one port 8 ps higher and 8 ps lower, failed as they
must.
