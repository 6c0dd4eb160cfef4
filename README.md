# Champagne-PCE

Champagne-PCE is the pilot-tone channel estimator of one line of a 400G digital-subcarrier coherent DSP,
implemented on ASAP7 at 1.0625 GHz for a 20-year grade. It takes the 2,048-bit sample bus of 16
subcarriers on two polarizations, estimates a 2x2 Jones matrix per subcarrier from the pilot tones over a
64-window moving average, subtracts the rebuilt tones before the samples reach the equalizer, and streams a
256-point interpolated matrix table to the equalizer. It is built as one partition, `pce_part`, hardened
once and placed four times, and a top, `pce_top`, on an L-shaped outline.

![Routed top with its four partitions after its ECO stage, run signoff_s5_eco2](runs/pictures/pce_top_routed_s5_eco2.png)

The partition is **signed off** as the flow now builds it (commit afd58c4, run `part_clock_eco2`,
`runs/part_clock_eco2.rst`): its own `signoff` run gives SIGNOFF PASS (27 passed, written by
`--record`), and the project's own checks on it pass, flat timing among them. Flat timing holds every pin
of the clock network to the 40 ps clock path limit (commit e20c794), which sign-off's electrical check does
not show. On run `signoff_s4`'s partition it found 134 leaf buffer inputs over it at SS (worst 56.3 ps),
and the partition's ECO stage now sizes and splits the trunk nets behind them, so every clock network pin
is within the limit (worst 35.8 ps at SS). The ECO's detailed route ends with 3 M2 end-of-line
violations at one cell in the router's own report, which sign-off's routing check passes and its DRC
windows did not cover (Known issues below). Since commit 8d92be1 the shift modes time `scan_en` as a data
input at the 10 ns shift period (`runs/scan_enable.rst`). The top has not been laid out against this
partition; its figures below rest on the partition of run `signoff_s4`.

The top is **not signed off**. The top of the current RTL (the two mends of commit 38ae37a) was laid out in
run `signoff_s5` (`runs/signoff_s5.rst`), and its ECO stage was run again on the same routed database in run
`signoff_s5_eco2` (`runs/signoff_s5_eco2.rst`, at commit 9307995). That is the latest top. Its whole
sign-off under the shift modes that time `scan_en` (`signoff_s5_eco2 shift`, at commit bc3de1b) reads
`SIGNOFF FAIL pce_top (not signed off): 22 passed; failed: slack, constrained, exceptions; open: routing,
clocks, electrical`. Timing `scan_en` shows two faults of the layout that no earlier sign-off could see:
design repair buffered the top's `scan_en` net for slew alone, as a chain of about 105 buffers, so setup in
the shift modes misses by 655.2 ps at SS (460 endpoints), and `scan_en` reaches the first register of the
APB chain through one buffer, so hold in the shift modes misses by up to 26.2 ps at that register. The other
misses are those of the run's first sign-off: setup by 4.2 ps on 6 of lane 3's output registers in
`func_aged`, 18 data pins over the slew limit at SS (worst 92.4 ps), five clock pins over 40 ps at TT (53.4
ps) on the far halves of leaves that the ECO splits, and two M6 shorts at the partitions' east edges. The
exceptions and constrained checks fail on the two false paths of commit bc3de1b, which keep each clock's
launch of `scan_en` off the other clock's scan flops but leave those launches without the crossing bound
that sign-off asks for. Hold in the functional modes, LVS, DRC, IR drop, bench, gate simulation, mutants,
equivalence, crossings and the SDC check pass. Every miss stands in `signoff/pending`. A third ECO of the
top (`runs/signoff_s5_eco3.rst`, commit f6828bb) aimed at the clock, slew, setup and short misses together,
but its detailed route stayed at 175 shorts, and its steps were taken out again (commit 1a09404). The
changes to the constraints since commit 9307995 act only in sign-off's shift modes, which the flow does not
time, and the flow's hook scripts changed only in comments.

Release 1.0 (below) still rests on run `signoff_s3_eco3`, on the RTL before the mends, the last top whose
routing and clock checks passed.

## Targets and results

The table below compares each target with the figure of a run: `part_clock_eco2`
(`runs/part_clock_eco2.rst`), the partition's ECO stage at commit afd58c4, for the partition's routed
figures; `signoff_s4` (`runs/signoff_s4.rst`), the fourth whole `make signoff` from a fresh clone, on the
current RTL, for the partition's other figures; `signoff_s5_eco2`
(`runs/signoff_s5_eco2.rst`), the top of the current RTL, whose ECO stage ran at commit 9307995 on the
routed database of run `signoff_s5` (`runs/signoff_s5.rst`, commit 8a84b51), for the top's routed figures
and the own checks run on it; `signoff_s4 shift` and `signoff_s5_eco2 shift` (`runs/scan_enable.rst`), the
sign-off of those two databases again with `scan_en` timed in the shift modes, at commits 8d92be1 and
bc3de1b, for timing and the top's sign-off; `signoff_s5` for the top's global route; the landing checks of
commit b8a11f0 for the top's coverage; and `signoff_s1` at commit e5ac35d (`runs/signoff_s1.rst`) for the
others, as each row names. Figures that involve the SRAMs rest on their typical-only views, so they are
estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sample bits in and out per cycle | at least 2,048 | 2,048 | bench `test=workload`, `signoff_s4`, 7037100 |
| Window close to new coefficients | at most 240 cycles | 110 | bench `test=workload`, `signoff_s4`, 7037100 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS on the ECO that holds every clock network pin within 40 ps (27 pass, record written by `--record`); SIGNOFF PASS on the ECO of commit 73f3aad, which left 5 clock pins over 40 ps at SS (27 pass); before it, SIGNOFF PASS in `make signoff` (28 pass; lock and 5 others not applicable in the clone); SIGNOFF PASS again with `scan_en` timed in the shift modes (27 pass, record not compared under `--record`) | `part_clock_eco2`, afd58c4; `part_clock_eco`, 73f3aad; `signoff_s4`, 7037100; `signoff_s3`, 95cfbc1; `signoff_s2`, 6263cbc; `signoff_s4 shift`, 8d92be1 and 89867d6 |
| Partition setup and hold, every mode and corner, routed | no negative slack | setup +24.0 ps (SS, `func_aged`), hold +3.4 ps (FF); before the ECO, setup +28.7 ps, hold +8.5 ps (FF); with `scan_en` timed, the same, and +3,351.1 ps from `scan_en` in `shift_aged` at SS | sign-off on `part_clock_eco2`, afd58c4; `signoff_s4`, 7037100; `signoff_s4 shift`, 8d92be1 |
| Partition data and clock transition | 80 ps, 40 ps | data within the limit (sign-off electrical passes); every clock network pin within the limit, worst 35.8 ps at SS, 30.7 ps at TT, 29.5 ps at FF (11,916 pins); on run `signoff_s4`'s partition 134 over at SS, worst 56.3 ps | sign-off and `make flat-timing-part` on `part_clock_eco2`, afd58c4; flat timing on `signoff_s4`'s partition rebuilt at c7d3ccd |
| Partition port registers against their mean | sign-off bars; 30 ps | port skew 19.8 ps; -18.8 to +20.1 ps by `make clock-tree-part` | `part_clock_eco2`, afd58c4 |
| Partition static IR drop | 0.5% | 0.335% worst rail, 77.4 mW | `part_clock_eco2`, afd58c4 |
| Partition DRC and LVS | clean | pass, pass (the DRC deck on 72 of 357 windows); the ECO's detailed route ends with 3 M2 end-of-line violations between two nets of `u_history/_17727_` | `part_clock_eco2`, afd58c4 |
| Partition utilization at global placement | 52% | 51.7% (55.3% routed) | `make utilization-part`, `part_clock_eco2`, afd58c4 |
| Cells, without buffers and ties | partition 214,000, top 90,000 | partition 102,924, top within its limit (size passes) synthesized | signoff size, `signoff_s1`, e5ac35d |
| Die area | partition 35,400 um2, top 347,000 um2 | 35,354 um2, 346,900 um2 | signoff figures, `signoff_s1`, e5ac35d |
| Partition flat timing in sta, 4 modes, slow, typical and fast | no negative slack | PASS on `part_clock_eco2`: setup +24.0 ps, hold +3.4 ps, no clock network pin over 40 ps; all 1,921 registers behind clock gates timed in every mode, and all 10,543 SE pins in the shift modes | `make flat-timing-part` on `part_clock_eco2`, afd58c4 |
| SLVT share of cells | at most 32% | partition 21.5%, top 13.3%, routed | `make slvt-part` on `part_clock_eco2`, afd58c4; `make slvt-top` on `signoff_s5_eco2`, 9307995 |
| Clock trunks on M5/M6 and M6/M7 | at least 95% | partition 95.4% of 5,116 um; top 96.0% of 11,066 um | `make clock-layers-part` on `part_clock_eco2`, afd58c4; `make clock-layers-top` on `signoff_s5_eco2`, 9307995 |
| Top plain channels | at most 12 um | 7.56 um between partitions, 6.05 um west strip | `make utilization-top` on `signoff_s5_eco2`, 9307995 |
| Top setup and hold, every mode and corner, routed | no negative slack | setup -655.2 ps (SS, `shift_aged`, 460 endpoints, TNS -154.2 ns) and -339.6 ps (SS, `shift_fresh`, 265 endpoints), all from `scan_en`; -4.2 ps (SS, `func_aged`, 6 endpoints, TNS -13.8 ps, all lane 3's output registers); hold -26.2 ps (TT, `shift_aged`) at one register of the APB chain in both shift modes and every corner; functional hold met (+2.3 ps at FF) | sign-off `signoff_s5_eco2 shift`, bc3de1b |
| Top setup and hold at global route, overflow | no negative slack, none | setup -1.1 ps (one endpoint), hold +13.5 ps SS, +7.4 ps FF, overflow 0, stage 34 min; clock tree stage -0.7 ps | `signoff_s5` stage summaries, 8a84b51 |
| Top data and clock transition | 80 ps, 40 ps | 18 data pins over at SS (3 at TT, 7 at FF), worst 92.4 ps at the repeater input `place144779/A`, no port among them; 5 register clock pins over 40 ps at TT, worst 53.4 ps, on the far halves of three split leaves | sign-off on `signoff_s5_eco2`, 9307995, and `signoff_s5_eco2 shift`, bc3de1b |
| Top static IR drop | 1.5% | 1.31% VDD, 1.16% VSS; grid check passes; 386.6 mW | sign-off `signoff_s5_eco2 shift`, bc3de1b |
| Top DRC and LVS | clean | the DRC deck finds no rule beyond those that stock blocks break, on 696 of the die's 3,480 windows; LVS (7 of 7) passes; sign-off's routing check fails on two M6 shorts that the ECO's detailed route left at the east edges of `u_part2` and `u_part3` | sign-off on `signoff_s5_eco2`, 9307995, and `signoff_s5_eco2 shift`, bc3de1b |
| Top port registers about their mean clock arrival | 30 ps (sign-off: 5% of the period, 47.1 ps) | -26.5 to +17.8 ps about 638.3 ps; sign-off port skew met in every mode and corner | `make clock-tree-top` on `signoff_s5_eco2`, bc3de1b; sign-off clocks `signoff_s5_eco2 shift`, bc3de1b |
| Flat timing across the hierarchy, 4 modes, slow and fast | no negative slack | setup -661.8 ps (`shift_aged` slow, TNS -157.3 ns) and -346.0 ps (`shift_fresh` slow) from `scan_en`, -2.4 ps (`func_aged` slow); hold -24.9 ps (`shift_aged` slow) at the APB chain's first register, functional hold met (+2.3 ps at fast); all 8,700 registers behind clock gates and all 48,334 SE pins timed | `make flat-timing` on `signoff_s5_eco2`, bc3de1b |
| Bench on RTL and netlists, both levels | pass | top bench (16 of 16 items) and gate simulation (24 of 24) on the current RTL; partition bench and gatesim pass | sign-off on `signoff_s5_eco2`, 9307995, and `signoff_s5_eco2 shift`, bc3de1b; `signoff_s4` partition, 7037100 |
| Coverage, lines and branches | 90% | partition 100% and 99.1% (design bench alone); top 99.4% and 98.5% | `signoff_s1`, e5ac35d; top in the landing checks, b8a11f0 |
| Mutants caught (all, control) | 85% and 70% | partition 93.3% and 85.0% by the design bench alone (100% with the partition bench); top 100% and 90% (30 of 30, 18 of 20) | `signoff_s4` partition, 7037100; sign-off on `signoff_s5_eco2`, 9307995 |
| Hand-off SDC against the project's SDC | same slack at every port | 12 of 12 sessions at each level within 0.01 ps, with the registers behind clock gates and `scan_en` timed in the shift modes | `make handoff-part` on `signoff_s4`, 1a09404; `make handoff-top` on `signoff_s5_eco2`, bc3de1b |
| Hand-off views against flat timing | within +2/-5 ps at every port | partition within the bounds at every port, worst 4.6 ps at slow (pass, 3 corners); top within the bounds at every port but `mtx_ready`, which reads up to 5.7 ps pessimistic for setup and 6.3 ps for hold | `make handoff-part` on `signoff_s4`, 1a09404; `make handoff-top` on `signoff_s5_eco2`, bc3de1b |

## Status

Closed:

- Specification, interface specification and design review, including the six cases of the second reading
  of the plan (review rows 14 to 19), each with its test, and the four cases of the reading of the changed
  clock and power plan (rows 20 to 23).
- Bit-accurate model with its vectors, RTL of every unit, and the self-checking bench: every run passes, the
  throughput is 2,048 bits per cycle and the loop takes 110 cycles. A partition bench checks the partition's
  ports that the top never drives or reads.
- RTL freeze at commit b090314, with the placed outline of both levels recorded in the specification,
  section 7.1, the planned sizes corrected from the first synthesis (section 1), and coverage in CI from
  the freeze on. The RTL has changed since only by the two mends of commit 38ae37a, in the top.
- The partition, built by `make signoff` from a fresh clone, passed that run's own sign-off
  (`signoff_s2`), with every own check on it passing, the trunk share among them (95.7%). Its hand-off SDC
  times as the project's SDC in all twelve sessions, and its views agree with flat timing at every port
  within the +2/-5 ps bounds.
- `make signoff` runs whole from a fresh clone. Its first run found two faults of the flow, both fixed:
  the job server of `make -j2` reached the ORFS sub-make, which then read the netlist before writing it,
  and the ECO stage stopped the router when it had changed nothing (`runs/signoff_s1.rst`, section 1).
- Flow changes of the closure, each with its record: layer RC fitted to the sign-off extraction
  (`runs/rc_correlation.rst`), a tie cell for each partition pin at the top, repair at global route that
  keeps the slew buffers, the top grid from its current (`runs/top_grid.rst`), the output lanes on their
  partitions' H-tree legs (`runs/top_clock.rst`), derated partition views (`runs/part_views.rst`), the
  top floorplan on the routed partition as a make dependency, the partition tree's clustering
  (`runs/part_trunk.rst`), and an ECO stage on the routed database of each level.
- Views with their clock-to-output arcs on flat timing and a min companion for `read_liberty -min`, at
  both levels (`runs/part_views.rst`, section 7): the partition's output hold, 24.9 ps optimistic on run
  `signoff_s1`, now agrees within 0.7 ps.
- The top's grid and static drop pass on run `signoff_s1`'s final stage (1.121% and 1.123%).
- The top's boundary registers (read-back, estimate capture and per-partition valids, 61 to 83 a
  partition) hang on their partitions' H-tree legs (`runs/top_boundary.rst`, section 2): the read-back
  hold that held hold repair for hours is gone, and the global route stage takes 24 minutes instead of
  2 h 33 min. Run `top_boundary` is the first top whose detailed route ended with no violation.
- Causes of two of the top's misses in run `signoff_s1`, fixed in the flow and carried by run
  `signoff_s2` (`runs/signoff_s2.rst`): the top's VSS straps ended 0.104 um from the partitions' east
  edges and left pins on their tracks no exit (the 240 routing violations), and leaf buffers left without
  load by the split of leaves across the table SRAMs (the 4 unrouted trunk nets).
- The top's clock after extraction (`runs/top_boundary.rst`, section 4, and `runs/signoff_s3.rst`): the
  views carry the partition's registers' mean clock arrival, each H-tree leg's last buffer stands beside
  its partition's clk pin, and the ECO balances the legs, the register branch and the lane runs on the
  extraction. In run `signoff_s3` the legs reached their pins within 8.7 ps, and the project's clock
  check passes on the top (-23.6 to +17.2 ps about the port registers' mean, limit 30 ps).
- Scan links between the partitions' boundary branches, which ran about 300 um and failed sign-off's
  functional setup check behind their lockup latches (-26.2 ps), are stitched from south to north. Run
  `signoff_s3`'s clock tree stage read -2.7 ps where earlier tops read -79 ps on that link, and the worst
  endpoints of its sign-off are data inputs.
- The register branch is set 16 ps behind the partitions' mean at global route, the shift that
  extraction gave in run `top_boundary`; the 37 ps of an older tree had put the stream's `mtx_data`
  paths at -66.4 ps (run `exp6b`). Run `signoff_s3` ended its global route stage at -7.8 ps with no
  overflow, the best of any top.
- The top's ECO stage repairs on the extraction with the nets that it changes estimated; before, those
  nets had no wire at all in the session (`runs/top_boundary.rst`, section 4.6). Hold at FF went from
  -13.6 ps to -0.2 ps on `top_boundary` and is met in run `signoff_s3`. A clock leaf over the limit at
  the strongest drive is split between two drivers.
- Three of the top's misses in run `signoff_s3` are closed by the ECO of run `signoff_s3_eco2`
  (`runs/signoff_s3_eco2.rst`): the router's M2 spacing violation against the notch (a ring one pitch
  wide round the notch's obstruction above M2 during the ECO's detailed route, which then ended with no
  violation), the clock pin over the limit (the clock step now takes every leaf within 10% of the limit,
  since every net is routed again), and flat timing's hold at the partitions' outputs (8 ps more hold
  margin at the registers behind them in the ECO session). Sign-off's routing, clocks and hold, and flat
  timing's hold, pass on that top.
- The ECO of run `signoff_s3_eco3` (`runs/signoff_s3_eco3.rst`) routes the nets that it changes on their
  route-stage guides, where their pins stay within 3 um of them, so that the routes it judged are the
  routes it gets: the worst net of run `signoff_s3_eco2` came back at 25.2 fF instead of 32.4 fF (23.2 fF
  before the ECO), setup went from -54.3 to -19.1 ps and the data pins over the slew limit from 102 to 24.
  The clock trunks that the route stage had left on M4 and M5 are lifted onto M6 and M7, and the top's
  trunk share passes (96.1%). The top's hand-off views are written with the SDC's driver on every input,
  which clears the APB ports' misses against flat timing.
- Two faults of the top's RTL, mended at commit 38ae37a, each with a bench case that failed before and
  passes now, in sign-off's run lists. A write raised during a second, short core reset took effect: the
  bridge now raises a request only once the APB copy of the core reset has been high on three pclk edges,
  and the core arms only on a low of that copy seen after its own reset (interface specification, section
  3.2; `test=reset_window`, 1,260 writes around a second reset). A lane more than three windows ahead lost
  a window close for good: its count of windows ahead is now 8 bits and wraps (interface specification,
  section 4; `test=skew_far`, `test=skew_wrap`). Mutant 105 of the reset handshake is now caught.
- Flat timing and the hand-off sessions time the registers behind clock gates in the shift modes, on
  copies of the kit's sequential libraries in which a gate held open by `test_mode` passes the clock
  (`flow/scripts/clock_gate_view.py`), and fail unless every such register is timed.
- The top's pending rows name the items of sign-off that fail (`pce_top:slack:setup/func_aged/SS`, the
  slew items, `pce_top:clocks:slew/*/TT` and `pce_top:routing:rules/Short/M6`), so that any other failing
  item fails sign-off.
- The two faults that stopped run `signoff_s4`'s top are fixed in the flow (`runs/signoff_s5.rst`). Design
  repair after global placement spaced its repeaters by what a register's SDFHx1 output could carry, about
  8 um, and strung eleven BUFx2 from a pilot register to its multiplier; a BUFx6f now drives each register
  output that spans 20 um or more, and the clock tree stage reads -0.7 ps where it read -70.1 ps. Hold
  repair at global route stalled on the stream's port registers, whose last gates also carry `mtx_ready`'s
  setup path; their hold delay now goes on the path's pins with setup slack to spare
  (`flow/scripts/hold_on_slack.tcl`), hold repair and the ECO's hold repair stop at a buffer limit instead
  of stalling, and setup is repaired again after hold repair. Global route then ends at -1.1 ps with hold
  met and no overflow.
- The top's ECO takes off buffers that design repair piled within 5 um of each other on the failing paths,
  and sizes the drivers of output ports by the slew at the port, or splits their nets halfway
  (`runs/signoff_s5_eco2.rst`). On run `signoff_s5`'s routed database, setup went from -16.3 ps (9
  endpoints) to -4.2 ps (6 endpoints) and every output port came within the slew limit, where
  `scan_out[6]` read 102.8 ps.
- `scan_en` is timed as a data input at the 10 ns shift period in the shift modes, with `test_mode` held
  at 1, at both levels, in flat timing and in the hand-off SDC (commits 8d92be1 and bc3de1b,
  `runs/scan_enable.rst`); before, every mode held it by case analysis. Flat timing fails a shift session
  unless every SE pin is timed for setup and hold, and `make test-flat-timing-part` shows it failing with
  `scan_en` held at 1. The partition meets it (+3,351.1 ps setup at slow and +27.9 ps hold at fast from
  `scan_en`); the top does not (below).

Open:

- The partition's router violations of run `part_clock_eco2` (3, M2 end of line at one AND3 of
  `u_history`), which its ECO leaves after routing the nets round them again twice. Mirroring or moving
  that cell by the ECO is the next step. The top has not been laid out on this partition.
- The top's sign-off (`signoff/pending`), on run `signoff_s5_eco2` (`runs/signoff_s5_eco2.rst`,
  `runs/scan_enable.rst`). In the shift modes setup misses by 655.2 ps at SS in `shift_aged` (460
  endpoints) and 339.6 ps in `shift_fresh` (265), all from `scan_en`: the flow never timed `scan_en` at
  the top, so design repair buffered it for slew alone, and its worst path to an SE pin runs through about
  105 buffers in series (5,455 ps at SS, where the budget leaves 4,797 ps). A buffer tree for `scan_en`,
  with the flow timing it at the shift period instead of false-pathing its setup, is the next step.
- Hold in both shift modes misses by up to 26.2 ps (TT) at `apb_reset_settle_n`, the APB chain's first
  register: `scan_en` reaches its SE pin through one buffer while its clock comes 40 ps late on a split
  leaf. The flow's hold repair saw that pin only across the clock crossing, which has no hold check, until
  commit bc3de1b timed `scan_en` against `apb_clk` as well. A hold buffer on that branch by ECO is the next
  step.
- The exceptions check and the crossings items of the constrained check fail on the two false paths of
  commit bc3de1b, which keep each clock's launch of `scan_en` off the other clock's scan flops in the shift
  modes. Sign-off takes those launches as crossings, which need a `set_max_delay -ignore_clock_latency`
  bound, and reports the false paths as matching no path, although its slack shows them in effect.
  Restating them as bounds of the shift period is the next step.
- Setup misses by 4.2 ps on 6 of lane 3's output registers in `func_aged` (TNS -13.8 ps). Their paths from
  `u_part3` run about 490 um of top wire through the corridor, and the worst still carries four BUFx3
  within a few microns of each other (`place139961` to `place139964`): the ECO's step left them because
  that path was not within 25 ps of slack when the step ran, and routing every net again then took more.
- 18 data pins over the slew limit at SS (3 at TT, 7 at FF), worst 92.4 ps at the repeater input
  `place144779/A`. The ECO's last round left 4 over on its own estimate, and routing every net again
  lengthened the others. Every output port is now within the limit.
- Five register clock pins over 40 ps at TT (worst 53.4 ps at `u_gather/est_request[2]`), which sign-off's
  clock check fails. Each hangs on the far half of a clock leaf that the ECO splits between two drivers of
  the same cell, the second at the far sinks' centroid, where the far sinks still spread over 66 to
  103 um. The session estimates those halves at 34.8 to 42.4 ps at SS, and routing every net again takes
  them to 43 to 57 ps.
- Two M6 shorts, which sign-off's routing check fails: an M5 top wire runs down the first track outside
  the east edges of `u_part2` and `u_part3`, and the M6 end of its via reaches 0.12 um into the partition
  between two of its M6 pins (nets `lane_data[1288]` and `lane_data[2042]`), as in run `signoff_s5`.
- Run `signoff_s5_eco3` (`runs/signoff_s5_eco3.rst`) tried four steps against the last four items
  together in one ECO: a driver per 30 um group of a spread clock leaf, a 60 ps window for stacked
  buffers, a 15% slew margin with a faster driver for every net over it, and M5 strips along the
  partitions' pin edges. Its detailed route stayed at 175 shorts, where that of run `signoff_s5_eco2`
  ended at 2, and the estimates put the inputs of the new clock drivers at up to 240 ps. The steps were taken out
  again (commit 1a09404), to be tried one at a time.
- The ECO routes every net again from its guides, so each pass changes routes that its own session did
  not see. Nets whose pins stay within 3 um of their route-stage guides now take those guides back (821
  of 1,119 changed nets in run `signoff_s3_eco3`'s first pass), but new nets, such as hold buffers' and
  the halves of cut nets, take new global routes. A second pass on the first pass's extraction read
  +3.5 ps in its session and -19.1 ps on its own extraction (`runs/signoff_s3_eco3.rst`), so further
  passes of this kind do not converge.
- Design repair at global route reads placement parasitics (19 s against 7,898 s on global-route
  parasitics), so nets routed round the partitions reach the final stage over the slew limit and are
  left to the ECO stage. Buffer removal in timing repair with a second design repair made setup worse
  (-119.5 ps, run `top_boundary_rm`) and stays off.
- The configuration write and coefficient buses (76 registers shared by all four partitions) stay on the
  builder's tree near the column's middle, 460 um of wire from `u_part0`'s pins: timing repair starts at
  -128 ps on `cfg_wdata` into `u_part0` and closes it at global route.
- The paths from `mtx_ready` into the stream's port registers need both hold against the port's zero
  minimum delay and the 420 ps setup budget, and miss setup by 16 to 25 ps in every run.
- The top's hand-off views agree with flat timing within the bounds at every port but `mtx_ready`, which
  reads up to 6.3 ps pessimistic for hold and 5.1 ps for setup on run `signoff_s3_eco3`: the views' checks
  carry the late cell factor on their wire delay too, and the clock path to the stream's port registers
  holds about 91 ps of wire. Separating each check's wire share in `derate_view.py` is the next step.
- Mutants surviving within the bars (`runs/mutants.rst`): at the top 94 and 107, each argued equivalent
  at the top's ports.

Known issues:

- `pce_part:electrical:slew/func_aged/SS`, `pce_part:electrical:slew/func_fresh/SS`,
  `pce_part:electrical:slew/shift_aged/SS` and `pce_part:electrical:slew/shift_fresh/SS` are met on run
  `part_clock_eco2` (commit afd58c4): no clock network pin over 40 ps, worst 35.8 ps at
  `clkbuf_2_3_0_clk_regs_split/A`. The eight items at TT and FF are met too (30.7 and 29.5 ps).
- The partition's ECO of that run ends its detailed route with 3 M2 end-of-line keep-out violations
  (`Lef58EolKeepOut`) between `u_history/_03734_` and `u_history/_03735_`, the A and B nets of one AND3
  (`u_history/_17727_`) beside `clkbuf_leaf_152_clk_regs`, whose input net the clock step splits
  (`runs/part_clock_eco2.rst`). Routing the nets round them again twice left them. Sign-off's routing
  check passes (6 of 6) and reports none, and its DRC deck ran on 72 of the die's 357 windows, so no
  sign-off item fails on them and none stands in `signoff/pending`. They stand here with that figure.
- Sign-off's electrical check does not show clock network pins over 40 ps: OpenSTA holds them to the
  80 ps data limit (`clkbuf_leaf_152_clk_regs/A`: max slew 80.00, slew 56.25 on run `signoff_s4`'s
  partition). Flat timing's clock transition check stands in for it.
- The top's clock network pins other than its register clock pins have no figure, and the top's ECO has
  not run with the new clock step.

Known weaknesses:

- The output rounding of the canceller repeats every 8 samples, so it lands on the tone bins: with a
  periodic signal the residual tone is about -14 dB of a sample unit squared whatever the estimate.
- Beyond a column's outermost tone the table holds that tone's measurement, so at the band edges an entry
  is H at the measured frequency, not at the point's: up to 144 LSB off in the workload's channel, where 14 of
  the 16 points of subcarrier 0 are held for column X.
- The model's vectors steer the rounding of each sample so that every window value is within 1.5 units of
  the intended tone, so the table checks against the channel cover the arithmetic from the running sum on,
  and the demodulator only within a looser bound.
- The loop always samples the interpolator on a measured subcarrier, so only the table exercises the
  interpolation weights.
- Tone indices are not restricted: KX = KY makes the columns inseparable, and 0 puts a tone on DC.
- Under lane skew of more than 188 beats a window set can mix estimates from different windows.
- The loop's queue of formed window sets (`serve_pending` in `pce_gather`) never holds a set: sets form at
  least 256 cycles apart, since each needs the slowest lane to close, and the loop takes 183 cycles at
  the design's two taps (about 214 at six), so the queue's increment and decrement are never reached (the
  four uncovered lines of the top's coverage).
- The reset structure check reads the RTL, not the netlist, and the four-state check runs a generic netlist
  for 2,000 cycles, before the loop or the matrix port are active.
- The reset synchronizers have no test bypass, and the two plain flops after each are on the scan chains,
  so the resets follow scan data during shift.
- The timing views carry the aged derates on their checks (`runs/part_views.rst`), so they are about
  10 ps pessimistic for setup and 19 ps for hold in `func_fresh`. A reader that does not load the min
  companion times hold at the outputs on the latest path, up to 27.9 ps optimistic at SS. Flat timing is
  the arbiter for boundary paths. Hold fixing uses BUFx2, because the platform's dont-use list bars the HB
  delay cells.
- With the fitted layer RC, nets near the slew limit still read 8 to 10% fast at global route at the median,
  so repair aims well inside the limit. ORFS's detailed placement and the project's view and placement
  checks read the platform's RC, not the fitted one.
- The new grid's five-pad stacks block about 60% of the M7 tracks over the partitions, where r2 routed no top
  wire, and sign-off counts each V6 bar of a stack as one cut, so its drop there is pessimistic.
- The flow's merged top GDS holds every standard-cell and via shape twice in 152 cells. The hand-off copy
  removes the second copies and was not run through DRC or LVS again. In the kit's libraries as installed, a
  clock gate held open by `test_mode` passes no clock in OpenSTA, so in the shift modes flat timing and the
  hand-off timing sessions read copies in which the gates pass it (`flow/scripts/clock_gate_view.py`), and
  fail unless every register behind a clock gate is timed. The flat timing and hand-off figures of run
  `signoff_s3_eco3` were taken on the libraries as installed, so their shift-mode setup and hold leave out
  those registers, about one register bit in six.
- The tree builder is not deterministic at the top at 4 threads: a repeat run gave another split of leaves.
- The hold steps at global route take a BUFx2 as 10 ps at FF and its cost at SS as 2.5 times that, figures
  read off this design rather than measured per cell, and they take only each endpoint's worst path in a
  round, four rounds at most. The buffer limits of hold repair (0.5% of the instances) end a stall but also
  any long repair, whose misses are then left to the ECO and sign-off. In run `signoff_s5` hold repair
  reached its limit in the global route stage (at +9.5 ps, inside its 10 ps margin) and twice in the ECO,
  whose last round still met hold, and twice again in the ECO of run `signoff_s5_eco2`.
- Flat timing read hold 7.5 ps worse than sign-off on the partition's views at the top's capture
  registers of the partitions' `est_data` and `cfg_rdata` outputs on run `signoff_s3` (-3.1 ps against
  +4.4 ps at FF). The top's ECO repairs hold 8 ps further inside at the 2,368 registers behind the
  blocks' outputs (commit e37b518), which took 267 hold buffers where 11 had served, and flat timing's
  hold then passes (+4.2 ps); the views themselves were not changed.
- The ECO's new buffers are sized on the placement estimate of their nets, which misses detours round the
  partitions and the notch (a 74 um span routed as about 180 um on run `signoff_s3`). The halves of a cut
  net take the whole net's route-stage guides, and a new buffer's other nets take new global routes.
- The ECO's ring round the notch keeps wires above M2 one pitch further from it during the detailed route
  only; the route stage itself still leaves the M2 violation that the ECO then removes.
- The ECO's repair rounds end after three; the repairs of a third round that does not hold are not read
  on the extraction again.
- The partition's ECO stage keeps guides only for the nets it routes again, so a second ECO round on its
  output is untried. The top's ECO stage routes every net again and keeps every guide; its trunk nets
  left on M4 and M5 by the route stage are lifted to M6 and M7 only there, not at global route.
- The partition bench counts as an extra bench. With the design's own bench alone the partition's mutant
  score is 93.3% and 85.0%, and the partition bench repeats some task code of the top bench.
- The top's clock tree reaches sinks 760 um from the `clk` pin, so its registers and the partitions' sit
  about 755 ps behind the pin at SS in `top_route` r2, and the derates on that unshared clock path cost the boundary paths
  setup margin.
- CI takes about 18 minutes. A checkout without the locked limits beside it passes the lock check as not
  applicable.

## Release 1.0

Release 1.0 is the RTL frozen at b090314 with the flow, constraints and sign-off configuration of commit
5294162. It is not signed off at the top. The current RTL differs from it by the two mends of commit
38ae37a in the top, which no routed top of release 1.0 carries, so its top hand-off files stand for the
RTL before them. Its partition is that of the whole runs `signoff_s2` and
`signoff_s3`, which repeat run `signoff_s1` stage for stage. Its top is the ECO stage of run
`signoff_s3_eco3` (`runs/signoff_s3_eco3.rst`), the best routed top so far, from which the hand-off files
of both levels were built.

- `pce_part` is signed off: `make signoff`'s own sign-off run gives SIGNOFF PASS in runs `signoff_s2` and
  `signoff_s3`, and the release run on `signoff_s2`'s build (`signoff run signoff/pce_part.toml
  --release`, from the project's checkout) gives SIGNOFF PASS with 29 checks passing and 5 not
  applicable. Its hand-off files were built by `make handoff` on run `signoff_s3`'s partition: GDS, LEF,
  Liberty at slow, fast and typical with a min companion each, the netlist with scan and the
  power-connected netlist, SPEF at three corners and twelve stand-alone SDC files. The hand-off SDC times
  the same as the project's SDC in all twelve sessions, and the views agree with flat timing within
  +2/-5 ps at every port. Run `signoff_s4` built the same partition again, signed it off, and its
  partition hand-off (`make handoff-part`) passes with the registers behind clock gates timed in the
  shift modes.
- `pce_top` is not signed off. Run `signoff_s3_eco3`'s sign-off is open on setup (-19.1 ps, 4 endpoints)
  and data slew (24 pins), and the project's flat timing misses as the table above gives. Its hand-off
  files (GDS with the partitions merged, LEF, Liberty, netlists, SPEF, SDC) were built by `make handoff`
  from that ECO stage; the hand-off SDC times the same as the project's SDC in all twelve sessions, and
  the views agree with flat timing within their bounds at every port but `mtx_ready` (integration notes,
  section 10). No release run of the top was made. The hand-off of the current RTL's top was built and
  checked on run `signoff_s5_eco2` (`runs/signoff_s5_eco2.rst`, section 5), outside any release; its
  views miss the bounds at `mtx_ready` alone, as before.
- Open items of the release are those of the Status section above and of `signoff/pending`.

## Building

The project needs these tools on the machine: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts and its asap7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3.

| Command | Result |
|---|---|
| `make ci` | The landing checks: this is the test command, run by `.ci/run` |
| `make signoff` | Both levels from a clean checkout to GDS, ECOs included, `signoff run` at each level and every own check, with one summary (hours; set `NUM_CORES`) |
| `make handoff` | Hand-off views of both levels under `build/handoff` (GDS, LEF, Liberty, netlists, SPEF, SDC), after `make signoff` |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make place-part` | Partition from RTL through global placement, under `build/pce_part` |
| `make final-part` | Partition clock tree, routing, GDS, netlist and SPEF under `build/pce_part` |
| `make final-top` | Top clock tree, routing and GDS with the partitions merged, under `build/pce_top` |
| `make eco-part`, `make eco-top` | ECO on each level's routed database with its extracted parasitics; sign-off reads the result |
| `make views-part` | Partition LEF and one Liberty per corner (slow, fast, typical), each in a session of its own |
| `make check-resets`, `make xcheck` | Reset structure check and four-state reset simulation |
| `make scan-shift-part`, `make slvt-part` | Scan shift through every chain, SLVT share |
| `make flat-timing`, `make clock-tree-part` | Flat timing across the hierarchy, clock arrival and skew |
| `make utilization-part`, `make utilization-top` | Partition utilization, top channel widths |
| `make ir-spread-top` | Top static drop with the partitions' current spread along their supply pins |
| `make views-part-ideal` | Partition views for the top's placement, ideal clock, from the routed partition |
| `make place-top` | Top from RTL through global placement, under `build/pce_top` |
| `make generated` | Rewrites the weight table and the model's test vectors |

`build/` may be a link to a folder elsewhere. Every stage reruns when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface specification, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | Behavioural models of the SRAM macros with their pins |
| `model/` | Bit-accurate reference model, weight-table generator and vector generator |
| `tb/` | Self-checking top-level testbench |
| `tests/cases/` | Test vectors written by the model |
| `constraints/` | SDC of both levels, by clock and interface, for the four modes |
| `flow/` | OpenROAD-flow-scripts settings and the project's hook scripts |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `runs/` | Table of runs, run records, layout pictures and report excerpts |
