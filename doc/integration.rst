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

Release 1.0 rests on whole runs of ``make signoff``. The partition's figures in this document are those
of run ``signoff_s2``, whose partition the later runs repeat stage for stage, and the top's are those of run
``signoff_s3_eco3``, the top's ECO stage of the third whole run ``signoff_s3`` run again in two passes on the
same routed database, with its sign-off, own checks and hand-off, where not named otherwise. The top is not signed off
(section 5). The top's RTL has since been mended (commit 38ae37a: the core reset handshake of the APB
bridge and the window-set counts), and no hand-off of a top with those mends has been built yet, so the
top's files described here are of the RTL before them. The partition's RTL did not change. Every figure that involves the SRAMs rests on their typical-only views and is an estimate
(section 11).

2 Hand-off files
================

``make handoff`` writes the files below under ``build/handoff`` (``HANDOFF`` names another folder), one
folder per level, from the final stages' files, where LEVEL is ``pce_part`` or ``pce_top``. None of it is
committed. The sizes are those of the hand-off built on run ``signoff_s3_eco3``'s databases.

===================================  ==========  ==========  ===================================================
File                                 pce_part    pce_top     Contents
===================================  ==========  ==========  ===================================================
``LEVEL.gds``                        153.9 MB    319.5 MB    Final layout; the top's with the partitions merged
``LEVEL.lef``                        202 kB      726 kB      Abstract with signal and supply pins as laid out,
                                                             and obstructions on every occupied layer
``LEVEL_CORNER.lib``                 1.0 MB      3.7 MB      Liberty view at slow, fast and typical, each view
                                                             written in a session of its own
``LEVEL_CORNER_min.lib``             1.0 MB      3.7 MB      Min companion of each view, for
                                                             ``read_liberty -min``
``LEVEL.v``                          22.7 MB     13.8 MB     Final netlist with the scan chains
``LEVEL_pwr.v``                      37.0 MB     52.8 MB     Netlist with supply connections for LVS, physical
                                                             cells included
``LEVEL_CORNER.spef``                172.8 MB    134.1 MB    Parasitics at each extraction corner
``sdc/LEVEL_MODE_CORNER.sdc``        4.3 kB      10.4 kB     Stand-alone constraints, 12 files a level
===================================  ==========  ==========  ===================================================

The partition's GDS is its final GDS. The top's is the flow's final GDS, which already merges the partitions,
less a second copy of every library cell's shapes: the merge adds the partition GDS's copies of the standard
cells and vias to the ones already read, so each of their shapes is in the flow's file twice. The hand-off
step removes the second copy (17,415 shapes in 152 cells) and then checks that the merged ``pce_part`` is
placed four times with the same 32,213,741 shapes on 35 layers as the partition's own GDS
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
asynchronous, enter reset synchronizers, and are bounded by one core period from their pins. The shift
modes hold ``test_mode`` at 1 and time ``scan_en`` against the scan budget like the scan data, and the
functional modes hold both at 0.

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
``signoff_s1`` and ``signoff_s3``, and the top's are those of the sign-off of run ``signoff_s3_eco3``. All
are from whole sign-off runs at SS, TT and FF. The worst corner is named with each figure. Aging shows as
the difference between the aged and the fresh modes. Transitions and the trunk layers do not depend on the
mode, since derates change delays but not slews, and are the same in all four.

==========  ============  ========================  ========================  ========================
Level       Mode          Setup WNS (ps)            Hold WNS (ps)             Aging cost, setup (ps)
==========  ============  ========================  ========================  ========================
pce_part    func_aged     +28.7 (SS)                +8.5 (FF)                 16.9 at SS
pce_part    func_fresh    +45.6 (SS)                +11.9 (FF)
pce_part    shift_aged    +3,652.3 (SS)             +8.5 (FF)                 16.9 at SS
pce_part    shift_fresh   +3,669.2 (SS)             +11.9 (FF)
pce_top     func_aged     -19.1 (SS, 4 endpoints)   +6.2 (FF)                 40.3 at SS
pce_top     func_fresh    +21.2 (SS)                +8.3 (FF)
pce_top     shift_aged    +43.7 (SS)                +6.2 (FF)                 48.1 at SS
pce_top     shift_fresh   +91.8 (SS)                +8.3 (FF)
==========  ============  ========================  ========================  ========================

These runs held ``scan_en`` at 1 in the shift modes. With it timed there, on the latest databases
(``runs/scan_enable.rst``), the partition's shift-mode setup is +3,351.1 ps at SS and its hold unchanged,
while the top misses setup by 655.2 ps at SS in ``shift_aged`` on its ``scan_en`` buffer chain and hold by
up to 26.2 ps at the first register of the APB chain.

The transitions and the trunk layers of the same runs are given below, for every mode.

==========  ===================================  ==================================  ==============================
Level       Data transition, limit 80 ps         Clock transition, limit 40 ps       Trunk wire on the trunk layers
==========  ===================================  ==================================  ==============================
pce_part    78.6 ps at SS, none over             27.9 ps at TT, none over            95.7% of 4,355 um on M5-M6
                                                                                     (limit 95%)
pce_top     119.6 ps at SS, 24 pins over (5 at   36.6 ps, none over                  96.1% of 11,372 um on M6-M7
            TT, 2 at FF), worst at a port                                            (limit 95%)
==========  ===================================  ==================================  ==============================

The clock figures above are sign-off's, at the register clock pins. Over every pin of the clock network,
as flat timing now reads it, the partition of those runs reached 56.3 ps at SS at the leaf buffers'
inputs (134 pins over 40 ps, 25 at TT, 22 at FF). The partition's ECO stage now holds every such pin to
the limit: on run ``part_clock_eco2`` (``runs/part_clock_eco2.rst``) the worst is 35.8 ps at SS, 30.7 ps
at TT and 29.5 ps at FF, and its sign-off passes. Its detailed route ends with 3 M2 end-of-line
violations in the router's own report, which sign-off does not count (README, known issues). The top's tree pins other than its register clock pins were not measured.

The trunk figures come from ``make clock-layers-part`` and ``make clock-layers-top``. The top's worst setup
endpoint is a scan link from a lockup latch on lane 3's clock leg into a lane 2 output register, timed at
the half cycle, and two of lane 3's output registers follow it. Its worst data transitions are at the
output ports ``mtx_data[111]`` and ``mtx_data[124]``, whose drivers the ECO does not size
(``runs/signoff_s3_eco3.rst``). Flat timing of the top (``make flat-timing``) reads setup -19.1 ps in
``func_aged`` at slow and meets every other mode, and hold in every mode (+5.0 ps at fast). In the shift modes
that check read the kit's clock gate cells as installed, so the registers behind the gates were left untimed
(section 9).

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
SS        574.5             635.6             609.6 to 727.9  118.3         -22.6 to +15.6
TT        434.8             487.8             453.9 to 544.5  90.6          -12.6 to +20.5
FF        355.7             403.9             363.6 to 440.5  76.9          -10.3 to +24.3
========  ================  ================  ==============  ============  =======================

The port registers lie within 24.3 ps of the mean at every corner, inside the 30 ps of the Champagne-PCE
specification, section 8, and sign-off's port skew is met in every mode and corner. The partitions'
register means lie +2.6 to +12.5 ps from the top's own at SS (628.6 ps for the top's, 631.2 to 641.1 ps for
the partitions'). The SS row is the own check of run ``signoff_s3_eco3``, and the TT and FF rows the same
check on the same databases with ``CLOCK_TREE_CORNER`` set.

``pclk`` enters on the north edge and reaches its registers at a mean of 110.4 ps at SS, 80.9 ps at TT and
64.1 ps at FF. The APB budgets count from that mean as the core budgets count from the core clock's.

8 Supply hand-off
=================

The top is fed from the package bump array: a 16 um pad per rail on each 50 um pitch on the M9 straps, the
VSS array half a pitch off the VDD array in both directions, and only pads wholly on the die and off the
notch. ``flow/pce_top/power_sources.tcl`` writes the feed points for sign-off, and the figures below are
those of the sign-off of run ``signoff_s3_eco3`` at TT (0.70 V) under the bench's workload.

==========  ======  ==============  ======================  ===============  =========================================
Rail        Pads    Feed points     Current                 Drop             Worst place
==========  ======  ==============  ======================  ===============  =========================================
VDD         112     2,688 on M9     552 mA, 4.9 mA a pad    9.17 mV, 1.31%   ``u_part3`` at (90.9, 758.7) um
VSS         95      2,280 on M9     552 mA, 5.8 mA a pad    7.92 mV, 1.13%   ``clkbuf_macro_pin_4`` at (367.9, 576.2) um
==========  ======  ==============  ======================  ===============  =========================================

The current is the sign-off power of 386.1 mW at 0.70 V. Each partition draws 77.1 mW by its own run
(``signoff_s2``) and drops 0.364% on VDD and 0.376% on VSS inside itself, within its 0.5% share, so the
two levels together stay within the 2% limit on each rail. Sign-off's solver draws each partition's current
at the midpoints of its M6 supply pins.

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
pce_part  func_aged    slow     +28.7           +28.7            +17.6          +17.6
pce_part  func_aged    fast     +159.0          +159.0           +8.5           +8.5
pce_part  func_aged    typical  +112.3          +112.3           +11.0          +11.0
pce_part  func_fresh   slow     +45.6           +45.6            +32.8          +32.8
pce_part  func_fresh   fast     +168.5          +168.5           +11.9          +11.9
pce_part  func_fresh   typical  +124.4          +124.4           +20.8          +20.8
pce_part  shift_aged   slow     +3651.2         +3651.2          +33.0          +33.0
pce_part  shift_aged   fast     +3782.9         +3782.9          +10.6          +10.6
pce_part  shift_aged   typical  +3735.6         +3735.6          +19.2          +19.2
pce_part  shift_fresh  slow     +3668.0         +3668.0          +35.2          +35.2
pce_part  shift_fresh  fast     +3792.2         +3792.2          +11.9          +11.9
pce_part  shift_fresh  typical  +3747.8         +3747.8          +21.2          +21.2
pce_top   func_aged    slow     -19.1           -19.1            +20.4          +20.4
pce_top   func_aged    fast     +168.2          +168.2           +5.4           +5.4
pce_top   func_aged    typical  +103.1          +103.1           +13.9          +13.9
pce_top   func_fresh   slow     +21.2           +21.2            +30.7          +30.7
pce_top   func_fresh   fast     +190.8          +190.8           +8.3           +8.3
pce_top   func_fresh   typical  +132.1          +132.1           +15.9          +15.9
pce_top   shift_aged   slow     +43.7           +43.7            +20.4          +20.4
pce_top   shift_aged   fast     +450.0          +450.0           +5.4           +5.4
pce_top   shift_aged   typical  +304.2          +304.2           +13.9          +13.9
pce_top   shift_fresh  slow     +91.8           +91.8            +30.7          +30.7
pce_top   shift_fresh  fast     +475.7          +475.7           +8.3           +8.3
pce_top   shift_fresh  typical  +338.0          +338.0           +15.9          +15.9
========  ===========  =======  ==============  ===============  =============  ==============

The hand-off SDC times the same as the project's SDC in all 24 sessions: WNS and TNS agree, and each of
the partition's 1,227 and the top's 4,403 ports agrees to 0.002 ps, the rounding of the numbers it gives.
The check fails on a bad input: with one sample input budget 10 ps short (``make test-handoff-sdc-part``)
it reports the port slacks 10 ps apart.

On the top of run ``signoff_s3_eco3`` these sessions give sign-off's setup in every mode and corner to
0.1 ps (-19.1 ps at slow in ``func_aged``), and its hold in the fresh modes. Their hold in the aged modes
reads 5.4 ps lower than sign-off's at slow and 0.8 ps lower at fast (+5.4 ps against +6.2 ps), and the
same at typical. On earlier databases the shift modes differed more: the top's hold read up to 26 ps more than
sign-off's, and the partition's up to 6 ps more.

In the shift modes ``test_mode`` holds every clock gate open. The kit's clock gate cells describe the fall
of the gated clock also by arcs that hold under a condition, and once the test pin makes such a condition
true OpenSTA disables the cell's only rising arc, so the gate passes no rising edge and the registers behind
it go untimed. In those modes the sessions therefore read copies of the kit's sequential libraries, written
for the run by ``flow/scripts/clock_gate_view.py``, in which the clock gates have the conditional arcs
removed. The script first checks that each arc whose condition holds with the test pin at 1 has the same
tables as the remaining arc, so the gated clock keeps the cell's delays. A session fails unless every
register behind a clock gate is timed for setup and hold, and the result gives their number. The
shift-mode rows of the table above come from the hand-off on run ``signoff_s3_eco3``, which read the kit's
libraries as installed, so they leave the registers behind the clock gates untimed.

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
those of run ``signoff_s2``, which the hand-offs on runs ``signoff_s3`` and ``signoff_s3_eco3`` repeated, and
the top's those of the hand-off on run ``signoff_s3_eco3``. The top's APB ports are given apart.

==================  ========  ==================  ==================  ==================  ==================
Level and ports     Corner    Inputs, setup       Inputs, hold        Outputs, setup      Outputs, hold
==================  ========  ==================  ==================  ==================  ==================
pce_part            slow      -4.6 to 0.0         -1.6 to +1.2        +0.1                +0.7
pce_part            fast      -2.2 to -0.8        -1.9 to -0.5        +0.1                +0.3
pce_part            typical   -3.5 to -1.2        -2.0 to -0.2        +0.1                +0.5
pce_top, not APB    slow      -4.9 to 0.0         -6.1 to -3.1        0.0                 0.0
pce_top, not APB    fast      -3.9 to 0.0         -5.9 to -3.0        0.0                 0.0
pce_top, not APB    typical   -5.1 to 0.0         -6.3 to -3.0        0.0                 0.0
pce_top, APB        slow      -4.0 to -2.8        -1.7 to -0.7        0.0                 0.0
pce_top, APB        fast      -4.2 to -1.5        -1.5 to -0.6        0.0                 0.0
pce_top, APB        typical   -4.2 to -2.5        -2.0 to -0.7        0.0                 0.0
==================  ========  ==================  ==================  ==================  ==================

The partition passes at every corner. The top's views are written with the stand-alone SDC's driving cell
on every input, and each input's port wire takes flat timing's delay less the driver's own into the pin's
capacitance, since the reader's timer adds that delay itself (``VIEW_INPUT_DRIVERS``). Written from an
ideal edge instead, the APB clock's tree had read 10.5 ps short at SS, and the APB inputs had read up to
11.1 ps pessimistic for setup and 10.2 ps optimistic for hold on run ``signoff_s3_eco2``. Every port of the
top now agrees within the bounds but ``mtx_ready``, whose hold reads 6.1 ps pessimistic at slow, 5.9 ps at
fast and 6.3 ps at typical and its setup 5.1 ps at typical, and no port is optimistic. ``derate_view.py`` puts the late cell factor on the
check's wire delay as well (1.113 where flat timing derates wires by 1.05), and the clock path to the
stream's port registers holds about 91 ps of wire. The partition's views, which the top is built on, are
written without the input drivers.

11 What was run and what was not
================================

The hand-off was built and checked on the databases of run ``signoff_s3_eco3``, whose figures sections 2,
9 and 10 give. The checks and their results are listed below.

=========================================  =================================================================
Check                                      Result
=========================================  =================================================================
Top GDS against the partition's GDS        Pass after the second copies are removed (section 2)
Hand-off SDC against the project's SDC     Pass in 24 sessions; seen to fail on a budget 10 ps short
Views against flat timing                  Pass at the partition, fail at the top's ``mtx_ready``
                                           (section 10); seen to fail with one port 8 ps
                                           either way (``make test-handoff-views-part``)
Pin order against the LEF                  Pass, 4,405 pins; seen to fail with ``clk`` moved 0.1 um
                                           (``make test-pin-order``)
Partition SPEF against the flow's          Identical but for the date
=========================================  =================================================================

The following was not run, or is an estimate.

- The SRAMs have a typical Liberty view only, so every timing and power figure that involves them is an
  estimate at SS and FF: the partition's history and the top's table and matrix paths, their share of the
  386 mW, and the drop that follows from it. The hand-off SDC derates them by 0.90 and 1.10 times aging, the
  views inherit the same.
- The flow's ``make lvs`` fails as installed. LVS of both levels is that of sign-off on the flow's final GDS,
  and the power-connected netlists and the de-duplicated top GDS were not run through LVS or DRC again.
- The shift-mode sessions of this hand-off read the kit's sequential libraries as installed, in which a
  clock gate held open by ``test_mode`` passes no clock, so the registers behind the clock gates were not
  timed in those modes (section 9). The sessions with the clock gate views were not run on these databases.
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
