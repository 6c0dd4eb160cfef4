===============================================
Whole sign-off run s1 from a fresh clone
===============================================

Run ``signoff_s1`` is the first ``make signoff`` of both levels from a fresh clone with an empty build
folder. It was made at 12 threads (``make signoff NUM_CORES=12 SIGNOFF_CORES=12``) on a machine of 15 cores
and 47 GB. Slack is in ps, at SS in ``func_aged`` unless named.

1 How the run went
==================

The run was started three times in one clone, and the third start is the run recorded here.

- At commit 414e2b5 the run stopped in the partition's synthesis after two minutes. ``make signoff``
  builds the levels with ``-j2``, the job server reached the ORFS sub-make, and ORFS then ran
  ``do-yosys`` and ``do-1_synth`` side by side, so that the netlist was read before it was written
  (``cannot read file .../1_2_yosys.v``). Each ORFS call now takes ``-j1`` (commit 757292d). The clone
  was laid anew.
- At commit 757292d the partition ran to its final stage in 1 h 43 min, and its ECO stage stopped. The
  ECO found nothing to repair, so no net lost its wires, every guide was cleared, and the router stopped
  with ``[ERROR DRT-0626] Guide loading failed``. The ECO stage now leaves the routed database as it is
  when no net changed (commit e5ac35d).
- Commit e5ac35d was pulled into the same clone and ``make signoff`` was started again. Every stage
  whose inputs were unchanged by content was kept (synthesis to the partition's final stage, and the
  top's synthesis), and the rest of the run followed from the partition's ECO stage on.

The figures below are therefore those of commit e5ac35d. The stages that were kept have the same inputs
at both commits, since the two commits change only the ORFS calls' job count and the ECO script.

2 Partition
===========

2.1 Flow
--------

The table below gives the partition's stage summaries. The clock tree stage reads one setup miss, on
``scan_out[7]``, which the flow times at the functional period and sign-off at the shift period.

==================  ==========  ==========  ==========  ==========  ===========
Stage               Setup SS    Hold SS     Hold FF     Cells       Time
==================  ==========  ==========  ==========  ==========  ===========
Global placement    see 2.3     not run     not run     see 2.3     5 min 13 s
Clock tree          -40.7       +24.7       +13.9       134,117     13 min 40 s
Global route        +2.5        +29.1       +15.0       136,245     32 min 32 s
Detailed route      not read    not read    not read    136,245     28 min 8 s
Final               +23.3       +17.6       +8.5        136,245     6 min 3 s
ECO                 +23.3       +17.6       +8.5        136,245     no change
==================  ==========  ==========  ==========  ==========  ===========

The clock tree took 10,122 hold buffers. The ECO stage's lines::

    [INFO FLW-1101] eco_route.tcl: before the ECO, 0 pins over the slew limit
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-1103] eco_route.tcl: 0 changed nets, 136255 cells held in place
    [INFO FLW-1108] eco_route.tcl: nothing to route, the routed database stands as it is

2.2 Sign-off
------------

The whole sign-off run of the partition in ``make signoff`` passed every check but ``record``::

    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 77.139, recorded as 81.346 (within 1.63)
    SIGNOFF FAIL pce_part (not signed off): 27 passed; failed: record; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

The power fell by 5% from ``part_eco_e2``, with the clock tree's clusters of 20 (434 leaf buffers at the
clock tree stage against 817). The figure was recorded into ``runs/signoff.csv`` by ``signoff run
--record --only power`` on the same build. The lock check is not applicable in the clone, which has no
locked folder beside it, and passes in the project's checkout.

The table below gives the main figures of the run.

========================================  ==========================================================
Item                                      Result
========================================  ==========================================================
Setup, worst mode and corner              +28.7 ps (``func_aged`` SS, to ``scan_out[7]``)
Hold, worst mode and corner               +8.5 ps (``func_aged`` FF)
Data transition, worst                    78.6 ps at SS, no pin over 80 ps
Clock transition, worst                   27.9 ps at TT
Port registers about their mean           14.0 ps at SS, 15.1 ps at FF, against 47.1 ps
Static IR drop                            0.364% VDD, 0.376% VSS, against 0.5%
DRC, LVS, routing                         pass, pass, pass (0 router violations)
Power                                     77.1 mW on the workload
Cell area, wire length                    16,169 um2, 543,855 um
Mutants (all, control), design bench      93.3%, 85.0%
========================================  ==========================================================

2.3 Own checks
--------------

The project's checks on the partition's final database, read as soon as it was written, are given below.

::

    clock_layers pce_part: PASS 95.7% of 4355.3 um trunk wire on M5/M6, limit 95.0%
    clock_tree pce_part func_aged slow: PASS port registers -13.1 to +15.7 ps about the register mean
      327.9 ps, limit 30.0 ps; skew 37.7 ps over 10543 registers (307.6 to 345.3)
    slvt_share pce_part: PASS 21.5% SLVT (29317 of 136255 cells), limit 32.0%
    utilization pce_part: PASS 51.7% of the 34542 um2 core at global placement (cells, taps and
      SRAMs, 17874 um2; fill and decap left out), limit 52.0%; routed 55.3% (final.odb)

The trunk share now passes, 95.7% against 94.7% in ``part_route_f4``. With clusters of 20 the tree has
4,355 um of trunk wire against 7,142 um, and fewer leaf buffers whose inputs are reached on M2 to M4.
