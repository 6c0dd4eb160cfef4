==========================================
Top clock tree: output lanes on the H-tree
==========================================

The top's clock tree was rebuilt from the placement of ``top_route`` r2 (its ``3_place.odb``) on the routed
views of ``part_route_f4``, at 4 threads: the sample output registers of each lane now hang below their
partition's leg of the H-tree, and the leaves of the table's clock that crossed an SRAM were split. The
clock tree stage of this run is ``top_clock`` c1, and its global route ``top_clock`` c1g.

1 Cause
=======

1.1 Insertion delay and common path
-----------------------------------

In r2 the builder's tree served every top register, the 2,052 output registers along the east edge
included. The ``clk`` pin sits at the notch's inner corner, up to 760 um from the southeast corner, so the
tree had 12 levels and its root net 11 repeaters, and at the clock tree stage of r1, which r2 reused, the
register branch arrived 165.6 ps after the partitions' registers. Seven delay buffers then went ahead of the H-tree, four of
which were still there after global route, and every partition's registers sat about 755 ps behind the
pin.

The worst setup path of r2's sign-off, ``u_part3/smp_out_data`` to ``u_out_retime``, shares only the root
buffer between launch and capture. Read on r2's final database with its SPEF at SS (``report_checks
-format full_clock_expanded``), the launch runs 377.7 ps down the H-tree to ``u_part3/clk`` and the
capture 586.7 ps down the register branch, and CRPR gives back 7.2 ps::

      24.3   32.2 ^ clk_root_buffer156772/Y (BUFx16f_ASAP7_75t_L)
      ...
      13.2  409.9 ^ u_part3/clk (pce_part)
     ...
       0.8 1552.8 ^ u_out_retime/smp_out_data[1868]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -28.0 1524.8   clock uncertainty
       7.2 1532.0   clock reconvergence pessimism

The paths from the sample inputs into the partitions share no more. Their input delay counts from the
register nearest the mean arrival (``u_regs/pilot[10][21]`` in r2, on the register branch, 752.4 ps late),
and the capture runs down the H-tree, with no pessimism given back.

1.2 Port register spread
------------------------

The project's clock check on r2 read ``FAIL port registers -52.8 to +87.6 ps about the register mean
756.0 ps``. The early side is the output lanes: the builder's tree reached them first, 703.2 to 761.6 ps,
while the partitions' registers average 750.0 to 764.8 ps. The late side is the two core reset
synchronizer registers (``u_core_reset_sync/first_stage`` and ``reset_out_n``), 843.4 and 843.7 ps, at the
deepest leaves of the builder's tree beside the corridor.

1.3 Clock slew at the table registers
-------------------------------------

The seven pins over the limit at sign-off are all on one leaf net of the table's gated clock,
``clknet_4_7__leaf_u_table/packing_clk``. Its buffer stands at (339, 527) um, west of the west table SRAM
(x 342.0 to 358.8 um, y 492.7 to 576.7 um), and six of its seven registers stand in the channel between
the two SRAMs, at x 362 to 366 um. The builder clusters by distance and ignores the SRAM. Leaf nets carry
no trunk rule, and the SRAM blocks M1 to M4, so the router took the net round the SRAM's south end on M2
and M3, about 130 um, with 19.7 fF of wire. At SS the net reads::

    clkbuf_4_7__f_u_table/packing_clk/Y (BUFx12_ASAP7_75t_L)        22.7 ps
    u_table/word[36]$_DFFE_PP_/CLK                     137.5 ps slew, 41.0 ps wire delay

2 Change
========

2.1 Output lanes
----------------

``pre_cts.tcl`` takes the clock pins of ``u_out_retime``'s sample output registers off the clock net before
the builder runs, so that the builder's tree serves only the other 3,999 top registers. ``post_cts.tcl``
then gives each lane its own branch, from the net into the last buffer of its partition's leg
(``clk_htree_lane<p>_2``). All four legs carry the same tap, so they stay equal. The table below gives the
parts of a lane.

====================  ==============================================================================
Part                  Build
====================  ==============================================================================
Tap                   BUFx16f beside ``clk_htree_lane<p>_2``, on that buffer's input net
Run                   BUFx16f at most 70 um apart, east to the output column and along it to the
                      middle of the lane's band; lanes 2 and 3 turn east below the table SRAMs
Leaves                16 or 17 BUFx16f at x 389 um, each driving 32 registers in order of y, all
                      driven by the run's last buffer
Valid registers       ``smp_out_valid[0..2]`` stand at the north end of the output band, beyond their
                      lanes, and get runs of their own; ``smp_out_valid[3]`` joins lane 3
Delay                 BUFx12 after the tap until the lane's register mean is within half a buffer of
                      its partition's (pin arrival plus the view's mean clock tree path)
====================  ==============================================================================

A first version tapped the net at the partition's pin and had a second level of buffers in the band.
Lane 3, whose registers lie about 550 um from ``u_part3``'s pin, then arrived 72.6 ps after ``u_part3``'s
register mean; tapping one buffer higher and driving the leaves from the run brought it within one delay
buffer. The lane runs and the H-tree are trunk nets and take the trunk rule on M6 and M7.

2.2 Split leaves
----------------

``post_cts.tcl`` gives a register that lies across an SRAM from its leaf buffer (outside the SRAM's x span
on the other side, within its y span, or the same turned) a new leaf buffer of its own kind on its side,
fed from the leaf buffer's input net. On this placement 12 of the table's gated leaves and one leaf of
the register tree were split.

2.3 Branch delays at global route and from extraction
-----------------------------------------------------

``post_global_route.tcl`` sets the register branch as before (``TOP_BRANCH_ROUTE_LEAD_PS``, 37 ps, from
r1), and then each lane run to its own partition's register mean with no lead: a run and the partition's
leg are the same buffers on the same trunk layers.

``branch_balance.tcl`` now also holds ``extracted_branch_delays``, for a post-route step that has read the
run's own extracted SPEF: it measures the register branch against the partitions and each lane against
its partition with those parasitics, counts the delay buffers to add or take off from each gap and the
mean extracted delay of the run's own delay buffers, and changes them, so that the step's incremental
route follows. Run on r2's final database and SPEF it read::

    [INFO FLW-0758] branch_balance.tcl: extracted register branch 9.2 ps from the partitions' mean,
                    0 delay buffers of 25.1 ps moved

So r1's lead left r2's branch 9.2 ps late by extraction, inside half a buffer. The post-route step does not
call the procedure yet. Once it does, the lead goes to 0.

3 Clock tree stage
==================

The stage took 7 min 55 s (2.5 GB). The tool's lines::

    [INFO FLW-0725] pre_cts.tcl: output lane registers taken off the tree, 513 513 513 513 by lane
    [INFO FLW-0736] post_cts.tcl: lane 3 from the input of clk_htree_lane3_2, 513 registers on 17 leaves
                    at x 389.1 um, 0 valid runs
    [INFO FLW-0738] post_cts.tcl: 6 registers of clknet_4_7__leaf_u_table\/packing_clk lie across a macro
                    from clkbuf_4_7__f_u_table\/packing_clk, now on clkbuf_split_10
    [INFO FLW-0735] post_cts.tcl: 1 delay buffers ahead of clk_htree_root_1, registers 8.1 ps from the
                    partitions' mean (38.4 ps before)
    [INFO FLW-0737] post_cts.tcl: clk_lane3_data_1, 513 registers, 1 delay buffers, -6.4 ps from
                    u_part3's register mean

    4_cts     cells 96,641, 45% utilization
    corner      setup WNS      setup TNS     hold WNS       hold TNS
    slow              0.7            0.0        -37.3         -374.5
    fast            210.5            0.0        -42.0         -958.4

The worst path from ``u_part3`` into ``u_out_retime`` now shares the clock down to
``clk_htree_lane3_1/Y``, 285.3 ps, and CRPR gives back 49.5 ps, against 7.2 ps before::

      20.1 1177.0 ^ clk_htree_lane3_1/Y (BUFx16f_ASAP7_75t_L)
      27.8 1204.8 ^ clk_lane3_tap/Y (BUFx16f_ASAP7_75t_L)
      ...
       1.0 1489.6 ^ u_out_retime/smp_out_data[1769]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -28.0 1461.6   clock uncertainty
      49.5 1511.0   clock reconvergence pessimism

Hold got worse at this stage. The scan links between the lanes and the registers of the builder's tree
(``u_out_retime`` to ``u_stream/slot[240]/SI``, -39.5 ps) and the partitions' estimate outputs into
``u_gather`` now share only the root buffer, and the stage's hold repair stopped with ``RSZ-0064``.

4 Results
=========

The project's clock check needs extracted parasitics: on the clock tree databases, with SPEF written by
``estimate_parasitics -spef_file``, it ends ``FAIL parasitics missing on 761 loaded drivers (first clk)``,
because that SPEF holds no clock net. The clock tree stage was therefore judged with a session on the
stage's own database and placement estimates (``report_checks``, ``report_clock_latency`` and the
check's late rising arrivals), which takes each partition's registers as its pin's late arrival plus
354.9 ps, the internal late path that r2's flat check read for ``u_part3``. On r2's final database with its
SPEF this session reads -53.8 to +86.7 ps about 757.0 ps, against the flat check's -52.8 to +87.6 ps about
756.0 ps. The table below compares r2 with this run, both at the clock tree stage and with the same
estimates, and r2's final figures from extraction. All estimates take the routing layers' RC from
``layer_rc.tcl``, which the flow now reads in place of the platform's, except the setup and hold of r2's
clock tree stage, which are that stage's own report with the platform's RC.

===================================  ====================  ====================  ====================
Item (SS, func_aged, late)           r2 final, extracted   r2 clock tree stage   c1 clock tree stage
===================================  ====================  ====================  ====================
Register mean (insertion delay)      756.0 ps              823.3 ps              683.8 ps
Partition ``clk`` pins               398.7 to 409.9 ps     476.4 ps              329.5 to 329.7 ps
Delay buffers ahead of the H-tree    4                     7                     1
Port registers about the mean        -52.8 to +87.6 ps     -103.9 to +17.3 ps    -23.4 to +65.1 ps
Output lanes about the mean          -53.8 to +4.6 ps      -103.9 to -40.7 ps    -23.4 to -4.4 ps
Matrix stream registers              -30.9 to +1.3 ps      -76.1 to -47.8 ps     -3.6 to +14.5 ps
Reset synchronizers                  +86.4 to +86.7 ps     +17.2 to +17.3 ps     +62.1 to +65.1 ps
Skew over the top's registers        143.4 ps              152.3 ps              110.4 ps
Common path, u_part3 to lane 3       32.2 ps, CRPR 7.2     root buffer           285.3 ps, CRPR 49.5
Setup WNS at the stage               -27.7 ps (sign-off)   -6.8 ps               +0.7 ps
Hold WNS at the stage, SS / FF       +1.1 / -6.2 ps        +11.5 / +8.5 ps       -37.3 / -42.0 ps
===================================  ====================  ====================  ====================

The lanes meet 30 ps, each within 11 to 14 ps from its first to its last register. They sit 4 to 23 ps
early, because the branch delays balance the midpoint of early and late arrival, and the partition's
view carries no derate while the check reads the late, derated arrival. By this estimate the reset
synchronizers alone would keep the check from passing: they are the builder's latest leaves.

5 Global route
==============

The global route of c1 ended with no overflow on any layer (9.03% usage, 1,402,059 um). The hook then set
the branches with the global route's parasitics. The register branch's last delay buffer ahead of the
H-tree came off, and every lane run lost one or two of its delay buffers, because the runs read later
with the routed wires than with placement estimates::

    [INFO FLW-0752] post_global_route.tcl: 1 delay buffers taken off, 0 added; registers 47.2 ps from the
                    partitions' mean, target 37.0 (19.9 ps before)
    [INFO FLW-0756] post_global_route.tcl: clk_lane2_data_1, -1 delay buffers, 14.6 ps from u_part2's
                    register mean
    [INFO FLW-0756] post_global_route.tcl: clk_lane3_data_1, -1 delay buffers, 11.8 ps from u_part3's
                    register mean

Lanes 2 and 3 have no delay buffer left and stay 14.6 and 11.8 ps late by this measure, which reads about
10 ps later than the check's late arrival (section 4). The other five runs ended within 7.0 ps.

Repair then ran as in r2. ``repair_design`` inserted 950 buffers in 545 nets in 16.5 minutes (1,968 in
1,056 nets in r2), and ``repair_timing`` took setup from 155 violating endpoints (233 in r2) to +0.002 ps.
Hold repair started from 690 endpoints at -94.7 ps, worst into ``u_regs/cfg_rdata_entry`` and
``u_gather/est_data_entry`` from the partitions and on the scan links into the lanes. It stood at -27.8 ps
(TNS -1,316 ps) for 330 iterations and had reached -15.5 ps (TNS -736.5 ps) with 1,027 hold buffers at
iteration 720, when the run was stopped after 56 minutes to meet this session's end. No global route
database was written, so the clock slew at the table registers, the arrivals with routed wires and the
route of the lane runs are not yet seen.

6 Open and unchecked
====================

- The project's clock check has not been run on c1: it needs a routed and extracted database.
- The reset synchronizers stay 62 to 65 ps late on the builder's tree, over the 30 ps of the port
  registers. They need a run of their own like the lanes, or a place nearer the tree's root.
- The builder's tree spreads the top's own registers over 110 ps. Its nondeterminism with 4 threads gave a
  different tree in a second run of the same stage (12 split leaves instead of 13, other leaf names), with
  the same lane and delay buffer counts.
- The lane runs are balanced to the midpoint arrival against a view without derate, 4 to 23 ps early by
  the check's late arrival.
- The split leaves at the table SRAMs are not yet seen routed: the clock slew of ``u_table/word[36]``
  needs a global route database at least. r2's global route already read 165.1 ps at ``u_table/word[33]``
  with the fitted layer RC, so the global route can judge the fix.
- The global route c1g was stopped in hold repair at -15.5 ps; it has to run again to its end. The paths
  from the partitions into the builder's tree (``u_gather``, ``u_regs``) share only the root buffer, as
  in r2, and took most of the hold buffers here; why they read worse than in r2 is not yet known.
- The trunk wire share on M6 and M7 needs a routed database (the lane runs add about 2.9 mm of trunk).
- ``extracted_branch_delays`` has only been run on r2, which has no lanes, where it changed nothing. It
  is not called by any stage yet.
- The paths from the sample inputs into the partitions still count from the register nearest the mean,
  whose clock shares only the root buffer with the partitions'.

7 Stream, reset and band runs
=============================

7.1 Cause
---------

Four faults were found in the structure of c1, each with a case on its clock tree database. The core reset
synchronizer registers, which are port registers of ``rst_n``, sat +63.8 and +66.6 ps after the port
registers' mean at SS, as the deepest leaves of the builder's tree. The 138 port registers of ``u_stream``,
beside the table SRAMs, were up to 34.6 ps early at FF: the builder's tree is mostly cell delay and the
lane runs carry much wire, so the two were balanced at SS only and drifted 36 to 53 ps apart at FF. The
scan links between the builder's tree and a lane, or between two lanes, failed hold at FF by up to
59.8 ps. Each lane's band net, one buffer driving 16 or 17 leaf buffers over 114 um, read 66 to 69 ps of
clock slew at SS, over the 40 ps limit.

7.2 Change
----------

The clock tree stage was run again on the placement of ``top_route`` r3 (its ``3_place.odb``) with the
routed partition views of that run, at 4 threads, once with c1's scripts (``top_clock`` c1p) and once with
the changes below (``top_clock`` c2). The table below gives the changes.

====================  ==============================================================================
Part                  Build in c2
====================  ==============================================================================
Tap                   One buffer higher, on the output net of ``clk_htree_north_4`` or
                      ``clk_htree_south_4``; each of the two nets carries two taps
Band                  The run's last buffer drives four BUFx16f band buffers, each driving four or
                      five leaf buffers of 32 registers within 30 um, in every lane
Stream run            ``pre_cts.tcl`` takes the 138 stream port registers off the builder's tree; a
                      run from lane 3's tap turns east below the table SRAMs and ends in two band
                      buffers and six leaves, each leaf in one column between the SRAMs
Reset run             The two synchronizer registers hang from lane 2's tap on a run of their own
                      with a band buffer and a leaf, in the corridor beside ``u_part3``'s leg
Delay buffers         Every branch (the register branch and all nine runs) takes the count of
                      BUFx12 delay buffers that leaves the worse of its SS and FF gaps smallest
Lockup latches        A ``DLLx1`` on the launching register's leaf ahead of every scan input whose
                      register lies on another branch than the one driving it
====================  ==============================================================================

The port registers are found as sign-off finds them, by the fan-out of the data inputs and the fan-in of
the outputs, scan ports aside. ``post_global_route.tcl`` sets the nine runs again with the same rule
between SS and FF. The register branch there still aims at SS alone, with its lead from r1.

The scan chains were stitched at placement, when every core register had one clock, and the stitcher
puts a lockup latch only where the clock port changes. The lockup latches of c2 are therefore placed by
``post_cts.tcl``: 246 on this placement, most of them at the stream port registers, which alternate with
the other stream registers along the chain. A latch placed at the scan input it feeds first drew its leaf
net across the core, to 400 ps of clock slew, so each latch stands beside its launching register.

7.3 Clock tree stage
--------------------

The tool's lines of c2::

    [INFO FLW-0727] pre_cts.tcl: 138 stream and 2 reset port registers taken off the tree, 0 other port
                    registers left on it
    [INFO FLW-0736] post_cts.tcl: lane 3 from the input of clk_htree_lane3_1, 513 registers on 17 leaves
                    in 4 bands at x 391.7 um, 0 valid runs
    [INFO FLW-0740] post_cts.tcl: 138 stream port registers from lane 3's tap, 6 leaves in 2 bands at
                    (333.5, 502.3) um
    [INFO FLW-0735] post_cts.tcl: 0 delay buffers ahead of the register branch, 1 ahead of the H-tree,
                    registers -0.6 ps at SS and -23.3 ps at FF from the partitions' mean (30.2 and -6.1 ps
                    before)
    [INFO FLW-0737] post_cts.tcl: clk_lane2_data_1, 512 registers, 0 delay buffers, -8.2 ps at SS and
                    4.9 ps at FF from u_part2's register mean
    [INFO FLW-0737] post_cts.tcl: clk_lane2_reset_1, 2 registers, 11 delay buffers, -4.7 ps at SS and
                    -10.5 ps at FF from u_part2's register mean
    [INFO FLW-0737] post_cts.tcl: clk_lane3_stream_1, 138 registers, 6 delay buffers, 9.7 ps at SS and
                    10.8 ps at FF from u_part3's register mean
    [INFO FLW-0742] post_cts.tcl: 246 lockup latches on scan links between clock branches

Both runs were judged with the session of section 4 on r3's placement, in ``func_aged`` for arrivals and
slew and in ``shift_aged`` for the scan links, with the partitions' views of r3. Arrivals are midway
between early and late, as the project's clock check reads them. Each partition's registers are taken
as its pin's arrival plus the mean clock tree path of its view at that corner (310.5 ps at SS, 192.4 ps
at FF). The table below compares the two runs.

=========================================  ====================  ====================  ====================
Item (func_aged unless named)              c1 (r2 placement)     c1p                   c2
=========================================  ====================  ====================  ====================
Port registers about their mean, SS        -14.1 to +66.6 ps     -15.8 to +55.6 ps     -11.1 to +18.1 ps
Port registers about their mean, FF        -34.6 to +23.9 ps     -45.8 to +15.1 ps     -20.2 to +12.4 ps
Reset synchronizers, SS / FF               +66.6 / +23.9 ps      +55.6 / -3.8 ps       -10.6 / -20.2 ps
Stream port registers, SS                  +1.2 to +18.3 ps      -15.8 to +3.6 ps      +3.8 to +18.1 ps
Stream port registers, FF                  -34.6 to -19.8 ps     -45.8 to -26.2 ps     -0.8 to +12.4 ps
Output lanes, SS                           -14.1 to +10.9 ps     -12.9 to +12.0 ps     -11.1 to +11.2 ps
Output lanes, FF                           -13.0 to +14.6 ps     -12.3 to +15.1 ps     -11.5 to +11.6 ps
Port registers from the partitions, SS     not read              +3.1 to +74.5 ps      +0.6 to +29.8 ps
Port registers from the partitions, FF     not read              -26.3 to +34.6 ps     -7.7 to +24.9 ps
Band net, worst load slew at SS            68.7 ps               68.7 ps               35.1 ps
Lane leaf inputs, worst slew at SS         68.7 ps               68.7 ps               23.5 ps
Split leaf inputs, worst slew at SS        42.6 ps               37.2 ps               20.9 ps
Stream leaf inputs, worst slew at SS       on builder's tree     on builder's tree     37.1 ps
Clock pins over 40 ps at SS                not read              112 (worst 77.3 ps)   93 (worst 81.9 ps)
Scan links across branches                 worst hold -59.8 ps   76 links              246, latched
Failing hold on them at FF, shift_aged     not read              8 after repair        0 before repair
Lane delay buffers (lanes 0 to 3)          not read              5, 5, 1, 1            4, 7, 0, 3
=========================================  ====================  ====================  ====================

The c1 column was read on c1's clock tree database by a session of the same kind, with r2's views. Every
port register of c2 lies within the 30 ps of the port registers' mean at both corners, and the band and
split leaf nets are under 40 ps. The lanes are also tighter inside, 4.5 to 9 ps from first to last
register against 11 to 14 ps, because each band buffer drives only four or five leaves. The scan links
across branches all pass through a lockup latch, so in ``shift_aged`` their hold slack at FF is about half
the shift period.

The stage took 21 min 23 s (2.6 GB), against 20 min 16 s for c1p. Hold repair needed far fewer buffers,
but setup got worse::

    c1p  [INFO RSZ-0032] Inserted 5575 hold buffers.
    c2   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    c2   [INFO RSZ-0032] Inserted 119 hold buffers.

    run   corner      setup WNS      setup TNS     hold WNS       hold TNS
    c1p   slow            -35.1         -301.6         10.3            0.0
    c1p   fast            186.5            0.0          9.1            0.0
    c2    slow            -47.7        -1968.8        -14.7          -24.6
    c2    fast            120.9            0.0        -49.0         -324.3

The worst setup paths of c2 run from ``mtx_ready`` into the stream port registers, now on their own
run. Their input delay counts from the register nearest the mean, which is now a lockup latch on the
builder's tree (``clk_scan_lockup_122``), and the repair put two hold buffers on ``mtx_ready``. Next
come the scan inputs behind a lockup latch (``u_out_retime/smp_out_data[485]/SI``, -46.9 ps): the flow
times the shift paths at the functional period, and a latch leaves them half of it. Sign-off times them
at the shift period.

7.4 Open and unchecked
----------------------

- The scan link figure of c2 in ``shift_aged`` was read on the database of a second pass of the same
  scripts, written before timing repair, whose tree came out the same as c2's (the same tool lines and
  arrivals). The other figures of c2 were read on its own clock tree database.
- The setup and hold of c2's stage are worse than c1p's and their causes are not yet resolved. The
  paths from ``mtx_ready`` into the stream port registers and the hold of ``u_regs/cfg_rdata_entry``
  (-14.7 ps at SS) need reading. A lockup latch should not serve as the ports' reference register. The
  latches keep the shift paths out of hold repair, but at the functional period they cost setup in the
  flow.
- Lane 2 keeps no delay buffer at the clock tree stage (-8.2 ps at SS, +4.9 ps at FF), because its tap is
  now 54 um further from its band. In c1 the runs read one buffer later with the global route's wires, so
  lane 2 may end about 14 ps late there with nothing to take off. No global route of c2 was run.
- ``post_global_route.tcl`` now sets nine runs with the SS and FF rule. It has not been run.
- With delay buffers alone, the register branch cannot meet the partitions at both corners: c2 leaves it
  0.6 ps early at SS and 23.3 ps early at FF. The builder's registers are no port registers, but their
  paths to and from the partitions see this skew.
- The reset run is short and its 11 delay buffers are cell delay, so the synchronizer drifts like the
  builder's tree, from -10.6 ps at SS to -20.2 ps at FF about the port registers' mean.
- The builder's tree has 93 clock pins over 40 ps at SS by placement estimates (112 in c1p). The worst,
  81.9 ps at ``clkbuf_leaf_174_clk_regs/A``, is on ``clknet_5_23_0_clk_regs``, one BUFx24 driving five
  leaf buffers along 180 um of the corridor at x 180 um. Its leaves are the builder's latest, 779.9 ps
  at SS against 727.5 ps in c1p. These nets lie outside this change. The APB clock's root pin reads
  77.3 ps.
- The 246 lockup latches are a workaround. The stitcher should treat a register's clock branch (the
  builder's tree, each lane run, the stream run and the reset run) as it treats a clock, so that each
  branch stays one segment of its chain and a latch is needed only at the segment's ends. The stitcher
  is shared with the partition, and it is unchanged here.
- The project's clock check has not been run on c2: it needs a routed and extracted database.

8 Scan chains by clock branch, and lane 2's tap
===============================================

8.1 Cause
---------

The whole run ``signoff_s1`` built c2 on the routed partition of that run. Its clock tree stage placed
239 lockup latches on scan links between branches and read setup -17.2 ps and hold -40.4 ps at SS and
-60.1 ps at FF, with only 32 hold buffers (``RSZ-0064``). At global route its worst setup paths were the
scan inputs behind those latches, which the flow times at the functional period::

    u_out_retime/smp_out_data[698]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1457.20 1502.86  -45.66 (VIOLATED)
    u_out_retime/smp_out_data[740]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1459.16 1504.44  -45.28 (VIOLATED)

Lane 2's run also came out late at global route, with no delay buffer to take off::

    [INFO FLW-0756] post_global_route.tcl: clk_lane2_data_1, +0 delay buffers, 60.6 ps at SS and
                    47.3 ps at FF from u_part2's register mean

Lane 2's tap is on the output of ``clk_htree_north_4`` at y 664 um, but its band lies at y 305 um, so its
run is 573 um long with nine buffers (lane 3's is 454 um with seven).

8.2 Change
----------

Two changes were tried beside the whole run, on its routed partition and at 4 threads.

- ``top_clock`` c3: the stitcher takes a level's clock branches as ``post_global_place.tcl`` gives them
  (each lane's data registers, each lane's valid register and the stream's port registers, from
  ``clock_branches.tcl``, which ``pre_cts.tcl`` also uses), and stitches the flops branch by branch,
  each branch from south to north. A chain then changes branch only where a branch ends. The partition,
  which has one branch, is stitched as before.
- ``top_clock`` c4: c3, and lane 2 tapped two buffers higher on the north trunk, at the input of
  ``clk_htree_north_3`` (y 592 um).

8.3 Results
-----------

Both runs repeated the placement and clock tree stages of ``signoff_s1`` with the changes, from the same
synthesis and partition, and went to global route. The table below compares them with the whole run.

=========================================  ====================  ====================  ====================
Item                                       signoff_s1 (c2)       c3                    c4
=========================================  ====================  ====================  ====================
Scan chain wire at placement               37,110 um             30,642 um             30,642 um
Lockup latches between branches            239                   4                     4
Clock tree stage, setup SS                 -17.2 (TNS -62)       -25.6 (TNS -958)      -25.6 (TNS -568)
Clock tree stage, hold SS / FF             -40.4 / -60.1         +3.2 / -14.5          +3.2 / -16.9
Lane 2 at the clock tree stage, SS / FF    +26.0 / +22.3 ps      +26.0 / +22.3 ps      +8.8 / +6.8 ps
Lane 2 delay buffers, clock tree stage     0                     0                     3
Global route, setup SS                     -45.7 (TNS -3,164)    -20.5 (TNS -504)      -20.8 (TNS -353)
Global route, hold SS / FF                 +10.8 / +8.0          +9.6 / +9.9           +9.6 / +9.7
Lane 2 at global route, SS / FF            +60.6 / +47.3 ps      +50.2 / +36.0 ps      +5.1 / +5.7 ps
Register branch at global route, SS        +35.7 ps (target 37)  +64.2 ps (target 37)  +64.0 ps (target 37)
=========================================  ====================  ====================  ====================

The tool's lines of c3 and c4::

    [INFO FLW-0704] post_global_place.tcl: 2190 scan flops on clock branches of their own
    [INFO FLW-0406] scan_stitch.tcl: 6136 links, 0 lockup latches, 30642 um of chain wire
    [INFO FLW-0742] post_cts.tcl: 4 lockup latches on scan links between clock branches
    [INFO FLW-0744] post_cts.tcl: lane 2 tapped at the input of clk_htree_north_3
    [INFO FLW-0737] post_cts.tcl: clk_lane2_data_1, 512 registers, 3 delay buffers, 8.8 ps at SS and
                    6.8 ps at FF from u_part2's register mean
    [INFO FLW-0756] post_global_route.tcl: clk_lane2_data_1, -1 delay buffers, 5.1 ps at SS and 5.7 ps
                    at FF from u_part2's register mean

With the chains taken branch by branch the flow's worst setup paths at global route are no longer the scan
inputs behind latches, and the clock tree stage's hold misses fall from -60.1 to -14.5 ps at FF. Lane 2's
higher tap brings it within 6 ps of its partition at both corners, with one delay buffer still in hand.

The worst setup paths of c4 at global route run into ``u_part0``'s configuration inputs and the stream's
port registers::

    u_part0/cfg_wdata[17] (pce_part)     1269.48 1290.32  -20.84 (VIOLATED)
    u_stream/mtx_data[109]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1450.95 1467.04  -16.09 (VIOLATED)

8.4 Open and unchecked
----------------------

- Neither c3 nor c4 was routed. Both changes are in the flow after run ``signoff_s1``, which does not
  carry them.
- In c3 and c4 the register branch reads 64 ps from the partitions' mean at global route against its
  target of 37 ps (35.7 ps in ``signoff_s1``), with no delay buffer left to take off, so paths from the
  top's registers into the partitions lose that much setup (``u_part0/cfg_wdata[17]``). Its target is
  still the lead measured in r1, not one from the same run's extraction.
- The paths from ``mtx_ready`` into the stream's port registers meet both a hold requirement against the
  port's zero minimum delay and the 420 ps setup budget, and read -16 to -25 ps of setup in every run.
