==============================
Champagne-PCE design review
==============================

1 Scope
=======

The plan was reviewed against the requirements before any design work, by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the partition boundary and the corners,
the clock and power plans, and the design's own hazards. Each finding below has a failing case. The plan was
changed for each, and the last column names the test or run that must show the fix. Rows 12 and 13 come from
writing the bit-level specification. Rows 14 to 19 come from a second reading of the plan against the
requirements, after the first placement; row 18 held only in part. Rows 20 to 23 come from a reading of the
changed clock and power plan (specification, section 8) against the requirements, worked on the top's
clock tree stage of run top_clock c1.

2 Findings
==========

The findings are listed in the table below. Severity is high where the estimator gives wrong results or the
layout cannot close, and medium where one case fails or a margin is lost.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The demixer gives H, but the canceller must subtract the received tone, H times the pilot. With a pilot
       of 0.125 the canceller would subtract about 8 times the tone, leaving 17 dB more tone than came in.
     - high
     - The top multiplies each loop output of column t by the pilot of tone t before it is returned. The table
       keeps H.
     - Bench run ``test=pilots_far``: residual tone at the output against the model's vectors, and the
       table against H.
   * - 2
     - Clock-gate enables come from controller state, which is idle in reset, so a synchronous reset never
       reaches the gated registers. The running sums then start from a random value that the moving average
       never removes.
     - high
     - Every gate enable is forced on while its unit's reset is asserted. Running sums, fill, window and slice
       counts stay on the ungated clock.
     - Gate simulation from random and all-ones starts. Bench run ``test=core_reset``: core reset in
       mid-traffic, then the first estimates after it.
   * - 3
     - One sample-phase counter read at two pipeline stages is off by 4 samples after a valid gap. For odd
       tone indices that is 180 degrees, so the canceller would double the tone next to every gap.
     - high
     - The phase is taken once at the input register and travels with its beat.
     - Bench run ``test=gaps``: random valid gaps with odd tone indices.
   * - 4
     - During the first 64 windows the running sum holds fewer than 64 windows but is scaled as 64. The first
       commit would cancel a fraction of the tone and the first tables would be low by up to 36 dB. A tone
       index written in mid-window mixes two frequencies into the history.
     - high
     - No commit and no table slice until the history is full. Tone indices, pilots and reciprocals can be
       written only while the estimator is disabled, and enabling restarts every partition in one cycle.
     - Bench run ``test=pilots_far``: first commit after window set 63, first table after enabling, and a
       write while enabled that returns ``apb_pslverr`` and changes nothing.
   * - 5
     - A ``presetn`` after the core has captured a request cannot abort the write, and a core reset shorter
       than a pclk period can be missed by the APB side.
     - medium
     - Four-phase handshake. A request that has reached the core completes there, and ``presetn`` discards only
       its response. A pclk-domain synchronizer of ``rst_n`` catches any core reset. The outcomes are stated
       in pclk cycles in the interface specification.
     - Bench run ``test=apb``: each reset alone in each handshake phase, and an access in the first
       cycle after each reset ends.
   * - 6
     - A core reset in mid-table drops ``mtx_valid`` without ``mtx_last``, and the equalizer cannot find the
       start of the next table.
     - medium
     - ``mtx_first`` marks word 0 of every table. Valid outputs are low from the first clock edge after the
       reset asserts.
     - Bench run ``test=core_reset``: core reset at word 100 of a table. The four-state simulation of the
       control outputs after reset.
   * - 7
     - Lane 3 and the loop buses of ``u_part3`` cannot reach the top region. M7 over ``u_part2`` runs north and
       south only and turns east only in the 4 um channel at the partition's south edge (256 tracks for about
       850 wires), and a 116 um unbuffered M7 run reaches about 91 ps of slew.
     - high
     - A 24 um top corridor beside ``u_part2`` and ``u_part3`` holds the repeaters. All partition east-edge
       pins lie in the south two thirds of the edge, so those of ``u_part2`` face the top region.
     - Global route of the top with no overflow in the corridor, and the slew of the lane 3 nets at SS.
   * - 8
     - The top's 1.5% share of the IR-drop limit fails with one feed point per bump, which reads 2.7% at
       1.6 W/mm2.
     - high
     - Feed points along the M9 strap under each 16 um bump pad, as on the package. Wider M8 and M9 straps over
       the SRAM rows if needed. The split of 0.5% in the partition and 1.5% at the top stands.
     - signoff ``ir`` at both levels, and the top's drop map around the SRAM rows.
   * - 9
     - A partition of 104 x 112 um was already at 52% utilization before halos, taps, hold buffers at the SRAM
       inputs and the growth from placement to routing.
     - medium
     - Partitions are planned at 12,600 um2 (about 101 x 125 um) and resized from the placed area after the
       first synthesis.
     - Utilization of each placed and routed partition by the project's floorplan check.
   * - 10
     - The top could not drop power onto the partitions' M5 straps without putting cuts and M6 pads into the
       partition's signal layers.
     - medium
     - Partition supply pins are on the M6 straps. The top lands from its M9 straps where they cross them, with
       a V6 cut pitch of 0.34 by 0.08 um.
     - signoff ``grid``, ``routing`` and ``drc`` at the top.
   * - 11
     - A library-cell derate replaces the design derate in OpenSTA, so a 10% typical-view derate on the SRAMs
       drops the 6% aging factor in the aged modes (14 ps optimistic on ``mtx_data``).
     - medium
     - The SRAM late derate is 1.10 times the aging factor (1.166 aged), early 0.90.
     - signoff ``sdc`` and ``slack`` in ``func_aged``, with the SDC's derate listing in the run record.
   * - 12
     - The plan returned 128 coefficients (16 subcarriers, 2 tones, 4 matrix entries), but a canceller needs
       only the two entries of column t at tone t's own frequency. Half of the loop's outputs, 64 shadow and
       64 active registers per partition would serve nothing.
     - medium
     - The loop returns 64 coefficients (16 subcarriers, 2 tones, 2 receive polarizations), and
       ``coef_index`` has 4 bits. The interpolator is busy for 128 of every 256 cycles.
     - Bench runs ``test=workload`` and ``test=pilots_far``: the cancelled output against the model.
   * - 13
     - The plan gave each tap a complex multiplier but no source for complex weights. Programmable weights for
       every position would need up to 81 x 6 x 32 register bits in the top, with no stated use.
     - medium
     - The weights are the real Lagrange weights of the tap positions, in a constant table written by the
       model's generator. Each tap multiplies the complex entry by a real weight, and a point on a measured
       subcarrier returns its measurement unchanged.
     - Bench run ``test=workload``: the first table against the model.
   * - 14
     - Pilots and reciprocals both had 16 bits with 14 fraction bits, so every part lay within plus or minus 2.
       A low-power pilot of 8 sample units could not be written, nor the reciprocal of a pilot below 0.5, and
       no binary point was given for the running sums, estimates or table entries. Software that normalized
       the pilots to 1.0 would get a table of H divided by the pilot.
     - high
     - Binary points are given for every value (Champagne-PCE specification, section 4.5). PILOT has 8
       fraction bits in sample units, and the reciprocal has a 4-bit exponent in a new register, RECIP_EXP,
       so every pilot from 1/256 to 128 sample units keeps 14 bits of precision and the table holds H.
     - Bench run ``test=pilots_far`` with pilots of about 8 and 0.125 sample units; the model check of the table
       against the channel's H.
   * - 15
     - The interpolator used one grid for both columns and read a tone index of 7 as +7/8 of a subcarrier
       rather than -1/8. With kX = 1 and kY = 7 the columns of a table point came from frequencies a quarter of
       a subcarrier apart, and the table points of subcarrier s reached into subcarrier s + 1.
     - high
     - Tone indices 4 to 7 stand for -4/8 to -1/8. Each column is interpolated on its own grid to the
       point's frequency, and the points of subcarrier s are centred on it. All taps stay on measured
       subcarriers, and beyond the outermost one the entry holds its value, so every weight set sums to one.
     - Bench run ``test=pilots_far`` with kX = 1 and kY = 7; the model check of the table against the channel
       at each point's stated frequency, band edges included.
   * - 16
     - Disabling the estimator in mid-table could leave the old coefficients active and the top's slice count
       pointing into a half-written table, so that the next table mixed two configurations.
     - medium
     - Clearing ENABLE clears the active coefficients, so the cancellers pass the samples unchanged. Setting it
       restarts the partitions and clears the top's pending window closes, window-set count, slice count and
       back table. The RTL did this already, and a directed test now shows it.
     - Bench run ``test=disable``: disable after slice 6, change the configuration, enable, and compare the
       outputs and the first table with those of the new configuration alone.
   * - 17
     - The output of a reset synchronizer, which asserts asynchronously, fed the bridge's state and response
       flops and the reset of the valid outputs as data. A reset close to a clock edge could end an access in
       one flop and not in the other, or send a metastable ``mtx_valid`` to the equalizer.
     - high
     - Each synchronizer output passes two plain flip-flops, and only the second is used as a reset or as
       status in its domain. The valid outputs fall two cycles later, as the interface specification states.
     - The reset structure check on the RTL, and the bench's reset timing checks in ``test=core_reset`` and
       ``test=apb``.
   * - 18
     - Inputs may change 0 ps after the clock edge, so every sample input appeared to need a delay equal to the
       whole clock insertion delay, about 20,000 hold cells in all, and the insertion delay appeared to come out
       of the outputs' 533 ps.
     - medium
     - The port budgets count from the mean clock arrival at the port registers, because the abutting
       channelizer and equalizer run on the same balanced clock, so the insertion delay costs neither. What
       remains is the spread of the port registers around their mean. The clock tree keeps it within 30 ps, and
       hold cells for that spread are budgeted in the partition's area (Champagne-PCE specification, section 8).
     - signoff ``clocks`` (port registers against their mean) and ``slack`` (hold at the sample inputs in
       ``func_fresh`` at the fast corner) on the routed design.
   * - 19
     - A short core reset could fall between the bridge raising its request and seeing the reset. The core,
       out of reset again, would take the still-high request as a new one and execute a write that the bridge
       then reports as failed.
     - medium
     - After a core reset the core serves no request until it has seen the APB copy of the reset low, after
       its own reset ended, then high, and the request low. The bridge raises a request only once that copy
       has been high on three pclk edges in a row, because a second reset that falls while an earlier release
       is still in the copy's flip-flops leaves it high for up to two edges. The first rule alone was in the
       RTL, and the directed test showed that it missed a reset that ends before the bridge raises its
       request, which the bridge sees only tens of ns later.
     - Bench run ``test=apb``: core resets of 0.4 to 1.2 ns and held resets in each phase of a pending write
       of CTRL.ENABLE, each followed by a check that no register changed. Bench run ``test=reset_window``:
       1,260 writes around a second core reset of 0.156, 1.5 or 12 ns swept in 0.5 ns steps across the
       release of the first, each judged by the rule of the interface specification, section 3.2.
   * - 20
     - The core reset synchronizer registers, port registers of ``rst_n``, sit 63.8 and 66.6 ps after the
       port-register mean at SS, as the deepest leaves of the tree builder's tree, against 30 ps.
     - high
     - Both flops get a run of their own from an H-tree leg, balanced like a lane run.
     - signoff ``clocks`` at slow and fast on the routed top; the clock tree stage of the next top run.
   * - 21
     - The 138 matrix-stream port registers read up to 34.6 ps before the port-register mean at FF. The
       builder's tree is mostly cell delay and the lane runs much wire delay, so two trees balanced at SS
       drift 36 to 53 ps apart at FF.
     - high
     - The stream port registers join a lane-type run, and every branch's delay buffers are chosen for the
       worse of the SS and FF gaps.
     - signoff ``clocks`` at fast on the routed top; the branch balance at SS and FF.
   * - 22
     - Scan links between the builder's tree and a lane, or between two lanes, fail hold at FF by up to
       59.8 ps, because only the root buffer is shared.
     - medium
     - Each lane is stitched as its own chain segment, or a lockup latch sits at each link that enters or
       leaves a lane; hold repair otherwise needs about 7 BUFx2 a link.
     - signoff ``slack`` hold in every mode at FF; the scan shift simulation.
   * - 23
     - Each lane's band net, one buffer driving 16 or 17 leaf BUFx16f over 114 um, reaches 66 to 69 ps of
       clock slew at SS against 40 ps, and one split-leaf input net 42.6 ps.
     - high
     - A second buffer level in each band, with at most 5 leaves a buffer within 30 um, the same in every
       lane, tapped one H-tree buffer higher to keep the delay.
     - signoff ``electrical`` clock slew on the routed top; the clock pins' transition at the clock tree
       stage.
