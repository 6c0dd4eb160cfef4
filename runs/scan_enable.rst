=======================================
Scan enable timed in the shift modes
=======================================

Until commit 8d92be1 every sign-off mode held ``scan_en`` by case analysis, at 0 in the functional modes
and at 1 in the shift modes, and the flow false-paths its setup after the clock tree. The path from the
port through its buffer tree to each scan flop's SE pin was therefore timed nowhere, and the 5 ns budget of
the scan inputs never applied to it. This record covers the constraints that time it and the sign-off of
both levels under them, on the databases of the latest runs: the partition of run ``signoff_s4`` (rows
``signoff_s4 shift``) and the top of run ``signoff_s5_eco2`` (row ``signoff_s5_eco2 shift``). No layout
was changed. Slack is in ps.

1 Constraints
=============

Commit 8d92be1 keeps ``test_mode`` at 1 in the shift modes, which opens every clock gate, and leaves
``scan_en`` free there, so that it is timed as a data input at the 10 ns shift period with the scan ports'
budget (5 ns at the top, 60% of the period at the partition). Its fall before a capture edge is the setup
check and its rise after the edge the hold check at each SE pin. The functional modes hold both at 0, and
the flow still leaves both free, so that hold repair sees the shift paths. The hand-off SDC writes the same
mode settings.

Flat timing (``scripts/flat_timing.tcl``) now fails a shift-mode session unless every scan flop's SE pin is
timed for setup and hold, and gives their number. ``make test-flat-timing-part`` shows the check failing
with ``scan_en`` held at 1 in a copy of the constraints::

    shift_aged slow FAIL 0 of 10543 scan enable pins timed for setup and hold, first untimed g_lane[0].u_cancel/delayed_sample[0]$_DFF_P_/SE

2 Partition
===========

The partition's whole sign-off on run ``signoff_s4``'s database, at commit 8d92be1 with ``--record``, ran
from 09:07 to 10:08 at 6 threads::

    SIGNOFF PASS pce_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its worst setup path in both shift modes now starts at ``scan_en`` (+3,351.1 at SS in ``shift_aged``,
where the registers gave +3,652.3 before), and hold is unchanged (+8.5 at FF). Flat timing and the
partition's hand-off agree:

==============  ==================  ==================
Mode            slow                fast
==============  ==================  ==================
func_aged       +28.7 / +17.6       +159.0 / +8.5
func_fresh      +45.6 / +32.8       +168.5 / +11.9
shift_aged      +3,351.1 / +17.6    +3,618.8 / +8.5
shift_fresh     +3,394.3 / +32.8    +3,642.2 / +11.9
==============  ==================  ==================

All 10,543 SE pins are timed in each shift session, the worst hold from ``scan_en`` is +27.9 at fast, and
``make handoff-part`` passes: the hand-off SDC times as the project's SDC in all 12 sessions, and the views
agree with flat timing within +2/-5 ps at every port (worst 4.6 ps at slow).

A second partition run with ``--record`` at commit bc3de1b, beside the top's sign-off, was killed by the
kernel for memory after five minutes. A third ran whole at commit 89867d6, after the top's sign-off, from
13:56 to 14:34 at 9 threads, with the same figures, and ``runs/signoff.csv`` holds them::

    figures: synth_cells=1.0672e+05 cell_area_um2=16169 wire_length_um=5.4385e+05 power_mw=77.139 setup_slack_ns=0.028735 hold_slack_ns=0.008499 timed_endpoints=1.0905e+05
    SIGNOFF PASS pce_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

3 Top
=====

The top's first sign-off under the new modes (at commit f6828bb, from 10:08, stopped at 11:42) and flat
timing found two faults, one of the constraints and one of the design::

    fail setup/shift_aged/SS: -5.2595 ns (at least 0), scan_en to u_apb_bridge/request_wdata[11]$_DFFE_PP_/SE; 549 of 21221 endpoints miss, by 603.3 ns in all
    fail setup/shift_aged/TT: -4.9491 ns (at least 0), scan_en to u_apb_bridge/request_wdata[11]$_DFFE_PP_/SE; 89 of 21221 endpoints miss, by 426.7 ns in all
    flat_timing: shift_aged slow FAIL 48245 of 48334 scan enable pins timed for setup and hold, first untimed apb_core_reset_n$_DFF_P_/SE

``scan_en`` was constrained against ``core_clk`` alone, so its paths to the 89 registers of chain 39, on
``pclk``, were timed only by the crossing bound of 941 ps on top of the 5 ns input delay, and without a
hold check. Commit bc3de1b gives ``scan_en`` the same budget against ``apb_clk`` in the shift modes and times
each clock's launch of it to that clock's registers only, with a false path for each of the two other
launches, in both the project's and the hand-off SDC.

The other 460 endpoints at SS are the design's. The flow never timed ``scan_en`` at the top, so design
repair buffered it for slew alone, as a chain: the worst path reaches ``u_out_retime/smp_out_data[0]``'s
SE pin through about 105 buffers in series (85 of them BUFx5), 5,455 ps after the port at SS in
``shift_aged``, where the budget leaves 4,797 ps. Flat timing at commit bc3de1b, with every
SE pin timed::

    flat_timing pce_top: FAIL worst setup -661.8 ps (shift_aged slow), hold -24.9 ps (shift_aged slow)

==============  ========================  ========================
Mode            slow                      fast
==============  ========================  ========================
func_aged       -2.4 / +16.0              +180.0 / +2.3
func_fresh      +50.4 / +30.8             +191.2 / +6.9
shift_aged      -661.8 / -24.9            +587.7 / -22.5
shift_fresh     -346.0 / -18.6            +604.7 / -19.0
==============  ========================  ========================

The shift-mode setup misses at slow are the chain's (TNS -157.3 ns in ``shift_aged``). The hold miss is
chain 39's first register after the APB reset synchronizer: ``scan_en`` reaches
``apb_reset_settle_n``'s SE pin through one buffer, 33.7 ps after its minimum input delay, while the
register's clock arrives 40 ps after that of the reference register, on a split leaf
(``clkbuf_3_1__f_pclk_split``)::

    119.28 ^ u_apb_bridge/request_wdata[25]$_DFFE_PP_/CLK      reference of the input delay
    152.95 v apb_reset_settle_n$_DFF_P_/SE                     data arrival
    159.23 ^ apb_reset_settle_n$_DFF_P_/CLK                    clock arrival
    -24.94   slack (VIOLATED)

The flow's hold repair saw that pin only across the crossing, which has no hold check, so it was never
repaired. Both misses need a change of the layout: a buffer tree for ``scan_en`` at the top, timed in the
flow at the shift period, and a hold buffer on the APB chain's branch. Neither was made in this session.

The top's whole sign-off at commit bc3de1b with ``--record`` (row ``signoff_s5_eco2 shift``) ran from
11:42 to 13:56 at 10 threads, beside flat timing and the hand-off::

    FAIL  slack        75 of 84 items passed, 3010 s
            fail setup/shift_aged/SS: -0.65517 ns (at least 0), scan_en to u_out_retime/smp_out_data[0]$_DFF_P_/SE; 460 of 21221 endpoints miss, by 154.2 ns in all
            fail hold/shift_aged/TT: -0.026151 ns (at least 0), scan_en to apb_reset_settle_n$_DFF_P_/SE; 1 of 21218 endpoints miss, by 0.02615 ns in all
            fail setup/shift_fresh/SS: -0.33961 ns (at least 0), scan_en to u_out_retime/smp_out_data[0]$_DFF_P_/SE; 265 of 21221 endpoints miss, by 43.2 ns in all
    FAIL  exceptions   2 of 3 items passed, 7081 s
            fail paths: 2 of 14 exceptions match no path in any mode: set_false_path at constraints/pce_top.sdc:137, set_false_path at constraints/pce_top.sdc:139
    FAIL  constrained  31 of 33 items passed, 7083 s
            fail crossings/shift_aged: core_clk to apb_clk: no bound on the paths to apb_core_reset_n$_DFF_P_/SE, apb_core_reset_settle_n$_DFF_P_/SE and 87 more; apb_clk to core_clk: no bound on the paths to core_reset_n$_DFF_P_/SE, core_reset_settle_n$_DFF_P_/SE and 6075 more
    SIGNOFF FAIL pce_top (not signed off): 22 passed; failed: slack, constrained, exceptions; open: routing, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The slack items agree with flat timing. Hold misses in both shift modes at SS, TT and FF at the one
register, -18.6 to -26.2 ps. The routing, clock and slew items and the functional setup miss read as in
run ``signoff_s5_eco2``'s first sign-off, which is open on them, and hold in the functional modes, LVS,
DRC, IR drop (1.31% and 1.16%), power (386.6 mW), bench, gate simulation, mutants, equivalence,
crossings, port skew, levels and the SDC check pass.

The two new failures are of the constraints of commit bc3de1b. Sign-off takes each clock's launch of
``scan_en`` into the other clock's registers as a crossing, which must be bounded by ``set_max_delay
-ignore_clock_latency``, and the false paths leave those launches without a bound. The same check reports
the two false paths as matching no path, although its own slack shows them in effect: without them the
shift modes read the 941 ps crossing bound at chain 39's SE pins at TT and FF (-4.9 ns), with them those
items pass. Replacing the two false paths by bounds of the shift period is the next step. The hand-off
SDC carries the same lines, and ``make handoff-top`` finds it timing as the project's SDC in all 12
sessions (shift_aged at slow: setup -655.4 ps and hold -24.9 ps in both), with the views' miss at
``mtx_ready`` alone, as before.

4 Items left open
=================

Each miss stands in ``signoff/pending`` under its item: setup in both shift modes at SS, hold in both shift
modes, the exceptions item and the two crossings items of the constrained check, beside the items of run
``signoff_s5_eco2`` that were already there, and flat timing. The record now holds the top's figures of this
run and the partition's of its third run above.
