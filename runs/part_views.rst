====================================
Partition timing views with derates
====================================

The partition's timing views were rewritten from the routed partition (``part_route_f4``, 6_final with its
extracted parasitics) with the SDC's on-chip derates applied to their setup and hold checks, and the top's
boundary slack on them was compared with flat timing of the top's second routed pass (``top_route_r2``).
Every session ran at one thread. Slack is in ps.

1 Cause
=======

``write_timing_model`` ignores ``set_timing_derate``: a slow view written with the SDC's derates and one
written with every derate at 1.0 were byte-identical. The top derates the view's delay arcs as cells of
its own, but not its setup and hold values, which are timing checks. Each check therefore held an
underated internal data path and an underated internal clock path. Against flat timing the top's paths
into the partition came out 29 ps optimistic for setup and 47 ps for hold (medians at SS in
``func_aged``), about twice the 15 ps first estimated.

2 Fix
=====

Each corner is written twice, in sessions of their own, once with the clock propagated and once with it
ideal. The ideal check holds only the internal data path with the register's own check, and its
difference to the propagated check is the internal clock path. ``flow/scripts/derate_view.py`` then
recombines them with the SDC's factors and keeps the table indices, resampling where they differ. A setup
check becomes the late factor times the data part less the early factor times the clock part. A hold check
becomes the late factor times the clock part plus the early factor times the ideal check, which is the
negative data part.

``block_views.tcl`` notes the design-wide derates as the SDC sets them and writes them into the heading of
each underated view, so the numbers come from ``constraints/modes.tcl`` and are not repeated. The SDC is
read without a mode, which selects ``func_aged``: one view per corner serves every mode, and the aged
factors are the pessimistic ones for both checks. The late cell factor (1.113) is applied to the internal
wires too, whose own factor is 1.05, and to the register's setup time, which errs late.

The two kinds of delay arc were checked before deciding to leave them alone. The clock-to-output arc of
``smp_out_data[100]`` reads 425.23 ps (rise) and 421.72 ps (fall) from its tables at the top's load, and
enters the top's setup path as 473.28 ps and its hold path as 400.35 ps, so the top's 1.113 and 0.95
already apply. The clock tree path arcs do not enter the top's timing at all: a view with them
set to zero gave the same slack at every one of the 4,836 boundary pins. They stay underated, as the
clock tree tool balances against underated delays.

The tool's lines for the routed views::

    pce_part_slow.lib: 2412 checks derated, internal clock path 122.5 to 338.8 ps, late 1.113, early 0.950
    pce_part_fast.lib: 2412 checks derated, internal clock path 75.3 to 215.3 ps, late 1.113, early 0.950
    pce_part_typical.lib: 2412 checks derated, internal clock path 93.4 to 260.1 ps, late 1.113, early 0.950

and the heading each view now carries::

    /* pce_part slow view from 6_final, routed, propagated clock; written by flow/scripts/block_views.tcl;
       setup and hold carry the func_aged derates, late 1.1130 and early 0.9500 on the internal data and
       clock paths; delay arcs take the top's own; derated by flow/scripts/derate_view.py */

3 Views for the top's floorplan and placement
=============================================

The top was floorplanned and placed against ideal-clock views and a LEF written from the partition's clock
tree stage, whose obstructions differ from the routed LEF in 10 layers. The top now reads the routed LEF
(the same file as its later stages and sign-off) and ideal-clock views written from the routed partition,
derated on their data path, with the tree path zeroed. ``views-part-ideal`` depends on the partition's
final stage, and the top's floorplan and placement steps take the LEF and both views among their inputs,
so any change of the partition reruns them. ``make -n floorplan-top`` lists the chain from the
partition's synthesis through its final stage and ECO to ``views-part``, ``views-part-ideal`` and the top's
floorplan, whose inputs are ``build/pce_part/pce_part.lef`` and ``build/pce_part/ideal/pce_part_{slow,fast}.lib``.

On the top's final netlist with ideal clocks the new ideal views take 24 ps (median) from the setup slack
of the paths from the top's registers into the partition against the old ones, and 4 ps from their hold
slack. The worst of those setup paths goes from +113.2 to +89.9 ps.

4 Results
=========

The table gives the boundary slack of the top with the old and the new views against flat timing of both
levels' final netlists and SPEF, at every partition pin of the four instances, by group. Each entry is the
worst slack of the group, with the median and the 5th to 95th percentile of view minus flat in brackets
(positive where the view is optimistic). Register-fed inputs are the 316 pins driven from the top's registers.
Port-fed inputs are the sample inputs, whose budget counts from the mean clock arrival, which picks another
reference register in flat timing (a partition register) than with the views (at FF 19.0 ps later for
setup and 16.1 ps for hold), so their difference holds that offset as well. Scan pins are left out.

=====================  ======  =====================  ========================  ======================
Group, check           Flat    Old views              New views                 Corner, mode
=====================  ======  =====================  ========================  ======================
Register-fed, setup    -42.9   -2.3 (+32, 25..58)     -38.2 (-3, -11..22)       SS, func_aged
Register-fed, hold     +130.0  +171.7 (+45, 26..52)   +129.8 (+2, -17..9)       SS, func_aged
Port-fed, setup        +63.7   +100.1 (+29, 25..35)   +54.8 (-7, -9..-4)        SS, func_aged
Port-fed, hold         +51.8   +100.7 (+47, 43..51)   +57.6 (+5, 1..7)          SS, func_aged
Outputs, setup         -29.7   -27.7 (0, -3..3)       -27.7 (0, -3..3)          SS, func_aged
Outputs, hold          +44.6   +63.4 (+15, 12..19)    +63.4 (+15, 12..19)       SS, func_aged
Register-fed, setup    +299.6  +321.2 (+18, 13..37)   +300.7 (-2, -7..17)       FF, func_aged
Register-fed, hold     +36.0   +61.8 (+28, 15..32)    +36.7 (+2, -10..6)        FF, func_aged
Port-fed, setup        +261.7  +300.7 (+32, 30..36)   +274.0 (+12, 11..14)      FF, func_aged
Port-fed, hold         +7.0    +24.9 (+15, 12..18)    -4.2 (-11, -13..-9)       FF, func_aged
Outputs, setup         +319.5  +321.4 (+2, -1..3)     +321.4 (+2, -1..3)        FF, func_aged
Outputs, hold          +23.4   +29.6 (+6, 5..8)       +29.6 (+6, 5..8)          FF, func_aged
Register-fed, setup    +29.4   +61.9 (+22, 15..46)    +26.1 (-13, -21..10)      SS, func_fresh
Register-fed, hold     +165.9  +189.6 (+26, 7..33)    +147.6 (-17, -36..-10)    SS, func_fresh
=====================  ======  =====================  ========================  ======================

The aged views cost the fresh mode about 10 ps of setup and 19 ps of hold pessimism against its own flat
timing (register-fed medians -13 and -17 against -3 and +2 in the aged mode), since the fresh late cell
factor is 1.05 instead of 1.113.

Pins whose paths reach several partition registers through different logic keep larger differences: the
view takes the worst register for each check, which can be another one than flat timing's worst path.
The largest are on ``cfg_wdata[28]`` (setup, view +46 ps optimistic at SS) and ``cfg_valid`` (hold, view
112 ps pessimistic, on a slack above 500 ps).

5 Rejected
==========

A slew at the SDC's 40 ps clock limit on the clock port of the view sessions was tried, as flat timing
reaches the partition's clock pins with 31 to 47 ps and its first clock buffers are 12 to 13 ps slower
than against an ideal edge. It moved every check and clock-to-output arc by 11.9 ps at SS and made the
comparison worse. Register-fed setup became 8 ps optimistic at the median (up to 33 ps at the 95th
percentile), port-fed setup 5 ps, and the outputs' hold 26 ps instead of 15. The clock port keeps the
ideal edge.

6 Not checked or left open
==========================

- Hold on the partition's outputs stays 15 ps optimistic at SS and 6 ps at FF. The model writer gives each
  output one clock-to-output table, which the top uses for both checks, and it sits above the internal
  early path. A single Liberty view cannot carry a separate early arc, so flat timing (``make flat-timing``)
  covers these paths. Section 7 adds a min companion view for readers that load one.
- The remaining input differences (3 ps setup and 2 ps hold at the median, up to 22 ps on single pins)
  come from the ideal input slews of the view sessions and the late cell factor on wires. The checks are
  scalar and cannot follow the top's slew at each pin.
- The typical view was derated the same way but not compared with flat timing, which runs at SS and FF.
- The shift modes were not compared.
- The SRAMs' own derate (0.90 early, 1.10 times the aging factor late) is not carried into the views:
  the SRAM cells are timing-check endpoints in the view's setup and hold values, and where an SRAM output
  reaches a partition output the top applies its design factor instead.
- The new views were measured in sessions of the top's final netlist. The top was not floorplanned or
  placed again on them, and the build folder's views were not replaced.


7 Clock-to-output arcs on flat timing, both levels
==================================================

The 6.1 item above was closed on run ``signoff_s1``'s databases, with the hand-off check of section 10 of
the integration notes (each view alone in a wrapper against the flat netlist, port by port, under the
hand-off SDC). ``write_timing_model`` takes each clock-to-output arc from the latest path, underated, and
the reader derates the whole arc as one cell. ``block_views.tcl`` now records, for every output, the
latest and earliest arrival with the SDC's derates and the stand-alone SDC's clock driver (less that
driver's own delay, which the reader adds), over the reader's late and early cell factor.
``shift_view.py`` moves each output's tables so that they give the first at the SDC's 4 fF load, and
writes ``pce_part_CORNER_min.lib`` with the second, which a reader loads with ``read_liberty -min``. The
top's views are written the same way, and their sessions read the partition's views as the model writer
gave them, so that a partition check inside a top check is derated once, by the top's step.

The view's slack less flat timing's, in ps, on run ``signoff_s1``'s databases (``func_aged``; positive is
optimistic). The partition's first column is the run's own hand-off check, its worst port; the top's views
were not compared in that run.

==========  ========  =====================  ===============================  ==================
Level       Corner    Ports                  Run ``signoff_s1``               This method
==========  ========  =====================  ===============================  ==================
pce_part    slow      every port             +24.9 (``cfg_rdata[29]`` hold)   -4.6 to +1.2
pce_part    fast      every port             +13.8 (``cfg_rdata[27]`` hold)   -2.2 to +0.3
pce_part    typical   every port             +18.0 (``cfg_rdata[27]`` hold)   -3.5 to +0.5
pce_top     typical   outputs                not compared                     +0.1 to +1.1
pce_top     typical   sample inputs          not compared                     -1.1 to +0.5
pce_top     typical   APB inputs             not compared                     -8.3 to +4.3
==========  ========  =====================  ===============================  ==================

Two steps in between were measured and dropped. Shifting the arcs without the clock driver left the top's
outputs 3.8 ps optimistic at TT, since the model then saw an ideal clock edge at the port. Reading the
partition's derated views in the top's view sessions left the top's sample inputs 4.7 to 12.3 ps
optimistic, because the top's step derated the partition's already derated check again.

The comparison now allows a view to be 5 ps pessimistic and 2 ps optimistic: the view's checks put the
late cell factor on the block's wires too, which flat timing derates by 1.05. The partition passes at all
three corners. The top's APB inputs stay outside the bounds (hold 4.3 ps optimistic on ``apb_pwdata``):
the views are written against an ideal clock edge and their checks are scalar, so the slower edge that the
APB clock's port buffer gives inside the top is not in them. ``rst_n`` and ``presetn`` are bounded by
``set_max_delay`` from the pin, which a Liberty file cannot carry, and leave the comparison. The top's slow
and fast views were not compared here; the release run's figures are in the integration notes.
``make test-handoff-views-part`` shows the comparison failing with one port moved 8 ps either way.
