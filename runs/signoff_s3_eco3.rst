=================================================
Top ECO in two passes on run s3: routes kept
=================================================

Run ``signoff_s3_eco3`` is the top's ECO stage of run ``signoff_s3`` run again on the same route stage, in a
copy of the clone of run ``signoff_s3_eco2``, with its sign-off, the project's own checks and the hand-off.
Nothing ahead of the ECO ran again: the partition, its views and the top's stages to the detailed route are
those of run ``signoff_s3`` (``runs/signoff_s3.rst``). The ECO's first pass ran at commit 329cbce, its second
pass at commit 59949c7 on the first pass's database, with the command that the stage gives at that commit;
the first pass's script is the same at both commits. Slack is in ps, at SS in ``func_aged`` unless named.

1 Causes
========

Run ``signoff_s3_eco2`` left setup at -54.3 ps and 102 data pins over the slew limit, where its own session
had read +5.3 ps and 4 pins. The extracted capacitance of the nets over the limit, net by net, against the
route stage's, shows why: the nets whose driver or load the ECO had sized came back from the ECO's detailed
route with about a third more capacitance, and on lower layers. ``net176483``, the net of the worst path,
had run 100 um on M5 to M7 at 23.2 fF; after the ECO it ran on M2 to M4 at 32.4 fF, and its load slewed at
246 ps. The ECO had judged the new driver on the old wire's extraction, which its session keeps for a net
whose pins keep their names, but a resized cell's nets were routed again from a new incremental global
route, which gave them other layers and paths.

The trunk share, 94.9% against 95%, came from three trunk nets that the route stage's global route had left
on M4 and M5. ``clknet_3_0_0_u_interp/datapath_clk`` had guides on M1 to M5 only (78.6 um of wire on M4 and
M5 between 14 leaf buffers), and ``clk_lane1_tap_net`` 73.5 um, mostly one M5 run.

2 Changes
=========

=========  =======================================================================================
Commit     Change
=========  =======================================================================================
c335cff    A changed net whose pins lie in its guides of the route stage takes them back after the
           incremental global route; a piece of a cut net takes the whole net's guides.
329cbce    A pin within 3 um of those guides gets a guide from its gcell to the nearest of them, on
           every layer up to that guide's (FLW-1134). Trunk nets' guides on M4 and M5 move two levels
           up, to M6 and M7, with a via stack at the pins' gcells (FLW-1135, ``TOP_ECO_TRUNK_LAYERS``).
e6025da    A second pass of the ECO repairs on the first pass's own extraction, without the branch
           step (``TOP_ECO_PASSES`` = 2).
59949c7    The second pass names its cut buffers past those of the first: it had stopped at its first
           cut, the name being taken.
=========  =======================================================================================

At commit c335cff alone (a trial of the first pass in the same copy), 355 of the 1,119 changed nets took
back their guides, and ``net176007`` came back on M6 and M7 at 20.8 fF; ``net176483`` did not, since
legalization had moved its resized driver 0.43 um out of its old guides, and setup stayed at -46.2 ps with
91 pins over the slew limit in the flow's report. The first pass at 329cbce::

    [INFO FLW-1134] eco_route.tcl: 821 of 1119 changed nets take back their guides of the route stage, 555 pins bridged to them
    [INFO FLW-1135] eco_route.tcl: 3 trunk nets lifted to M6 M7, 177.8 um of guides: clk_lane3_boundary_1_net clk_lane1_tap_net {clknet_3_0_0_u_interp\/datapath_clk}
    [INFO DRT-0199]   Number of violations = 0.

``net176483`` came back at 25.2 fF. The flow's report on the first pass read setup -11.9 ps (TNS -31.4 ps)
and 27 pins over the slew limit, hold +6.0 ps at FF, and the project's trunk check 96.2% of 11,366 um. The
pass took 54 minutes at 8 threads.

The first pass's session had left the clock leaves at the strongest drive as they were (the first pass
routes every net again, and three leaves came back between 40.2 and 41.5 ps at SS), and 26 data pins over
the slew limit on its own extraction. The second pass split the three leaves between two drivers each,
cut four wire-bound nets and repaired on that extraction::

    [INFO FLW-1101] eco_route.tcl: before the ECO, 26 pins over the slew limit
    [INFO FLW-1121] eco_route.tcl: clock net clk_boundary2_leaf_1_net split, sink slew 14.2 and 25.0 ps
    [INFO FLW-1124] eco_route.tcl: round 3 on the extraction, setup 3.5 ps, hold 5.1 ps, 5 pins over the slew limit
    [INFO FLW-1134] eco_route.tcl: 195 of 250 changed nets take back their guides of the route stage, 84 pins bridged to them
    [INFO DRT-0199]   Number of violations = 0.

The flow's report on the second pass read setup -19.1 ps (TNS -37.7 ps) and 25 pins over the slew limit,
hold +25.8 ps at SS and +6.2 ps at FF. The second pass did not improve setup: its own session read +3.5 ps,
and the scan link into ``u_out_retime/smp_out_data[1026]`` went from -11.9 to -19.1 ps once every net was
routed again. The pass took 66 minutes at 8 threads; a first run of it had stopped at its first cut
(commit 59949c7).

==============================  ==================  ==================  ==================
Flow's report, SS               signoff_s3_eco2     first pass          second pass
==============================  ==================  ==================  ==================
Setup WNS / TNS                 -54.3 / -257 ps     -11.9 / -31.4 ps    -19.1 / -37.7 ps
Hold at FF                      +4.2 ps             +6.0 ps             +6.2 ps
Data pins over 80 ps            103                 27                  25
Router violations               0                   0                   0
==============================  ==================  ==================  ==================

3 Sign-off of the top
=====================

The sign-off of the second pass's database ran with ``--record`` at 8 threads and took 104 minutes; the
record's figures are in ``runs/signoff.csv``::

    OPEN  electrical   13 of 25 items passed, 2032 s
            fail slew/func_aged/SS: 24 pins over; worst mtx_data[111] 0.1196 ns (at most 0.08), mtx_data[124] 0.09958 ns (at most 0.08)
    OPEN  slack        83 of 84 items passed, 2034 s
            fail setup/func_aged/SS: -0.019144 ns (at least 0), clk_scan_lockup_3/Q to u_out_retime/smp_out_data[1026]$_DFF_P_/SI; 4 of 14963 endpoints miss, by 0.03766 ns in all
    PASS  ir           2 of 2 items passed, 3255 s
    PASS  clocks       32 of 32 items passed, 4192 s
    PASS  routing      6 of 6 items passed, 5601 s
    PASS  drc          3 of 3 items passed, 6239 s
    SIGNOFF OPEN pce_top (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Everything that fails is on the pending list. Hold is met in every mode and corner (+6.2 ps at FF in
``func_aged``), every clock pin is within 40 ps (worst 36.6 ps), port skew is met, the static drop is 1.31%
on VDD and 1.13% on VSS, and the DRC deck again found no rule beyond those that stock blocks break, on the
same 696 windows. ``func_fresh`` meets setup (+21.2 ps).

Setup misses on 4 endpoints. The worst is the scan link from the lockup latch ``clk_scan_lockup_3`` on lane
3's clock leg into the scan input of ``u_out_retime/smp_out_data[1026]``, a lane 2 output register: the
latch opens on the falling edge, and the link runs through seven BUFx3 to the register, so it has half a
cycle. The others are two of lane 3's output registers (-10.6 and -0.4 ps in the flow's report) and
``u_part0``'s ``cfg_wdata[8]`` (-7.4 ps)::

    1.1711 v clk_scan_lockup_3/CLK (DLLx3_ASAP7_75t_SL)      latch on lane 3's leg, falling edge
    1.2312 v clk_scan_lockup_3/Q (DLLx3_ASAP7_75t_SL)
    1.4581 v wire176232/Y (BUFx3_ASAP7_75t_SL)               seventh buffer
    1.4620 v u_out_retime/smp_out_data[1026]$_DFF_P_/SI      slack -19.1 ps

Of the 24 pins over the slew limit at SS, the worst four are the output ports ``mtx_data[111]`` (119.6 ps)
and ``mtx_data[124]`` (99.6 ps) and the scan outputs ``scan_out[0]`` and ``scan_out[13]``. The ECO sizes a
driver by the slew at its loads' input pins, and a net that drives a port has none, so it read those
nets at 0 ps and left their drivers (``output2298 ... load slew 0.0 to 0.0`` in its log). The other 20 are
within 8.2 ps of the limit. At TT 5 pins are over and at FF 2.

=============================  ======================  ======================
Figure                         signoff_s3_eco2         signoff_s3_eco3
=============================  ======================  ======================
Setup, sign-off, SS            -54.3 ps, 13 endpoints  -19.1 ps, 4 endpoints
Setup TNS                      -255.5 ps               -37.7 ps
Setup, ``func_fresh``          +11.2 ps                +21.2 ps
Hold, FF                       +4.2 ps                 +6.2 ps
Data pins over 80 ps at SS     102, worst 246 ps       24, worst 119.6 ps
Clock pins over 40 ps          none (37.1 ps)          none (36.6 ps)
Router violations              0                       0
Flat timing setup / hold       -52.7 / +4.2 ps         -19.1 / +5.0 ps
Trunk share                    94.9%                   96.1%
Cell area (record)             12,469 um2              12,477 um2
=============================  ======================  ======================

4 Own checks
============

The make's own checks ran on the ECO's databases (``make signoff-checks``)::

    check_resets pce_top: PASS (check_resets: 3 passed, 0 failed)
    xcheck: PASS 0 of 21 control outputs unknown, 1984 clk edges from edge 16, 184 pclk edges from edge 4
    scan_shift pce_top: PASS 40 chains hold 48308 of 48308 scan flops, 87 to 1318 flops a chain, polarity as counted
    slvt_share pce_top: PASS 14.6% SLVT (15852 of 108821 cells), limit 32.0%
    clock_layers pce_top: PASS 96.1% of 11371.7 um trunk wire on M6/M7, limit 95.0%
    utilization pce_top: PASS widest plain channel 7.56 um (u_part0-u_part1), limit 12.0 um
    clock_tree pce_top func_aged slow: PASS port registers -22.6 to +15.6 ps about the register mean 635.6 ps, limit 30.0 ps
    flat_timing pce_top: FAIL worst setup -19.1 ps (func_aged slow), hold +5.0 ps (func_aged fast)
    bench_reset_window pce_top: FAIL +test=reset_window: ERROR 463000 ps cycle 492: TONE after a write raised before the bridge saw a short core reset read 00000077, expected 00000031

The partition's own checks pass as in run ``signoff_s2``. The trunk share passes at the top for the first
time: the three lifted nets now run on M6 and M7, and 440 um of trunk wire is left on M2 to M5 (580 um in
run ``signoff_s3_eco2``). Flat timing follows sign-off (setup -19.1 ps, TNS -40.3 ps, and hold met in every
mode), and the listed bench case fails as before. The clock check at TT and FF (``CLOCK_TREE_CORNER``) reads
the port registers within -12.6 to +20.5 ps and -10.3 to +24.3 ps of their mean.

5 Hand-off
==========

``make handoff`` ran on the ECO's databases and run ``signoff_s3``'s partition, in the copy, so every step
ran again but the check of the partition's views, whose inputs had not changed::

    handoff_sdc pce_part: PASS 12 sessions
    handoff_views pce_part: PASS 3 sessions
    handoff_gds pce_part: PASS pce_part placed 4 times with 32213741 shapes on 35 layers, as in build/pce_part/final.gds; 17415 second copies removed from 152 cells
    handoff_sdc pce_top: PASS 12 sessions
    pce_top func_aged slow: PASS setup -19.144/-19.144 hold +20.369/+20.369 ps, 4403 ports within 0.01 ps and 2e-06 of the slack, worst 0.001 ps (apb_prdata[7] max)
    handoff_views pce_top: FAIL 3 sessions
    pce_top func_aged slow: FAIL port slack differs by up to 6.103 ps, past its bound at mtx_ready min: +63.604 against +57.501; setup -19.144/+10.190 hold +20.369/+40.724 ps, 4314 ports
    pin_order pce_top: PASS 4405 pins match build/handoff/pce_top/pce_top.lef; west 2052, east 2184, north 166, notch 1; doc/pin_order.rst written

The top's views were written with the input drivers (commit e6025da, section 2 of the integration notes
gives the method). The APB ports, which had read up to 11.1 ps pessimistic for setup and 10.2 ps optimistic
for hold on run ``signoff_s3_eco2``, now read within -4.2 and 0.0 ps, the outputs agree to 0.05 ps, and
``mtx_ready`` alone is past the bounds, 6.1 ps pessimistic for hold at slow (6.3 ps at typical). The same
script with the flag unset wrote the partition's views again byte for byte on run ``signoff_s3_eco2``'s
copy, so the top's build inputs did not change. The pin order document was written again from this
database; no pin moved.
