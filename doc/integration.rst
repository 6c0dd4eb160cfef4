================================
Champagne-PCE integration notes
================================

1 Design and placement in the line
==================================

Champagne-PCE is handed to chip integration as a hardened top, ``pce_top``, with its four partitions
(``u_part0`` to ``u_part3``, one hardened ``pce_part``) placed and merged into it. It sits between the
channelizer, which abuts its west edge, and the equalizer, which abuts its east edge below the notch. The
line's clock-recovery block fills the notch in the northeast corner and hands ``clk`` over on the south edge
of the notch, near its inner corner. APB, the resets and the test ports enter on the north edge above the
top's corridor.

Release 1.0 rests on two whole runs of ``make signoff``. The partition's figures in this document are those
of run ``signoff_s2``, whose partition repeats that of run ``signoff_s1`` stage for stage, and the top's are
those of its final stage in run ``signoff_s1`` where named, otherwise of ``top_route`` r2, the routed top of
the earlier test build, as each section states. Every figure that involves the SRAMs rests on their
typical-only views and is an estimate (section 11).

2 Hand-off files
================

``make handoff`` writes the files below under ``build/handoff`` (``HANDOFF`` names another folder), one
folder per level, from the final stages' files, where LEVEL is ``pce_part`` or ``pce_top``. None of it is
committed. The sizes are those of the test build on the release run's databases.

===================================  ==========  ==========  ===================================================
File                                 pce_part    pce_top     Contents
===================================  ==========  ==========  ===================================================
``LEVEL.gds``                        155.3 MB    310.6 MB    Final layout; the top's with the partitions merged
``LEVEL.lef``                        202 kB      723 kB      Abstract with signal and supply pins as laid out,
                                                             and obstructions on every occupied layer
``LEVEL_CORNER.lib``                 1.0 MB      3.7 MB      Liberty view at slow, fast and typical, each view
                                                             written in a session of its own
``LEVEL_CORNER_min.lib``             1.0 MB      3.7 MB      Min companion of each view, for
                                                             ``read_liberty -min``
``LEVEL.v``                          23.0 MB     13.1 MB     Final netlist with the scan chains
``LEVEL_pwr.v``                      37.2 MB     51.6 MB     Netlist with supply connections for LVS, physical
                                                             cells included
``LEVEL_CORNER.spef``                174.3 MB    125.1 MB    Parasitics at each extraction corner
``sdc/LEVEL_MODE_CORNER.sdc``        4.3 kB      10.3 kB     Stand-alone constraints, 12 files a level
===================================  ==========  ==========  ===================================================

The partition's GDS is its final GDS. The top's is the flow's final GDS, which already merges the partitions,
less a second copy of every library cell's shapes: the merge adds the partition GDS's copies of the standard
cells and vias to the ones already read, so each of their shapes is in the flow's file twice. The hand-off
step removes the second copy (17,295 shapes in 152 cells) and then checks that the merged ``pce_part`` is
placed four times with the same 32,335,900 shapes on 35 layers as the partition's own GDS
(``flow/scripts/handoff_gds.py``).

The partition's LEF and Liberty are the views that the top was built and signed off with. Both levels'
views are written the same way, by ``flow/scripts/block_views.tcl``, one corner to a session, from the
level's SDC without the input driving cell, because the model writer would count that cell's delay into
every arc. Each corner is written with the clock propagated and ideal, and ``flow/scripts/derate_view.py``
applies the ``func_aged`` derates to the setup and hold checks, which the model writer leaves underated.
The model writer also gives every clock-to-output arc the latest path only, underated, and the reader then
derates the whole arc as one cell. ``flow/scripts/shift_view.py`` therefore sets each output's arcs to the
latest flat arrival over the reader's late cell derate, at the SDC's 4 fF load, and writes a min companion,
``LEVEL_CORNER_min.lib``, with the earliest flat arrival over the early derate. A reader must load the
companion after the view with ``read_liberty -min``, or hold at the outputs is timed on the latest path
(24.9 ps optimistic at the partition's ``cfg_rdata`` at SS without it). The top's views read the
partition's views as the model writer gave them, so that a partition check is derated once. The first line
of each Liberty file names its source and every step applied to it.

The kit's extraction rules hold one model, so the slow, fast and typical SPEF files are extracted alike, the
flow's way (model 0 under the corner's name, with the platform's wire and via values), and differ only in
their heading. The partition's slow SPEF is the flow's own final SPEF line for line, its date aside.

3 Port budgets
==============

The top's port budgets below are the specification's. Each input delay and output delay counts from the mean
clock arrival at the registers behind the port, midway between the early and the late arrival, so the
neighbours' budgets must count from the same point.

==================  ================  =====================================================
Ports               Budget            Reason
==================  ================  =====================================================
``smp_in_*``        380 ps input      The channelizer abuts, with its output register at the edge
``smp_out_*``       380 ps output     The equalizer abuts, with its input register at the edge
``mtx_*``           420 ps            The equalizer reads the table over a short route
``apb_*``           5 ns              APB at 100 MHz from the control processor
``scan_*``          5 ns, shift only  The tester drives and samples with half of the 10 ns shift period
==================  ================  =====================================================

Every port is driven as by a ``BUFx2_ASAP7_75t_L`` and loaded with 4 fF. ``rst_n`` and ``presetn`` are
asynchronous, enter reset synchronizers, and are bounded by one core period from their pins.

The project's SDC finds the register nearest the mean at every corner and counts the budgets from its clock
pin. The hand-off SDC gives the resolved numbers instead: an input delay is the budget plus that register's
clock arrival and an output delay the budget less it, the late arrival for ``-max`` and the early one for
``-min``, as the timer counts a reference pin. The arrivals of the release run in ``func_aged`` are given
below.

==========  ========  ========  ==========  ==========  ===========  ========================================================
Level       Clock     Corner    Mean (ps)   Late (ps)   Early (ps)   Reference register
==========  ========  ========  ==========  ==========  ===========  ========================================================
pce_part    core_clk  slow      298.5       327.6       269.5        ``g_lane[3].u_cancel/sample_out[96]$_SDFF_PN1_``
pce_part    core_clk  fast      184.5       201.7       167.3        ``g_lane[0].u_demod/diagonal_difference[36]$_DFF_P_``
pce_part    core_clk  typical   225.9       247.5       204.4        ``u_regs/recip[11]$_SDFFE_PP0P_``
pce_top     core_clk  slow      688.6       752.1       625.0        ``u_coef_dist/coef_valid[1]$_SDFF_PP0_``
pce_top     core_clk  fast      419.4       457.0       381.8        ``u_stream/mtx_data[77]$_DFFE_PP_``
pce_top     core_clk  typical   516.5       563.7       469.4        ``u_coef_dist/partial_ii[25]$_DFFE_PP_``
pce_top     apb_clk   slow      94.2        103.8       84.6         ``u_apb_bridge/request_wdata[22]$_DFFE_PP_``
pce_top     apb_clk   fast      55.8        61.1        50.5         ``u_apb_bridge/apb_prdata[16]$_SDFFE_PN0P_``
pce_top     apb_clk   typical   69.5        76.5        62.6         ``u_apb_bridge/apb_prdata[26]$_SDFFE_PN0P_``
==========  ========  ========  ==========  ==========  ===========  ========================================================

The arrivals differ by corner, so the hand-off SDC has one file per mode and corner. The sample output
budget of the top at SS, for example, is 380 - 752.1 = -372.1 ps as a number against the ``clk`` pin.

4 Derates, margins and limits
=============================

The long-life set-up only tightens the installed kit, so the kit's decks still apply. Each factor is given
with its value and reason below. The hand-off SDC carries the same values as numbers.

=====================================  ==============  ==================================================
Item                                   Value           Reason
=====================================  ==============  ==================================================
Aging, late cell delay                 1.06            End-of-life aging of a 20-year grade in outdoor
                                                       cabinets; wires do not age
On-chip variation                      0.95 / 1.05     Sign-off's 5% derates, early and late, on cells
                                                       and nets
Late cell derate, aged modes           1.113           On-chip variation times aging
Late cell derate, fresh modes          1.05            On-chip variation
SRAM late derate, aged modes           1.166           1.10 for a typical-only view times aging, on the
                                                       SRAMs' library cells, which OpenSTA does not
                                                       multiply with the design's
SRAM late derate, fresh modes          1.10            Typical-only view
SRAM early derate                      0.90            Typical-only view
Setup and hold uncertainty             28 ps, 8 ps     Clock jitter and the margin of sign-off
Transition limit, data                 80 ps           Slew degradation over 20 years of aging
Transition limit, clocks               40 ps           Sharp edges on trunks kept high over the SRAMs
Clock trunk layers                     M5-M6, M6-M7    Partition and top; at least 95% of trunk wire
Signal layers                          M2-M6, M2-M7    Partition and top
Supply layers                          M5-M6, M8-M9    Partition straps, exposed as M6 supply pins; top
                                                       straps, landing on the partitions' M6 straps
Static IR drop                         0.5%, 1.5%      Partition and top shares of the 2% limit per rail,
                                                       since the drops add
Port budgets                           380/380/420/5   ``smp_in``, ``smp_out``, ``mtx`` and APB, in ps
                                                       and ns, from the mean clock arrival at the port
                                                       registers
=====================================  ==============  ==================================================

5 Results of the release run
============================

The partition's results below are those of ``signoff_s2``, which are the same figures as those of
``signoff_s1`` and its release run, and the top's are still those of ``top_route`` r2, since no top sign-off
run of a whole run has ended (the flat timing of ``signoff_s1``'s top final stage
reads setup -47.2 ps in ``func_aged`` at SS, and every other mode met). All are from whole sign-off runs at
SS, TT and FF. The worst corner is named with each figure. Aging shows as the difference between the aged
and the fresh modes. Transitions and the trunk layers do not depend on the mode, since derates change
delays but not slews, and are the same in all four.

==========  ============  ========================  ========================  ========================
Level       Mode          Setup WNS (ps)            Hold WNS (ps)             Aging cost, setup (ps)
==========  ============  ========================  ========================  ========================
pce_part    func_aged     +28.7 (SS)                +8.5 (FF)                 16.9 at SS
pce_part    func_fresh    +45.6 (SS)                +11.9 (FF)
pce_part    shift_aged    +3,652.3 (SS)             +8.5 (FF)                 16.9 at SS
pce_part    shift_fresh   +3,669.2 (SS)             +11.9 (FF)
pce_top     func_aged     -27.7 (SS, 68 endpoints)  -6.2 (FF, 11 endpoints)   67.3 at SS
pce_top     func_fresh    +39.6 (SS)                -2.8 (FF, 3 endpoints)
pce_top     shift_aged    +198.9 (SS)               -6.2 (FF, 11 endpoints)   37.9 at SS
pce_top     shift_fresh   +236.8 (SS)               -2.8 (FF, 3 endpoints)
==========  ============  ========================  ========================  ========================

The transitions and the trunk layers of the same runs are given below, for every mode.

==========  ===================================  ==================================  ==============================
Level       Data transition, limit 80 ps         Clock transition, limit 40 ps       Trunk wire on the trunk layers
==========  ===================================  ==================================  ==============================
pce_part    78.6 ps at SS, none over             27.9 ps at TT, none over            95.7% of 4,355 um on M5-M6
                                                                                     (limit 95%)
pce_top     1,352 ps at SS, 450 pins over (252   140.4 ps at TT, 7 pins over         95.8% of 9,192 um on M6-M7
            at TT, 231 at FF), on long nets                                          (limit 95%)
==========  ===================================  ==================================  ==============================

The trunk figures come from ``make clock-layers-part`` and ``make clock-layers-top``. The top's setup miss
lies on the paths from lane 3's sample outputs to the output retiming, and its worst data transitions on the
partitions' configuration inputs.

6 Pin order
===========

The pin order of the top is given in the generated document Champagne-PCE pin order, which
``scripts/pin_order.tcl`` (``make pin-order``) writes from the pin positions of the final database and checks
pin by pin, layer and shapes, against the hand-off LEF. It lists the pins of each edge in order, as runs of
consecutive bits with their layers and positions. The groups are summarized below.

===================================  =====  ======  ===========================================  ==============
Group                                Pins   Layers  Place                                        Neighbour
===================================  =====  ======  ===========================================  ==============
``smp_in_data``, ``smp_in_valid``    2,052  M4, M6  West edge, y 7.404 to 861.324 um, level      Channelizer
                                                    with the partition pins they feed
``smp_out_data``, ``smp_out_valid``  2,052  M4, M6  East edge, y 2.124 to 489.996 um, the four   Equalizer
                                                    valids together at the north end
``mtx_*``                            132    M4      East edge, y 493.980 to 576.588 um, beside   Equalizer
                                                    the table SRAMs
APB, resets, ``pclk``, test, scan    166    M5, M7  North edge, x 176.748 to 198.608 um, above   Control, test
                                                    the corridor
``clk``                              1      M5      South edge of the notch, x 201.708 um,       Clock recovery
                                                    y 578.880 um
===================================  =====  ======  ===========================================  ==============

7 Clock hand-off
================

``clk`` enters on M5 on the south edge of the notch, at x = 201.708 um (section 6). The top's H-tree runs
from there to the four partitions, and the top's own registers hang on a branch balanced to the partitions'
insertion delay. The insertion delay and spread at each corner in ``func_aged`` are given below, from
``make clock-tree-top`` (flat, late arrivals of the rising edge at every register of the top and the
partitions) and from the hand-off SDC sessions (the mean that the port budgets count from, midway between
early and late, over the top's own registers).

========  ================  ================  ==============  ============  =======================
Corner    Budget mean (ps)  Late mean (ps)    Range (ps)      Spread (ps)   Port registers (ps)
========  ================  ================  ==============  ============  =======================
SS        688.6             756.0             703.2 to 846.6  143.4         -52.8 to +87.6
TT        516.5             578.1             524.3 to 637.9  113.6         -53.8 to +59.2
FF        419.4             476.4             423.3 to 521.5  98.2          -53.1 to +44.5
========  ================  ================  ==============  ============  =======================

The port registers lie up to 88 ps from the mean at SS, against the 30 ps of the Champagne-PCE
specification, section 8, so the neighbours' budgets see that much skew on the ports; this is an open item
of ``top_route`` r2. The partitions' register means lie -2.8 to +12.0 ps from the top's own at SS (752.8 ps
for the top's, 750.0 to 764.8 ps for the partitions'). The SS row is the check's record of ``top_route`` r2,
and the TT and FF rows the same check on the same databases with ``CLOCK_TREE_CORNER`` set.

``pclk`` enters on the north edge and reaches its registers at a mean of 94.2 ps at SS, 55.8 ps at FF and
69.5 ps at TT. The APB budgets count from that mean as the core budgets count from the core clock's.

8 Supply hand-off
=================

The top is fed from the package bump array: a 16 um pad per rail on each 50 um pitch on the M9 straps, the
VSS array half a pitch off the VDD array in both directions, and only pads wholly on the die and off the
notch. ``flow/pce_top/power_sources.tcl`` writes the feed points for sign-off, and the figures below are
those of ``top_route`` r2 at TT (0.70 V) under the bench's workload.

==========  ======  ==============  ======================  ===============  =========================================
Rail        Pads    Feed points     Current                 Drop             Worst place
==========  ======  ==============  ======================  ===============  =========================================
VDD         112     2,688 on M9     573 mA, 5.1 mA a pad    36.7 mV, 5.24%   ``u_part3`` at (90.9, 758.7) um
VSS         95      2,280 on M9     573 mA, 6.0 mA a pad    33.2 mV, 4.74%   ``u_part0`` at (90.9, 110.3) um
==========  ======  ==============  ======================  ===============  =========================================

The current is the sign-off power of 401 mW at 0.70 V, of which 349 mW is in the partitions and the SRAMs.
Each partition draws 81.3 mW by its own run and drops 0.39% on VDD and 0.35% on VSS inside itself. The top's
drop misses its 1.5% share by more than three times, because the grid of r2 carried no M8 over the
partitions and only 15% of M9 for each net. The grid of the flow now has 2.0 um M8 and M9 straps over the
whole die and five-pad stacks at every partition pin crossing. Built again on r2's database it reads 1.382%
on VDD and 1.128% on VSS at sign-off, and 1.069% and 0.964% with the partitions' current spread along their
pins (run record "Top power grid from its current"). It is not yet in a routed top.

9 Hand-off SDC against the project's SDC
========================================

The hand-off SDC stands alone: it sources no script and names no reference register, and gives every
budget, derate and limit as a number, each with its reason in a comment. In each mode and corner,
``make handoff`` times the final netlist and its parasitics once under the project's SDC, as sign-off reads
it, and once under the hand-off SDC, and compares the two sessions' WNS, TNS and each port's worst setup
and hold slack (``flow/scripts/handoff_timing.sh``). The top is timed with the partitions by their views, as
in sign-off. The figures are below, setup and hold WNS in ps, project against hand-off.

========  ===========  =======  ==============  ===============  =============  ==============
Level     Mode         Corner   Setup, project  Setup, hand-off  Hold, project  Hold, hand-off
========  ===========  =======  ==============  ===============  =============  ==============
pce_part  func_aged    slow     +28.0           +28.0            +28.4          +28.4
pce_part  func_aged    fast     +164.0          +164.0           +7.1           +7.1
pce_part  func_aged    typical  +114.3          +114.3           +15.7          +15.7
pce_part  func_fresh   slow     +44.5           +44.5            +37.2          +37.2
pce_part  func_fresh   fast     +172.9          +172.9           +12.5          +12.5
pce_part  func_fresh   typical  +126.8          +126.8           +21.7          +21.7
pce_part  shift_aged   slow     +3649.3         +3649.3          +34.4          +34.4
pce_part  shift_aged   fast     +3786.6         +3786.6          +7.1           +7.1
pce_part  shift_aged   typical  +3736.7         +3736.7          +20.1          +20.1
pce_part  shift_fresh  slow     +3666.8         +3666.8          +37.2          +37.2
pce_part  shift_fresh  fast     +3796.0         +3796.0          +12.5          +12.5
pce_part  shift_fresh  typical  +3749.1         +3749.1          +21.7          +21.7
pce_top   func_aged    slow     -27.7           -27.7            +1.1           +1.1
pce_top   func_aged    fast     +206.9          +206.9           -6.2           -6.2
pce_top   func_aged    typical  +139.4          +139.4           -0.7           -0.7
pce_top   func_fresh   slow     +39.6           +39.6            +31.5          +31.5
pce_top   func_fresh   fast     +238.3          +238.3           -2.8           -2.8
pce_top   func_fresh   typical  +179.5          +179.5           +11.9          +11.9
pce_top   shift_aged   slow     +198.9          +198.9           +27.5          +27.5
pce_top   shift_aged   fast     +534.0          +534.0           +7.6           +7.6
pce_top   shift_aged   typical  +413.0          +413.0           +15.1          +15.1
pce_top   shift_fresh  slow     +236.8          +236.8           +32.1          +32.1
pce_top   shift_fresh  fast     +553.5          +553.5           +9.3           +9.3
pce_top   shift_fresh  typical  +439.2          +439.2           +17.0          +17.0
========  ===========  =======  ==============  ===============  =============  ==============

The hand-off SDC times the same as the project's SDC in all 24 sessions: WNS and TNS agree, and each of
the partition's 1,227 and the top's 4,403 ports agrees to 0.002 ps, the rounding of the numbers it gives.
The check fails on a bad input: with one sample input budget 10 ps short (``make test-handoff-sdc-part``)
it reports the port slacks 10 ps apart.

In the functional modes these sessions are within 0.4 ps of the sign-off runs, whose extraction adds via
resistances. In the shift modes they are not: the top's hold reads +7.6 ps at FF in ``shift_aged``, where
sign-off reads -6.2 ps, and up to 26 ps more elsewhere, and the partition's up to 6 ps more. These sessions
read the kit's clock-gate view as installed, in which a gate held open by ``test_mode`` passes no clock, so
the registers behind the gates go untimed in shift. Sign-off mends that view. Chip-level timing of the shift
modes must do the same, with either SDC.

10 Views against flat timing at the boundary
============================================

Each corner's Liberty view with its min companion, alone in a wrapper, is timed under the ``func_aged``
hand-off SDC of that corner and compared port by port with the flat netlist's session of section 9
(``handoff-check-views-part`` and ``handoff-check-views-top``). A view may be 5 ps pessimistic and 2 ps
optimistic at a port: its checks carry the late cell factor on the block's wires too, which flat timing
derates by 1.05. Clock and test ports are left out, and at the top the unread APB inputs, for which the
view has no arc, and ``rst_n`` and ``presetn``, whose bound is a ``set_max_delay`` from the pin that a
Liberty file cannot carry. The view's port slack less the flat one is given below in ps, as the range over
each group of ports; a positive figure means that the view is optimistic. The partition's figures are
those of run ``signoff_s2``; the top's are from its views written on run ``signoff_s1``'s top at TT
(``runs/part_views.rst``, section 7).

==========  ========  ==================  ==================  ==================  ==================
Level       Corner    Inputs, setup       Inputs, hold        Outputs, setup      Outputs, hold
==========  ========  ==================  ==================  ==================  ==================
pce_part    slow      -4.6 to 0.0         -1.6 to +1.2        +0.1                +0.7
pce_part    fast      -2.2 to -0.8        -1.9 to -0.5        +0.1                +0.3
pce_part    typical   -3.5 to -1.2        -2.0 to -0.2        +0.1                +0.5
pce_top     typical   -8.3 to +0.5        -3.3 to +4.3        +0.1                +1.1
==========  ========  ==================  ==================  ==================  ==================

The partition passes at every corner. The top's sample and stream ports agree within +0.5 and -4.3 ps, but
its APB inputs do not: ``apb_psel`` reads 8.3 ps pessimistic for setup and ``apb_pwdata`` 4.3 ps
optimistic for hold. The views are written against an ideal clock edge and their checks are scalar, so the
slower edge that the APB clock's port buffer gives inside the top is not in them. A chip-level reader
should add 5 ps of hold margin on the APB inputs, or time them flat.

11 What was run and what was not
================================

The hand-off was built and checked on the release run's databases, with the test build's figures given in
sections 2, 9 and 10. The checks and their results are listed below.

=========================================  =================================================================
Check                                      Result
=========================================  =================================================================
Top GDS against the partition's GDS        Pass after the second copies are removed (section 2)
Hand-off SDC against the project's SDC     Pass in 24 sessions; seen to fail on a budget 10 ps short
Views against flat timing                  Pass at the partition, fail at the top's APB inputs (section 10);
                                           seen to fail with one port 8 ps either way
                                           (``make test-handoff-views-part``)
Pin order against the LEF                  Pass, 4,405 pins; seen to fail with ``clk`` moved 0.1 um
                                           (``make test-pin-order``)
Partition SPEF against the flow's          Identical but for the date
=========================================  =================================================================

The following was not run, or is an estimate.

- The SRAMs have a typical Liberty view only, so every timing and power figure that involves them is an
  estimate at SS and FF: the partition's history and the top's table and matrix paths, their share of the
  401 mW, and the drop that follows from it. The hand-off SDC derates them by 0.90 and 1.10 times aging, the
  views inherit the same.
- The flow's ``make lvs`` fails as installed. LVS of both levels is that of sign-off on the flow's final GDS,
  and the power-connected netlists and the de-duplicated top GDS were not run through LVS or DRC again.
- The shift-mode sessions read the kit's clock-gate view as installed (section 9), so the hand-off figures
  of the shift modes are not sign-off's.
- The hand-off files were not read back by a chip-level tool.
- The clock figures of section 7 were taken in ``func_aged`` only.

12 Software sequence
====================

After a core reset the estimator is disabled and the samples pass unchanged. Software programs the tone
indices (TONE), the pilots (PILOT) and their reciprocals (RECIP), then sets CTRL.ENABLE. The first
coefficients are committed after window set 63, about 16,400 cycles after enabling at full rate, when
STATUS.FULL is set. The first table follows sixteen windows later. To change a tone, a pilot or a
reciprocal, software clears CTRL.ENABLE, writes the registers and sets CTRL.ENABLE again, which restarts the
estimator.

13 Resets
=========

``rst_n`` resets the core domain alone. It may be asserted at any time and for any length, including less
than a ``pclk`` period. ``presetn`` resets the APB domain alone and keeps every register. The outcomes of an
APB access that meets either reset are given in the interface specification, section 3.2.
