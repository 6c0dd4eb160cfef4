# Champagne-PCE

Champagne-PCE is the pilot-tone channel estimator of one line of a 400G digital-subcarrier coherent DSP,
implemented on ASAP7 at 1.0625 GHz for a 20-year grade. It takes the 2,048-bit sample bus of 16
subcarriers on two polarizations, estimates a 2x2 Jones matrix per subcarrier from the pilot tones over a
64-window moving average, subtracts the rebuilt tones before the samples reach the equalizer, and streams a
256-point interpolated matrix table to the equalizer. It is built as one partition, `pce_part`, hardened
once and placed four times, and a top, `pce_top`, on an L-shaped outline.

![Routed top with its four partitions, run signoff_s1 at its final stage](runs/pictures/pce_top_routed.png)

The partition is **signed off**: in the whole run `signoff_s2`, `make signoff` from a fresh clone, its
own `signoff` run gives SIGNOFF PASS at once, and the project's own checks on the same partition pass
(run `signoff_s1`, which the partition of `signoff_s2` repeats stage for stage). The top is **not signed
off**. Its latest complete judgement is still that of run `signoff_s1`'s final stage: detailed route left
240 violations on M6 at the partitions' east edges, flat setup misses by 47.2 ps, and the port registers
spread beyond 30 ps, while its grid and static drop now pass (1.121% and 1.123% against 1.5%). The causes
of the routing violations and of the trunk check's unrouted nets were found and fixed in the flow, and
the top ECO stage now sets the clock branches from the run's own extraction; run `signoff_s2` carries
these fixes. Its top has not yet reached detailed routing: global route runs about four hours at the top,
since every change that repair makes reroutes the net and recounts the whole grid's overflow, and the
first attempt ended with its session. Run again with the branch step corrected, it repaired setup to
-19.3 ps and was repairing hold, held for hundreds of iterations at -47 ps on the configuration read-back
into `u_regs`, when this landed (`runs/signoff_s2.rst`, sections 2.3 to 2.6). Run `top_grt_p1`, the same top with design repair on
placement parasitics, ended global route with setup -19.5 ps and hold met, and its detailed route, the
first with the partitions' edges cleared, ended with one M6 short, where run `signoff_s1` kept 240 (section 2.7); its final stage read
setup -45.4 ps and hold +0.9 ps at FF, and its ECO and sign-off had not ended. Every miss stands in `signoff/pending` with its
figure. Release 1.0 (below) rests on these runs.

## Targets and results

The table below compares each target with the figure of a whole run: `signoff_s2` at commit 6263cbc
(`runs/signoff_s2.rst`) for the partition, and `signoff_s1` at commit e5ac35d (`runs/signoff_s1.rst`) for
the top's routed figures, unless another run is named. Figures that involve the SRAMs rest on their typical-only
views, so they are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sample bits in and out per cycle | at least 2,048 | 2,048 | bench `test=workload`, `signoff_s2`, 6263cbc |
| Window close to new coefficients | at most 240 cycles | 110 | bench `test=workload`, `signoff_s2`, 6263cbc |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS in `make signoff` (28 pass; lock and 5 others not applicable in the clone) | `signoff_s2`, 6263cbc |
| Partition setup and hold, every mode and corner, routed | no negative slack | setup +28.7 ps (SS, `func_aged`), hold +8.5 ps (FF) | `signoff_s2`, 6263cbc |
| Partition data and clock transition | 80 ps, 40 ps | data 78.6 ps worst, none over; clocks 27.9 ps | `signoff_s2`, 6263cbc |
| Partition port registers against their mean | sign-off bars; 30 ps | port skew 15.1 ps; -13.1 to +15.7 ps by `make clock-tree-part` | `signoff_s2`, 6263cbc |
| Partition static IR drop | 0.5% | 0.364% VDD, 0.376% VSS | `signoff_s2`, 6263cbc |
| Partition DRC and LVS | clean | pass, pass | `signoff_s2`, 6263cbc |
| Partition utilization at global placement | 52% | 51.7% (55.3% routed) | `make utilization-part`, `signoff_s2`, 6263cbc |
| Cells, without buffers and ties | partition 214,000, top 90,000 | partition 102,924, top within its limit (size passes) synthesized | signoff size, `signoff_s1`, e5ac35d |
| Die area | partition 35,400 um2, top 347,000 um2 | 35,354 um2, 346,900 um2 | signoff figures, `signoff_s1`, e5ac35d |
| Partition flat timing in sta, 4 modes, 3 corners | no negative slack | setup +28.7 ps, hold +8.5 ps | `make flat-timing-part`, `signoff_s2`, 6263cbc |
| SLVT share of cells | at most 32% | partition 21.5%, top 14.5%, routed | `make slvt-part` on `signoff_s2`, 6263cbc; `make slvt-top` on `signoff_s1`, e5ac35d |
| Clock trunks on M5/M6 and M6/M7 | at least 95% | partition 95.7% of 4,355 um; top fails on `signoff_s1`: 4 trunk nets carry no wire (leaf buffers left without load, since removed by the flow) | `make clock-layers-part` on `signoff_s2`, 6263cbc; `make clock-layers-top` on `signoff_s1`, e5ac35d |
| Top plain channels | at most 12 um | 7.56 um between partitions, 6.05 um west strip | `make utilization-top`, `signoff_s1`, e5ac35d |
| Top setup and hold, every mode and corner, routed | no negative slack | flow final report: setup -50.4 ps (SS), hold +4.2 ps (FF); sign-off slack check had not ended | `signoff_s1` top final stage, e5ac35d |
| Top setup and hold at global route, overflow | no negative slack, none | setup -19.5 ps (TNS -784 ps), hold +9.8 ps SS, +9.2 ps FF, overflow 0 (`signoff_s2`'s own stage: setup -19.3 ps after timing repair, hold repair not ended) | `top_grt_p1` stage summary, 035f72d (`runs/signoff_s2.rst`, sections 2.4, 2.5) |
| Top data and clock transition | 80 ps, 40 ps | sign-off check had not ended; the top ECO stage, which repairs slew, did not run | `signoff_s1` top final stage, e5ac35d |
| Top static IR drop | 1.5% | 1.121% VDD, 1.123% VSS; grid check passes | `signoff run --only grid,ir` on `signoff_s1`'s top final stage, e5ac35d |
| Top DRC and LVS | clean | 240 router violations on M6; the sign-off deck and LVS had not ended. With the edge fix: 1 router violation (M6 short at `u_part2`'s east edge), deck and LVS not run | `signoff_s1` top final stage, e5ac35d; `top_grt_p1` detailed route, 035f72d |
| Top port registers about their mean clock arrival | 30 ps | -58.3 to +22.9 ps about 663.3 ps, skew 94.6 ps | `make clock-tree-top`, `signoff_s1`, e5ac35d |
| Flat timing across the hierarchy, 4 modes, slow and fast | no negative slack | setup -47.2 ps (`func_aged` slow, TNS -1,185.6 ps), every other mode met; hold +4.2 ps | `make flat-timing`, `signoff_s1`, e5ac35d |
| Bench on RTL and netlists, both levels | pass | pass at both levels (top 13 of 13, gatesim 18 of 18) | signoff bench and gatesim, `signoff_s1`, e5ac35d |
| Coverage, lines and branches | 90% | partition 100% and 99.1% (design bench alone); top passes | `signoff_s1`, e5ac35d |
| Mutants caught (all, control) | 85% and 70% | partition 93.3% and 85.0% by the design bench alone (100% with the partition bench); top passes | `signoff_s2` partition, 6263cbc; `signoff_s1` top |
| Hand-off SDC against the project's SDC | same slack at every port | partition 12 of 12 sessions within 0.01 ps | `make handoff-part`, `signoff_s2`, 6263cbc |
| Hand-off views against flat timing | within +2/-5 ps at every port | partition -4.6 to +1.2 ps (pass, 3 corners); top at TT -8.3 to +4.3 ps on APB inputs, within +1.1/-4.3 ps elsewhere | `make handoff-part`, `signoff_s2`, 6263cbc; top views on `signoff_s1`'s top, 228abcb |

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
  the freeze on.
- The partition, built by `make signoff` from a fresh clone and signed off by that run's own sign-off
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
- Causes of two of the top's misses in run `signoff_s1`, fixed in the flow and carried by run
  `signoff_s2` (`runs/signoff_s2.rst`): the top's VSS straps ended 0.104 um from the partitions' east
  edges and left pins on their tracks no exit (the 240 routing violations), and leaf buffers left without
  load by the split of leaves across the table SRAMs (the 4 unrouted trunk nets).

Open:

- The top's sign-off (`signoff/pending`). Its last complete judgement is run `signoff_s1`'s final stage
  (`runs/signoff_s1.rst`, section 3): flat setup -47.2 ps (`func_aged` slow) with hold met, port
  registers -58.3 to +22.9 ps about their mean, 240 routing violations, and the sign-off deck, LVS and
  slack checks not ended. Run `signoff_s2`, which carries the fixes above, was in the top's
  global route when this landed, its timing repair at -46.6 ps after 2,120 iterations (`runs/signoff_s2.rst`, section 2); no release run of the top was made.
- The top's clock. The global route step sets the register branch by a lead from an earlier run; its
  overshoot in `signoff_s2` (63.3 ps against 37 ps) is fixed (38.6 ps on the second attempt). The
  configuration registers in `u_regs` hang 783 ps below the clock input at SS, at the end of the register
  branch's own ten-level tree, against 490 ps at the partitions' `clk` pins: setup on `cfg_wdata` into
  `u_part0` starts timing repair at -135 ps, and hold on the `cfg_rdata` read-back holds hold repair at -47 ps for
  hundreds of iterations, though its setup has 699 ps to spare (`runs/signoff_s2.rst`, section 2.6). Not yet acted on.
  The top ECO stage sets the branch and the lane runs from the run's own extraction
  (`flow/pce_top/eco_branches.tcl`); on run `signoff_s1`'s top it moved 7 delay buffers and took setup
  from -50.4 to -40.7 ps before repair. The ECO stage has not yet run in a whole run.
- The top's global route stage runs about four hours: repair on global-route parasitics reroutes each
  changed net and recounts the whole grid's overflow (58% of its time in a profile). Design repair on
  placement parasitics took 19 s against 7,898 s and gave the same setup after timing repair (run
  `top_grt_p1`, whose stage then took 2 h 33 min, 8,587 s of it timing repair); the flow's default stays
  on global-route parasitics until the slew that this leaves to the ECO stage is read.
- The ECO stage now answers a router stop on a pin without access (DRT-1231) by taking the named pins'
  nets off their wires, giving them back their global-route guides and routing again, at most three times
  (`flow/scripts/eco_route.tcl`). Its reading of the log was run on a written log against the routed
  partition (two nets found, and an unknown pin stops it with an error); the router has not yet stopped
  this way in a run, so the retry itself is untried.
- The paths from `mtx_ready` into the stream's port registers need both hold against the port's zero
  minimum delay and the 420 ps setup budget, and miss setup by 16 to 25 ps in every run.
- The top's hand-off views differ from flat timing on the APB inputs (8.3 ps pessimistic setup, 4.3 ps
  optimistic hold at TT), since the views' checks are scalar and written against an ideal clock edge.
- The bench case `test=reset_window` fails on the design (a write lands after a second, short core reset),
  and is listed; the RTL is frozen.
- Mutants surviving within the bars (`runs/mutants.rst`): at the top 94 and 107, each argued equivalent
  at the top's ports, and 105, not proven equivalent (a synchronizer would have to resolve a cycle late
  inside a chain of four resets).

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
- Under lane skew of more than a window a window set can mix estimates from different windows, and the loop
  can exceed 240 cycles while the queued sets drain.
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
  removes the second copies and was not run through DRC or LVS again. The hand-off timing sessions read the
  kit's clock-gate view, in which a gate held open by `test_mode` passes no clock, so their shift-mode hold
  differs from sign-off's by up to 26 ps.
- The tree builder is not deterministic at the top at 4 threads: a repeat run gave another split of leaves.
- The ECO stage keeps guides only for the nets it routes again, so a second ECO round on its output is
  untried. The top's ECO stage has not run.
- The partition bench counts as an extra bench. With the design's own bench alone the partition's mutant
  score is 93.3% and 85.0%, and the partition bench repeats some task code of the top bench.
- The top's clock tree reaches sinks 760 um from the `clk` pin, so its registers and the partitions' sit
  about 755 ps behind the pin at SS in `top_route` r2, and the derates on that unshared clock path cost the boundary paths
  setup margin.
- CI takes about 17 minutes. A checkout without the locked limits beside it passes the lock check as not
  applicable.

## Release 1.0

Release 1.0 is the RTL frozen at b090314 with the flow, constraints and sign-off configuration of commit
6263cbc. Its partition is that of the whole run `signoff_s2` (`runs/signoff_s2.rst`), which repeats run
`signoff_s1` stage for stage. Its top is the final stage of run `signoff_s1` (`runs/signoff_s1.rst`),
the best routed top there is, since run `signoff_s2` had not routed the top when this landed.

- `pce_part` is signed off: `make signoff`'s own sign-off run gives SIGNOFF PASS, and the release run on
  the same build (`signoff run signoff/pce_part.toml --release`, from the project's
  checkout) gives SIGNOFF PASS with 29 checks passing and 5 not applicable. Its hand-off files were built by `make handoff-part` from that build:
  GDS, LEF, Liberty at slow, fast and typical with a min companion each, the netlist with scan and the
  power-connected netlist, SPEF at three corners and twelve stand-alone SDC files. The hand-off SDC times
  the same as the project's SDC in all twelve sessions, and the views agree with flat timing within
  +2/-5 ps at every port.
- `pce_top` is not signed off. Its hand-off files of run `signoff_s1` (GDS with the partitions merged,
  LEF, Liberty, netlists, SPEF, SDC) were built from that run's final stage, with the view scripts of
  that time; no release run of the top was made.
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
| `make bench-reset-window` | The listed bench case outside sign-off's run lists |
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
