# Champagne-PCE

Champagne-PCE is the pilot-tone channel estimator of one line of a 400G digital-subcarrier coherent DSP,
implemented on ASAP7 at 1.0625 GHz for a 20-year grade. It takes the 2,048-bit sample bus of 16
subcarriers on two polarizations, estimates a 2x2 Jones matrix per subcarrier from the pilot tones over a
64-window moving average, subtracts the rebuilt tones before the samples reach the equalizer, and streams a
256-point interpolated matrix table to the equalizer. It is built as one partition, `pce_part`, hardened
once and placed four times, and a top, `pce_top`, on an L-shaped outline.

![Routed top with its four partitions, run top_route r2](runs/pictures/pce_top_routed.png)

The design is **not signed off**. Both levels are routed to GDS. The partition's whole sign-off run passes
timing in every mode and corner, IR drop, DRC and LVS, and fails three data slew pins; its size is listed.
The top is routed with the H-tree, LVS-clean, and its whole sign-off run (second pass, with repair at
global route) misses setup by 27.7 ps and hold by 6.2 ps, and fails data slew on long nets, IR drop and DRC. Every miss stands in `signoff/pending` with its figure.

## Targets and results

The table below compares each target with the latest measured figure, naming the run and the commit that
produced it. Runs are recorded in `runs/`. Figures that involve the SRAMs rest on their typical-only views,
so they are estimates, and the top's figures rest on the partition's views, which carry no derate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sample bits in and out per cycle | at least 2,048 | 2,048 | bench `test=workload`, `part_route_f4`, b149d9a |
| Window close to new coefficients | at most 240 cycles | 110 | bench `test=workload`, `part_route_f4`, b149d9a |
| Partition setup and hold, every mode and corner, routed | no negative slack | setup +28.0 ps (SS, `func_aged`), hold +7.1 ps (FF) | `part_route_f4`, b149d9a |
| Partition data and clock transition | 80 ps, 40 ps | 3 data pins over, 91.2 ps worst; clocks 24.2 ps | `part_route_f4`, b149d9a |
| Partition clock skew, port registers against their mean | sign-off bars | skew 49.7 ps, port skew 25.4 ps, both pass | `part_route_f4`, b149d9a |
| Partition static IR drop | 0.5% | 0.391% VDD, 0.353% VSS | `part_route_f4`, b149d9a |
| Partition DRC and LVS | clean | pass, pass | `part_route_f4`, b149d9a |
| Partition utilization | 52% | 51.7% placed, 56.0% routed | `make utilization-part` on `part_route_f4`, e6f5bec |
| Partition cells | at most 75,000 | 102,924 without buffers and ties | `part_route_f4`, b149d9a |
| Partition flat timing in sta, 4 modes, 3 corners | no negative slack | setup +28.0 ps, hold +7.1 ps | `make flat-timing-part` on `part_route_f4`, e6f5bec |
| SLVT share of cells | at most 32% | partition 21.4%, top 10.8%, routed | `make slvt-part` on `part_route_f4`, `make slvt-top` on `top_route` r2 |
| Clock trunks on M5/M6 and M6/M7 | at least 95% | partition 94.7% of 7,142 um, top 95.8% of 9,192 um | `make clock-layers-part` on `part_route_f4`, `make clock-layers-top` on `top_route` r2 |
| Top plain channels | at most 12 um | 7.56 um between partitions, 6.05 um west strip | `make utilization-top` on the placed top, e6f5bec |
| Top setup and hold, every mode and corner, routed | no negative slack | setup -27.7 ps (SS, 68 endpoints), hold -6.2 ps (FF, 11 endpoints) | `top_route` r2, 0669a62 |
| Top data and clock transition | 80 ps, 40 ps | 450 data pins over, 1.352 ns worst; 7 clock pins at 140.4 ps (TT) | `top_route` r2, 0669a62 |
| Top static IR drop | 1.5% | 5.24% VDD, 4.74% VSS | `top_route` r2, 0669a62 |
| Top DRC and LVS | clean | DRC fails M7.W.2 (2,326) and V8.S.1-2 (22,353) in the grid; LVS passes | `top_route` r2, 0669a62 |
| Top port registers about their mean clock arrival | 30 ps | -52.8 to +87.6 ps, skew 143.4 ps; partitions' register means 750.0 to 764.8 ps against 752.8 ps for the top's | `make clock-tree-top` on `top_route` r2, 0669a62 |
| Flat timing across the hierarchy, 4 modes, slow and fast | no negative slack | setup -42.9 ps (`func_aged` slow), hold -6.2 ps (`func_aged` fast) | `make flat-timing` on `top_route` r2, 0669a62 |
| Bench on RTL and netlists, both levels | pass | pass | signoff bench and gatesim, `part_route_f4`, b149d9a |
| Coverage, lines and branches | 90% | top 99.4% and 98.5%, partition 100% and 99.1% | signoff coverage, b1927e7 |
| Mutants caught (all, control) | 85% and 70% | top 30/30 and 15/20, partition 28/30 and 17/20 | signoff mutants, `part_route_f4`, b149d9a |

## Status

Closed:

- Specification, interface specification and design review, including the six cases of the second reading
  of the plan (review rows 14 to 19), each with its test.
- Bit-accurate model with its vectors, RTL of every unit, and the self-checking bench: every run passes, the
  throughput is 2,048 bits per cycle and the loop takes 110 cycles.
- RTL freeze at commit b090314, with the placed outline of both levels recorded in the specification,
  section 7.1, and coverage in CI from the freeze on.
- Partition from RTL to GDS with its clock tree, scan chains and timing views (slow, fast and typical, each
  corner in a session of its own), and a whole sign-off run that passes timing, IR drop, DRC, LVS,
  equivalence, crossings, gate simulation, coverage and mutants.
- Top from RTL to GDS with the H-tree to the four partitions, its registers balanced to the partitions'
  insertion delay and set again with the global route's clock wires, repair at global route in 50 minutes,
  and the grid landing on the partitions' M6 straps.
- The project's own checks: reset structure, four-state reset simulation, scan shift through every chain,
  SLVT share, clock-wire layer share, partition utilization and top channels, clock arrival and skew, and
  flat timing across the hierarchy, each seen to fail on a bad input.

Open:

- The top (`runs/top_route.rst`, `signoff/pending`), run r2: setup -27.7 ps on 68 endpoints from lane 3's
  sample outputs to the output retiming, hold -6.2 ps on 11 endpoints; 450 data pins over the slew limit on
  long nets that global routing read under the repair target; IR drop 5.24% against 1.5% (the grid needs
  more M8 and M9 straps over the partitions); DRC in the top grid's M7 pads and V8 arrays; clock slew on
  seven table registers; the floorplan read the partition LEF of the clock tree stage; port-register spread
  and skew from the own clock check. The register branch is set at global route from the lead that
  extraction added in r1 (37 ps), a measured figure, not one taken from extraction in the same run.
- Partition data slew: three pins up to 91.2 ps against 80 ps. A repair with a 60 um wire bound at global
  route did not finish in 50 minutes, and a scripted ECO on the routed database (`runs/part_route.rst`)
  ended in a detailed route that rerouted the whole block with 2.96 million violations, so it did not land.
- Partition utilization (56.0% routed against 52%) and clock trunk share (94.7% against 95%), from the own
  checks.
- Size. The partition has 102,924 cells without buffers and ties (bar 75,000).
- Mutants surviving within the bars: at the top 93 and 96 (the synchronizer of the APB copy of the core
  reset inverted) and 105 (the request condition of that flag stuck), which change only when the core
  becomes ready for requests while the bridge cannot raise one, and 94 and 107 (a late configuration
  readback, an extra estimate pulse after reset); in the partition 15, 17, 102, 104 and 109, which change
  only partition ports in ways that the top never drives or reads, so a partition-level bench is needed.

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
- The partition's timing views carry no derate, so setup arcs into the partition are up to about 15 ps
  optimistic at the top. Hold fixing uses BUFx2, because the platform's dont-use list bars the HB delay
  cells.
- The top's clock tree reaches sinks 760 um from the `clk` pin, so its registers and the partitions' sit
  about 755 ps behind the pin at SS in `top_route` r2, and the derates on that unshared clock path cost the boundary paths
  setup margin.
- CI takes about 17 minutes. A checkout without the locked limits beside it passes the lock check as not
  applicable.

## Building

The project needs these tools on the machine: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts and its asap7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3.

| Command | Result |
|---|---|
| `make ci` | The landing checks: this is the test command, run by `.ci/run` |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make place-part` | Partition from RTL through global placement, under `build/pce_part` |
| `make final-part` | Partition clock tree, routing, GDS, netlist and SPEF under `build/pce_part` |
| `make final-top` | Top clock tree, routing and GDS with the partitions merged, under `build/pce_top` |
| `make views-part` | Partition LEF and one Liberty per corner (slow, fast, typical), each in a session of its own |
| `make check-resets`, `make xcheck` | Reset structure check and four-state reset simulation |
| `make scan-shift-part`, `make slvt-part` | Scan shift through every chain, SLVT share |
| `make flat-timing`, `make clock-tree-part` | Flat timing across the hierarchy, clock arrival and skew |
| `make utilization-part`, `make utilization-top` | Partition utilization, top channel widths |
| `make views-part-ideal` | Partition views for the top's placement, ideal clock, from the clock tree stage |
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
