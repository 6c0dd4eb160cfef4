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

The release run of ``signoff`` on the same build, from the project's checkout with the recorded power,
then passed every check::

    PASS  slack        72 of 72 items passed, 890 s
    PASS  drc          3 of 3 items passed, 2324 s
    PASS  mutants      2 of 2 items passed, 2376 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Top
=====

3.1 Flow
--------

The top was placed and built on the partition of section 2, with clock structure c2 (``runs/top_clock.rst``,
section 7). The table below gives its stage summaries.

==================  ==========  ==========  ==========  ==========  ===========
Stage               Setup SS    Hold SS     Hold FF     Cells       Time
==================  ==========  ==========  ==========  ==========  ===========
Global placement    not read    not run     not run     see 3.3     22 min 17 s
Clock tree          -17.2       -40.4       -60.1       107,620     12 min 40 s
Global route        -45.7       +10.8       +8.0        110,145     64 min 18 s
Detailed route      not read    not read    not read    110,145     2 h 11 min
Final               -50.4       +18.4       +4.2        110,145     about 20 min
==================  ==========  ==========  ==========  ==========  ===========

The clock tree stage placed 239 lockup latches on scan links between clock branches, and its hold repair
stopped after 32 buffers (``RSZ-0064``) on ``u_stream/mtx_valid``, whose input ``mtx_ready`` needs both
hold and its 420 ps setup budget. Global route had no overflow (M2 20.7%, M7 1.5%), and its repair took
777 hold buffers. Its worst setup paths were the scan inputs behind the lockup latches, which the flow
times at the functional period and sign-off at the shift period. Lane 2's run came out 60.6 ps late at SS
with no delay buffer to take off (``runs/top_clock.rst``, section 8).

Detailed routing did not converge. It ran its 64 iterations in 2 h 11 min (7,902 s) and ended with 240
violations, against 10,485 after the first pass and 351 after the sixteenth::

    [INFO DRT-0199]   Number of violations = 240.
    Took 7902 seconds: detailed_route -output_drc .../5_route_drc.rpt

All of them lie on M6 within 0.15 um east of the partitions' east edge (x 175.77 to 175.91 um), where
the partitions' sample output, estimate and configuration pins meet the top's wires: 153 shorts, 61
spacing and 29 end-of-line violations, between those nets and ``VSS`` or the partitions' obstructions::

    violation type: Metal Spacing
        srcs: net:lane_data\[1761\] net:VSS
        bbox = (175.7660, 698.7840) - (175.8110, 698.7930) on Layer M6

Their cause is not yet found. The top's grid changed since r2 (five-pad stacks on the partitions' M6
supply pins), and the partition's east-edge pins now come from the routed partition's LEF.

At the final stage the flow reads setup -50.4 ps at SS on the lane 3 output registers
(``u_out_retime/smp_out_data[2027]``, from ``u_part3`` across the corridor) and -25.3 ps on the stream's
port registers, and hold met at both corners.

3.2 Why the run was stopped
---------------------------

The detailed route took 2 h 11 min where r2's took 26 min, so the top's final stage was written about six
hours after the run started. The top's ECO stage (about 30 minutes), its whole sign-off run (about 80
minutes) and the own checks would have ended past the time set for the run. The run was therefore stopped
as the top's ECO stage began, and the top's final-stage database was judged instead: ``signoff run signoff/pce_top.toml`` with
every check but ``drc`` at 9 jobs, ``drc`` alone beside it at 4 jobs, and the own checks of
``make signoff`` (``flat-timing``, ``clock-tree-top``, ``clock-layers-top``, ``slvt-top``,
``utilization-top`` and ``scan-shift-top``), each on the same build. The top's ECO stage did not run, and no
release run of the top was made.

3.3 Results
-----------

The own checks on the top's final stage are given below::

    scan_shift pce_top: PASS 40 chains hold 48308 of 48308 scan flops, 87 to 1318 flops a chain
    flat_timing pce_top: FAIL worst setup -47.2 ps (func_aged slow), hold +4.2 ps (func_aged fast);
      func_aged slow -47.2/+11.1 (TNS -1185.6/0.0), func_fresh slow +16.7/+31.6, shift_aged slow +185.2/+11.1
    clock_tree pce_top func_aged slow: FAIL port registers -58.3 to +22.9 ps about the register mean
      663.3 ps, limit 30.0 ps; skew 94.6 ps over 48223 registers (605.1 to 699.7)
    clock_layers pce_top: FAIL 4 trunk nets unrouted, first clknet_4_14__leaf_u_table\/packing_clk
    slvt_share pce_top: PASS 14.5% SLVT (16032 of 110250 cells), limit 32.0%
    utilization pce_top: PASS widest plain channel 7.56 um (u_part0-u_part1), limit 12.0 um

The checks of ``make signoff`` that do not read the top's layout passed on the same commit: the partition's
flat timing (+28.7 ps setup, +8.5 ps hold), scan shift (8 chains, 10,543 flops) and clock arrival, the
four-state reset check (0 of 21 control outputs unknown) and the reset structure check. The listed bench
case ``test=reset_window`` fails as before.

The ``signoff`` run on the top's final stage had passed these checks when this record was written::

    PASS  size         2 of 2 items passed, 30 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  bench        13 of 13 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  gatesim      18 of 18 items passed, 565 s
    PASS  power        4 of 4 items passed, 970 s
    PASS  placement    4 of 4 items passed, 982 s
    PASS  rtl          6 of 6 items passed, 1018 s
    PASS  mutants      2 of 2 items passed, 1190 s
    FAIL  structure    6 of 7 items passed, 76 s
            fail latch: 239 latches not listed under [[allow]] what = "latch": clk_scan_lockup_1, ...

The structure check failed because the configuration did not list the clock tree stage's lockup latches.
They are listed since, and the same database then passes it (``signoff run --only structure``). The
crossing, grid, drop, timing, electrical, clock, routing, LVS and DRC checks had not ended when this record
was written, so their figures are not given.

4 Hand-off
==========

``make handoff-part`` and ``make handoff-top`` were run on the run's build, the top's on its final stage.
The partition's hand-off SDC times the same as the project's SDC in all twelve sessions, and the top's in
eleven. In ``shift_aged`` at typical one port differs by 0.010 ps, against the check's 0.01 ps::

    pce_top shift_aged typical: FAIL port slack differs by up to 0.010 ps (smp_out_data[1747] max:
      +9482.258 against +9482.268)

The partition's views disagree with flat timing by up to 24.9 ps of output hold at slow::

    pce_part func_aged slow: FAIL port slack differs by up to 24.949 ps (cfg_rdata[29] min: +94.806
      against +119.755)

The top GDS check passed (``pce_part`` placed four times with 32,213,741 shapes on 35 layers, 17,415
second copies removed from 152 cells). The top's views were not compared, since the SDC step stopped the
make first.
