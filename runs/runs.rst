====================
Champagne-PCE runs
====================

1 Table of runs
===============

Each row is one run of the flow. Timing is setup at SS in ``func_aged`` with placement parasitics, ideal
clocks, scan flops, clock gates, on-chip variation and uncertainty in. Hold, routing overflow and DRC are
not measured before routing and are marked as such. Rows that reached sign-off give its figures, from extracted parasitics
and propagated clocks, with hold at FF. Area is the standard-cell and macro area of the placed
design.

=====================  ========  ==========  ===============  =========  ==========  ========  ========  ===========  ===========
Run                    Level     RTL commit  Stage reached    WNS (ps)   TNS (ps)    Hold      Overflow  DRC          Area (um2)
=====================  ========  ==========  ===============  =========  ==========  ========  ========  ===========  ===========
part_gp_speed          pce_part  d203832     global place     -228.6     -74,094     not run   not run   not run      14,608
part_gp_area           pce_part  d203832     global place     -40.3      -976        not run   not run   not run      16,243
part_gp_rtl_before     pce_part  d203832     global place     -47.9      -1,657      not run   not run   not run      16,426
part_gp_rtl_after      pce_part  9dd487f     global place     +45.7      0           not run   not run   not run      16,426
top_gp_standin         pce_top   6cf1150     global place     -28.3      -557        not run   not run   not run      59,391
top_gp_real            pce_top   6cf1150     global place     -7,698     -17.4e6     not run   not run   not run      see record
part_route_f1          pce_part  84f8574     signoff          +28.5      0           +8.2      0         0            18,990
part_route_f3          pce_part  a9794cd     signoff          +29.5      0           +8.0      0         0            19,222
top_gp_pipelined       pce_top   b090314     global place     +33.8      0           not run   not run   not run      see record
part_route_f4          pce_part  b090314     signoff          +28.0      0           +7.1      0         0            19,225
top_route_r1           pce_top   b090314     signoff          -144.0     -17,570     -46.4     0         24,692       see record
top_route_r2           pce_top   b090314     signoff          -27.7      -671        -6.2      0         24,679       see record
part_trunk_c1          pce_part  b090314     clock tree       +11.5      0           not run   not run   not run      18,815
top_clock_c1           pce_top   b090314     clock tree       +0.7       0           not run   not run   not run      see record
top_clock_c1g          pce_top   b090314     global route     stopped    stopped     stopped   0         not run      see record
top_grid_g4            pce_top   b090314     grid on r2       not run    not run     not run   not run   see record   see record
part_eco_e1            pce_part  b090314     ECO to GDS       +26.0      0           +7.1      0         not run      see record
part_eco_e2            pce_part  b090314     signoff          +26.0      0           +7.1      0         0            19,225
top_route_r3           pce_top   b090314     global route     -20.0      -30         not run   0         not run      see record
signoff_s1             pce_part  b090314     signoff          +28.7      0           +8.5      0         0            18,978
signoff_s1             pce_top   b090314     final stage      -47.2      -1,186      +4.2      0         240 router   see record
top_clock_c3           pce_top   b090314     global route     -20.5      -504        +9.6      0         not run      see record
top_clock_c4           pce_top   b090314     global route     -20.8      -353        +9.6      0         not run      see record
signoff_s2             pce_part  b090314     signoff          +28.7      0           +8.5      0         0            18,978
signoff_s2             pce_top   b090314     global route     -19.3      -15,413     -47.0*    0         not run      see record
top_grt_p1             pce_top   b090314     final stage      -45.4      -1,142      +0.9      0         1 router     see record
top_grt_p1 ECO         pce_top   b090314     ECO to GDS       -165.1     -2,328      +3.7      0         1 router     see record
top_boundary_rm        pce_top   b090314     global route     -119.5     -4,157      +4.6      0         not run      see record
top_boundary           pce_top   b090314     final stage      -31.9      -2,187      +4.4      0         0 router     see record
top_boundary_eco3      pce_top   b090314     ECO to GDS       -76.2      -710        -13.6     0         0 router     see record
exp6                   pce_top   b090314     global route     -40.0      -684        +9.2      0         not run      see record
exp6b                  pce_top   b090314     global route     -66.4      -5,604      +10.0     0         not run      see record
top_boundary_eco4      pce_top   b090314     ECO to GDS       -62.7      -769        -0.2      0         0 router     see record
signoff_s3             pce_part  b090314     signoff          +28.7      0           +8.5      0         0            18,978
signoff_s3 final       pce_top   b090314     final stage      -38.5      -4,071      -7.2 SS   0         1 router     see record
signoff_s3             pce_top   b090314     ECO to GDS       -84.6      -300        +4.4      0         1 router     see record
signoff_s3_eco2        pce_top   b090314     signoff          -54.3      -256        +4.2      0         0 router     see record
signoff_s3_eco3 p1     pce_top   b090314     ECO to GDS       -11.9      -31         +6.0      0         0 router     see record
signoff_s3_eco3        pce_top   b090314     signoff          -19.1      -38         +6.2      0         0 router     see record
signoff_s4             pce_part  b090314     signoff          +28.7      0           +8.5      0         0            18,978
signoff_s4 cts         pce_top   38ae37a     clock tree       -70.1      -1,636      -13.1     not run   not run      see record
signoff_s5 cts         pce_top   38ae37a     clock tree       -0.7       -2          -5.5      not run   not run      see record
signoff_s5 grt1        pce_top   38ae37a     global route     -51.2      -1,690      +9.5      0         not run      see record
signoff_s5 grt         pce_top   38ae37a     global route     -1.1       -1          +7.4      0         not run      see record
signoff_s5 final       pce_top   38ae37a     final stage      -50.5      -4,832      -5.4 SS   0         1 router     see record
signoff_s5             pce_top   38ae37a     ECO to GDS       -16.3      -53         +3.0      0         2 router     see record
signoff_s5 whole       pce_top   38ae37a     signoff          -16.3      -53         +3.0      0         2 routing    see record
signoff_s5_eco2        pce_top   38ae37a     signoff          -4.2       -14         +2.3      0         2 routing    see record
signoff_s4 shift       pce_part  b090314     signoff          +28.7      0           +8.5      0         0            18,978
signoff_s5_eco3        pce_top   38ae37a     detailed route   -1.8 \*    not run     +5.0 \*   not run   175 router   see record
signoff_s5_eco2 shift  pce_top   38ae37a     signoff          -4.2       -14         -22.5     0         2 routing    see record
part_clock_eco         pce_part  b090314     signoff          +29.4      0           +2.2      0         0            see record
part_clock_eco2        pce_part  b090314     signoff          +24.0      0           +3.4      0         3 router     see record
=====================  ========  ==========  ===============  =========  ==========  ========  ========  ===========  ===========

2 Records
=========

The runs that decided something have a record of their own:

- ``part_synthesis.rst``: the ABC script of the partition's synthesis (part_gp_speed, part_gp_area).
- ``part_timing.rst``: the partition's RTL timing fixes (part_gp_rtl_before, part_gp_rtl_after).
- ``top_placement.rst``: the top placed against a stand-in partition (top_gp_standin).
- ``top_placement_real.rst``: the top drawn around the synthesized partition (top_gp_real).
- ``part_route.rst``: the partition's clock tree, routing and whole sign-off runs (part_route_f1, f3, f4).
- ``top_route.rst``: the top's clock tree, routing and whole sign-off runs (top_route_r1, and top_route_r2 with the branch delay set again and repair at global route), and the third pass to global route (top_route_r3).
- ``top_placement_pipelined.rst``: the top placed within its target with the pipelined loop products (top_gp_pipelined).
- ``rc_correlation.rst``: the global route's parasitic estimate against the sign-off extraction, and the
  flow's layer RC fitted from it (on top_route r2 and part_route_f4).
- ``top_grid.rst``: the top's power grid from its current, judged by the drop check on r2's database
  (top_grid g1 to g4).
- ``top_clock.rst``: the sample output registers on their partitions' H-tree legs (top_clock c1, c1g).
- ``part_views.rst``: the partition's timing views with the derates applied to their checks.
- ``part_trunk.rst``: the partition's clock trunk share and the tree's clustering (part_trunk_c1).
- ``part_route.rst``, section 6: the ECO stage on the routed partition (part_eco_e1, part_eco_e2).
- ``signoff_s1.rst``: the first whole ``make signoff`` from a fresh clone, the partition signed off and the
  top judged at its final stage (signoff_s1).
- ``top_clock.rst``, section 8: the scan chains stitched by clock branch and lane 2's higher tap
  (top_clock_c3, c4).
- ``signoff_s2.rst``: the second whole ``make signoff``, with the top's edge, clock and ECO fixes; the
  partition signed off by the run's own sign-off (signoff_s2).
- ``signoff_s2.rst``, sections 2.3 to 2.6: the top's global route again with the branch step corrected,
  the cause of its slow repair, design repair on placement parasitics (top_grt_p1), and the read-back
  hold that holds repair for hundreds of iterations. The signoff_s2 top row gives setup after timing repair at global route and hold
  while its repair ran (marked \*), since that stage had not ended when this was written; top_grt_p1 gives its final stage's summary.
- ``part_views.rst``, section 7: the views' clock-to-output arcs on flat timing and their min companions,
  on signoff_s1's databases.
- ``top_boundary.rst``: the top's ECO stage on top_grt_p1 (dont-use list, the whole top routed again),
  the boundary registers of each partition on its own H-tree leg (top_boundary), and buffer removal at
  global route (top_boundary_rm). The top_grt_p1 ECO row is the ECO before the dont-use fix. Section 4:
  the clock on extraction, the ECO that first wrote its database (top_boundary_eco3, on top_boundary's
  final stage, figures of its own final stage), and the H-tree legs ending beside the partitions' pins
  (exp6, and exp6b with lane 3 tapped higher), both on top_boundary's placement. Section 4.6: new nets
  without parasitics in the ECO, and the ECO with them estimated (top_boundary_eco4).
- ``signoff_s3.rst``: the third whole ``make signoff`` from a fresh clone, resumed at later commits; the
  partition signed off again, the top through its ECO stage and sign-off (signoff_s3). The top rows give
  the flow's own final reports on the extraction; the record gives sign-off's.
- ``signoff_s3_eco2.rst``: the top's ECO stage of run signoff_s3 run again with wire-bound nets cut along
  their routes, a ring round the notch for the detailed route, a clock margin and a hold margin behind the
  partitions' outputs, with its sign-off, own checks and hand-off (signoff_s3_eco2). The row gives
  sign-off's figures.
- ``signoff_s3_eco3.rst``: the top's ECO stage of run signoff_s3 run again with the changed nets on their
  route-stage guides, the clock trunks lifted to M6 and M7, and a second pass on the first pass's
  extraction, with its sign-off, own checks and hand-off (signoff_s3_eco3). The p1 row gives the flow's
  report on the first pass, the other sign-off's figures.
- ``signoff_s4.rst``: the fourth whole ``make signoff`` from a fresh clone, the first on the mended RTL of
  commit 38ae37a; the partition signed off again with its own checks and hand-off, the top through its
  clock tree stage, stopped in global route where hold repair did not converge (signoff_s4).
- ``signoff_s5.rst``: the top of the mended RTL laid out again in run signoff_s4's clone, with a buffer at
  each long register output after global placement, hold at global route put on the path pins with setup
  slack, and setup repaired again after hold repair (signoff_s5).
- ``signoff_s5_eco2.rst``: the top's ECO stage of run signoff_s5 run again on the same routed database,
  with stacked buffers taken off the failing paths and the output ports' drivers sized or split, with its
  sign-off, own checks and hand-off (signoff_s5_eco2).
- ``signoff_s5_eco3.rst``: the top's ECO stage of run signoff_s5 a third time, with clock leaves cut into
  groups, a wider window for stacked buffers, a slew margin and M5 strips along the partitions' pin edges;
  its detailed route stayed at 175 shorts and the session was killed for memory (signoff_s5_eco3, whose
  figures marked \* are the session's own on its estimates).
- ``scan_enable.rst``: ``scan_en`` timed as a data input in the shift modes, and the sign-off of the
  partition of run signoff_s4 (signoff_s4 shift) and of the top of run signoff_s5_eco2 (signoff_s5_eco2
  shift, whose hold column is the shift modes' worst at FF) again under those modes.
- ``part_clock_eco.rst``: the partition built again on a new machine from commit c7d3ccd, and its ECO
  stage holding every pin of the clock network to the 40 ps limit, with its sign-off, own checks and
  the two ECOs taken out again (part_clock_eco).
- ``part_clock_eco2.rst``: the partition's ECO stage again from the committed flow, with the loads of a
  split halved at their median, later rounds' second drivers halfway and the far halves routed near
  their pins: every clock network pin within 40 ps, three router violations left, and the trials taken
  out (part_clock_eco2).
