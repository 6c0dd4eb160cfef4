==============================
Champagne-PCE specification
==============================

1 Design
========

Champagne-PCE is the pilot-tone channel estimator of one line of a 400G digital-subcarrier coherent DSP.
The line carries 16 subcarriers at 4.25 GBd on two polarizations, and the transmitter adds one low-power
tone per polarization inside each subcarrier on an eighth-turn frequency grid. The estimator measures the
tones, averages them over the last 64 windows of 256 cycles, turns them into one 2x2 Jones matrix per
subcarrier, and subtracts the rebuilt tones from the samples before they reach the equalizer. Every
sixteen windows it also writes a 256-point table of interpolated matrices, which the equalizer reads as a
stream.

The design runs on one core clock of 1.0625 GHz (941.17 ps, the symbol rate over four) and passes 2,048
sample bits in and out in every cycle. It is built as one partition, ``pce_part``, hardened once and placed
four times (``u_part0`` to ``u_part3``), and a top, ``pce_top``, that closes the estimation loop, holds the
tables and the registers, and retimes the output bus. Partition p serves subcarriers 4p to 4p+3. Ports and
registers are given in the Champagne-PCE interface specification.

The memories are ASAP7 platform macros. All three have a typical Liberty view only, so every figure that
rests on their timing or power is an estimate.

The planned sizes below were corrected from the trial estimates (25,000 cells a partition and 14,000 at the
top) by the first synthesis. The partition came out at more than four times its trial estimate, and the
top's own logic at about three times. About 35% of the partition's area is flip-flops: the sample input
registers, the coefficient bank, the history and the accumulators. The top's own logic is set by
``INTERP_TAPS``, which is 2, the value that brings it nearest its estimate (19,589 cells at 2 taps, 26,607
at 4 and 33,408 at 6 in a trial mapping with the partitions as black boxes). The size ceilings of sign-off
are twice the planned sizes.

===========  =============  ======================  =================================
Level        Planned cells  Synthesized cells       Placed outline
===========  =============  ======================  =================================
pce_part     107,000        106,728                 169.6 x 208.4 um (35,354 um2)
pce_top      45,000         41,086                  L in a box of 399.4 x 868.6 um (346,900 um2)
===========  =============  ======================  =================================

The partition's cells and flip-flops are given below per unit, one ``stat`` per module of the hierarchical
synthesis of the frozen RTL (commit b090314, run part_route_f4). Counts include submodules, and the lanes'
units are counted once for the four.

=================================  ========  ===========  ===========
Unit                               Cells     Flip-flops   Area (um2)
=================================  ========  ===========  ===========
pce_part_input                     1,114     537          184.7
pce_demod (x4)                     33,556    1,728        3,821.7
pce_accum                          11,043    673          1,318.1
pce_history (with 4 SRAMs)         14,751    2,233        1,825.7
pce_demix                          14,575    601          1,655.1
pce_coef_bank                      19,691    3,352        2,466.0
pce_cancel (x4)                    9,884     1,028        1,165.4
pce_part_regs                      2,093     390          262.9
pce_part, own cells                15        1            1.2
Total                              106,728   10,543       15,453.2
=================================  ========  ===========  ===========

The top's own logic is given the same way, from its synthesis with the partitions as black boxes (run
top_route r2). Flip-flops include the synchronizer stages. The two clock gates are not counted as
flip-flops, in either table.

=================================  ========  ===========
Unit                               Cells     Flip-flops
=================================  ========  ===========
pce_apb_bridge                     437       83
pce_regs                           6,935     1,300
pce_gather                         1,006     337
pce_interp                         11,678    1,011
pce_coef_dist                      12,629    626
pce_table (with 2 SRAMs)           1,248     176
pce_stream                         2,974     543
pce_out_retime                     4,115     2,053
pce_sram_matrix                    3         0
pce_reset_sync (x3)                15        6
pce_top, own cells                 30        7
Total                              41,086    6,142
=================================  ========  ===========

The partition's outline holds 52% utilization around the placed cells and the four SRAMs at global
placement (section 7.1). The top's outline follows from the partition column, so it grew with the
partition to 399.4 by 868.6 um.

===========  =========  =======================  ===================================================
Level        Instances  Memories                 Use
===========  =========  =======================  ===================================================
pce_part     4          4 x fakeram_256x64       History of 64 window values per bin, one per subcarrier
pce_top      1          1 x fakeregfile_64x64    The 64 matrix estimates of the current window
pce_top      1          2 x fakeram_256x128      Double-buffered 256-point table
===========  =========  =======================  ===================================================

2 Partition units
=================

The partition contains the units below, in data-flow order.

===============  ==============================================================================
Unit             Function
===============  ==============================================================================
pce_part_input   Input register of the lane, beat count and sample phase
pce_demod (x4)   Rotates the samples of one subcarrier by both tones and sums the four samples of a beat
pce_accum        Window count and the 16 single-bin accumulators
pce_history      Four 256x64 SRAMs with the last 64 window values of each bin, and the 16 running sums
pce_demix        One complex multiplier that scales each running sum by the pilot reciprocal
pce_coef_bank    Shadow and active coefficient registers, 16 complex values each
pce_cancel (x4)  Rebuilds both tones on both receive polarizations of one subcarrier and subtracts them
pce_part_regs    Configuration registers on the partition's configuration bus
===============  ==============================================================================

3 Top units
===========

===============  ==============================================================================
Unit             Function
===============  ==============================================================================
pce_apb_bridge   APB slave in the ``pclk`` domain, four-phase handshake into the core domain
pce_regs         Core registers and the configuration bus to the partitions
pce_gather       Loop control: collects the window closes, reads the 64 estimates, writes the matrix SRAM
pce_interp       ``INTERP_TAPS``-tap interpolator across subcarriers, shared by the loop and the table
pce_coef_dist    Multiplies the loop outputs by the pilots, sends the coefficients, issues the commit
pce_table        Writes one slice of the table per window into the back buffer and swaps the buffers
pce_stream       Streams the front buffer on the matrix port
pce_out_retime   Output register of all 2,052 sample output bits, along the east edge
===============  ==============================================================================

The SRAMs, the clock gates and the synchronizers are reached through the wrappers ``pce_sram_history``,
``pce_sram_matrix``, ``pce_sram_table``, ``pce_clock_gate``, ``pce_sync_bit`` and ``pce_reset_sync``.

4 Arithmetic
============

All arithmetic is two's complement. ``a >>> n`` is an arithmetic right shift, which rounds toward minus
infinity. ``sat_n(v)`` limits v to the range of an n-bit signed number. Complex values are written as
(real, imaginary) pairs.

4.1 Sample phase
----------------

Beat j of a lane is the j-th beat accepted since the estimator was enabled, counting from 0. Sample i
(0 to 3) of beat j has the sample index n = 4j + i and the phase phi = n mod 8, so a beat starts at phase 0
or 4. The phase is fixed when the beat is accepted at the input register and travels with it, so the
demodulator and the canceller see the same phase whatever the gaps in valid.

The tones are at the frequency indices KX and KY of the TONE register, shared by all subcarriers. Tone t
(0 for X, 1 for Y) at index k advances k eighth-turns per sample, so its rotation for the sample at phase phi
is m = (k * phi) mod 8 eighth-turns.

4.2 Demodulation
----------------

The demodulator rotates sample x = (I, Q) back by m eighth-turns. With s1 = I + Q, s2 = Q - I,
h1 = (181 * s1) >>> 6 and h2 = (181 * s2) >>> 6, the result ``rot_dn(x, m)`` is

=====  =================
m      rot_dn(x, m)
=====  =================
0      (4I, 4Q)
1      (h1, h2)
2      (4Q, -4I)
3      (h2, -h1)
4      (-4I, -4Q)
5      (-h1, -h2)
6      (-4Q, 4I)
7      (-h2, h1)
=====  =================

The results fit 11 bits. The constant 181/256 stands for the square root of one half, so every rotation
carries the same gain of 4.

4.3 Accumulation
----------------

A bin is identified by its subcarrier s, tone t and receive polarization r, which gives 16 bins per
partition. For every accepted beat the demodulator adds the four rotated samples of polarization r, each
rotated by the m of tone t, into a 13-bit beat sum, and the accumulator adds the beat sums of the window.
The window value of bin (s, t, r) for window w is the sum over the 256 beats of window w,

    W[w] = sum over beats, sum over i of rot_dn(x_r(4j+i), (k_t * phi) mod 8)

a complex value of 21 bits per part.

4.4 History and running sum
---------------------------

The running sum of a bin after window w is S[w] = W[w] + W[w-1] + ... + W[w-63], where the windows
before window 0 count as zero. It is kept by adding W[w] and subtracting W[w-64], which is read back from
the history SRAM of the subcarrier. The SRAM word at address 4(w mod 64) + 2t + r holds W of that bin, with
each part sign-extended to 32 bits (bits 63:32 real, 31:0 imaginary). A fill count makes the subtracted
value zero for the first 64 windows after enabling, so no word is read before it has been written. S has
27 bits per part.

4.5 Number formats
------------------

Samples are integers in sample units, so one LSB of an 8-bit sample is one unit. The formats of the values that
cross a unit boundary or reach software are given below. A tone of complex amplitude a (in sample units) that
the channel brings to receive polarization r gives the running sum S = 2^18 a, since it sums 64 windows of
1,024 samples at the rotation gain of 4.

===================  ==========  ===============  ===================================================
Value                Bits/part   Fraction bits    Meaning
===================  ==========  ===============  ===================================================
Sample               8           0                Sample units
Running sum S        27          18               Averaged tone in sample units
PILOT P              16          8                Pilot in sample units (-128 to +127.996)
RECIP mantissa M     16          14               Reciprocal of the pilot, before the exponent
RECIP_EXP e          4           ..               Reciprocal R = M x 2^(8 - e)
Estimate E           32          18               Matrix entry H
Matrix entry H       16          8                Jones matrix entry, no unit
Coefficient C        16          8                Received tone in sample units
Table entry          16          8                Jones matrix entry, no unit
===================  ==========  ===============  ===================================================

The exponent lets the reciprocal of every pilot that PILOT can hold keep 14 bits of precision. With e from 0 to
15, the magnitude of R runs from about 2^-7 to 2^9, which covers pilots from 1/256 to 128 sample units. Software chooses for
each entry the largest e that keeps both parts of M in range. A pilot of 8 sample units, for example, is
PILOT = 0x08000000, with RECIP = 0x40000000 and RECIP_EXP = 11.

4.6 Demixing
------------

The estimate of bin (s, t, r) is the running sum scaled by the reciprocal of the pilot of tone t of subcarrier
s, from the RECIP and RECIP_EXP registers,

    E_re = sat_32((S_re * M_re - S_im * M_im) >>> (6 + e))
    E_im = sat_32((S_re * M_im + S_im * M_re) >>> (6 + e))

where the products and their sum are exact (44 bits). E is sent on ``est_data``. When R is the exact reciprocal
of the pilot P, E = 2^18 a / P, which is the matrix entry a / P with 18 fraction bits.

4.7 Matrix entries and the interpolator
---------------------------------------

The top keeps each estimate as a 16-bit matrix entry with 8 fraction bits,

    H_rt(s) = (sat_16(E_re >>> 10), sat_16(E_im >>> 10))

in the 64x64 SRAM at address 4s + 2t + r. Row r is the receive polarization and column t the transmitted
polarization, since tone t is sent on polarization t alone.

A tone index K from 0 to 7 stands for the signed frequency k' = K for K up to 3 and k' = K - 8 for K from 4 to 7,
in eighths of the subcarrier spacing from the subcarrier's centre, because a tone that advances 7 eighth-turns
per sample is the same as one that goes back by one. Column t of the matrix is therefore measured at the
frequency s + k'_t / 8, in subcarrier spacings from the centre of subcarrier 0, and each column has its own grid.

The interpolator gives column c at a point u on that column's grid, in units of 1/16 subcarrier (u = 16s is the
measurement of subcarrier s). With T = ``INTERP_TAPS``,

    b  = u >> 4
    s0 = min(max(b - floor((T - 1) / 2), 0), 16 - T)
    p  = u - 16 * s0
    y  = sat_16((w_0(p) * H_rc(s0) + ... + w_(T-1)(p) * H_rc(s0 + T - 1)) >>> 14)

applied to the real and imaginary parts alike. The weights are the Lagrange weights of the T nodes
0, 16, ..., 16(T-1) at p, in 16 bits with 14 fraction bits,

    w_i(p) = floor(2^14 * L_i(p / 16) + 1/2),  L_i(x) = product over j /= i of (x - j) / (i - j)

so a point on a node returns that node's entry unchanged, and the weights of every point sum to one, within
one part in 2^14 at five and six taps. The clamp of s0 keeps every tap on a measured subcarrier, so the
weights are one-sided near the band edges. The weights are a constant table in the RTL, written by the
model's generator. The interpolator reads each entry once per pass into a window register, so it produces
one output per cycle at any tap count.

4.8 Coefficients
----------------

For the loop the interpolator returns, for each subcarrier s, tone t and receive polarization r, column t at the
tone's own frequency, u = 16s. The top multiplies it by the pilot P of tone t of subcarrier s from the PILOT
register,

    C_re = sat_16((y_re * P_re - y_im * P_im) >>> 8)
    C_im = sat_16((y_re * P_im + y_im * P_re) >>> 8)

which is the received tone in sample units with 8 fraction bits, and sends it to coefficient entry {s mod 4, t, r}
of partition s / 4. The loop therefore returns 64 coefficients per window.

4.9 Table
---------

Table point q (0 to 15) of subcarrier s lies at the frequency s + (q - 8) / 16, so the 16 points of a subcarrier
are centred on it. Its entry (r, c) is column c interpolated to that point, at

    u = min(max(16s + q - 8 - 2 * k'_c, 0), 240)

on column c's grid. All four entries of a point are therefore taken at the point's own frequency, whatever the
tone indices. Beyond the outermost measurement of a column the clamp holds that measurement, a one-sided weight
of one, so the entry keeps its full size. The entries keep the matrix H and carry no pilot. Slice s of the table
holds the 16 points of subcarrier s, and the table word of point q of subcarrier s is at address 16s + q.

4.10 Cancellation
-----------------

The canceller rebuilds each tone forward by m eighth-turns. For the coefficient C = (cr, ci), with
g1 = (181 * (cr - ci)) >>> 8 and g2 = (181 * (cr + ci)) >>> 8, the rotation ``rot_up(C, m)`` is

=====  =================
m      rot_up(C, m)
=====  =================
0      (cr, ci)
1      (g1, g2)
2      (-ci, cr)
3      (-g2, g1)
4      (-cr, -ci)
5      (-g1, -g2)
6      (ci, -cr)
7      (g2, -g1)
=====  =================

For sample x = (I, Q) of polarization r at phase phi, with the active coefficients C_t of tone t and
receive polarization r of the same subcarrier,

    v    = rot_up(C_0, (KX * phi) mod 8) + rot_up(C_1, (KY * phi) mod 8)
    out  = (sat_8(((I << 8) - v_re + 128) >>> 8), sat_8(((Q << 8) - v_im + 128) >>> 8))

With zero coefficients every sample passes unchanged.

5 Estimation loop
=================

The loop runs from the close of a window in all four partitions to new cancellation coefficients in every
partition. It must finish within 240 cycles, so that the coefficients land before the next window closes
and follow fast polarization transients on aerial fiber. The budget below assumes continuous valid and
``INTERP_TAPS`` = 4.

===========================================================================  ==================
Step                                                                         Cycles after close
===========================================================================  ==================
Last accumulate, running-sum update, ``win_done`` registered at the top      0 to 12
``est_req`` to partitions 0 to 3 in turn, 16 estimates each, 64 SRAM writes  12 to 90
Interpolator follows the writes, one output a cycle, 64 loop outputs         30 to 100
Pilot multiply, coefficients to the partitions, ``coef_commit`` to all four  100 to 110
Table slice for this window, 64 outputs                                      110 to 200
===========================================================================  ==================

The bench measures 110 cycles from the last beat of a window at the input to the first beat that leaves
with the new coefficients, at ``INTERP_TAPS`` = 2. The latency grows with ``INTERP_TAPS`` (126 cycles at 6)
and stays within the 240 cycles at every tap count from 2 to 6. The interpolator is busy for 128 of every
256 cycles, and the loop with its table slice for 178 to 210 cycles. The cancellers pass the samples unchanged
until the first commit, which follows window set 63, the first with a full history. The measured loop
latency is in the README's table of results.

6 Clocks, modes and corners
===========================

Two clocks are defined. ``core_clk`` is on port ``clk`` and ``apb_clk`` on port ``pclk``. They are
asynchronous, and the only crossings are in ``pce_apb_bridge`` and the reset synchronizers.

===========  =========  ========  =====================  ==========================
Mode         core_clk   apb_clk   Late cell derate       Purpose
===========  =========  ========  =====================  ==========================
func_aged    941.17 ps  10 ns     1.05 x 1.06 = 1.113    Setup and hold, end of life
func_fresh   941.17 ps  10 ns     1.05                   Hold, fresh silicon
shift_aged   10 ns      10 ns     1.113                  Scan shift, end of life
shift_fresh  10 ns      10 ns     1.05                   Scan shift, fresh silicon
===========  =========  ========  =====================  ==========================

Every mode has early derates of 0.95 on cells and nets, a late net derate of 1.05, a setup uncertainty of
28 ps and a hold uncertainty of 8 ps. The 5% derates are the on-chip variation of sign-off. The 6% late
factor is the end-of-life aging of a 20-year grade in outdoor cabinets, applied in the SDC by a mode
variable so that one SDC serves both ages. The SRAMs have a typical view only. They take 0.90 early and 1.10
times the aging factor late (1.166 aged), set on their library cells, because OpenSTA replaces the design
derate by a cell's own rather than multiplying them. Every mode is timed at SS (0.63 V, 100 C), TT and FF.
The transition limits are 80 ps on data and 40 ps on clock paths at both levels.

The functional modes hold ``scan_en`` and ``test_mode`` at 0. The shift modes hold ``test_mode`` at 1, which
opens every clock gate, and time ``scan_en`` as a data input at the 10 ns shift period with the scan ports'
budget, so that its fall before a capture edge and its rise after it are checked at every scan flip-flop.

The long-life set-up is applied at build time from the installed platform and only tightens it: the aging
derate in the SDC, the transition limits in the SDC and the repair settings, and the clock routing layers in
the clock tree scripts.

Vt. LVT is the first threshold (flip-flops and clock buffers), and SLVT is used where timing needs it, at
most 32% of the cells.

Resets. ``rst_n`` resets the core domain and ``presetn`` the APB domain, each alone. Each reset enters each
domain that uses it through ``pce_reset_sync`` (asynchronous assertion, release on the second rising edge),
whose output feeds exactly one plain flip-flop, which feeds a second. Only the second is used as a reset or
as status, so no other flip-flop samples an asynchronous edge through its data input, where a reset close to
a clock edge could reach some flip-flops of a state machine one cycle before others. ``rst_n`` has such a chain
in the core domain and another in the ``pclk`` domain, so the APB side sees a core reset of any length, and
``presetn`` has one in the ``pclk`` domain. The partitions' ``rst_n`` is registered once more in the top. The
two plain stages delay the valid outputs' fall to the third clock edge after ``rst_n`` falls, and the outcomes
in clock cycles are given in the interface specification, sections 2.2 and 3.2. Only the synchronizer flops
have an asynchronous reset, since no ASAP7 scan flop has one.

7 Floorplan
===========

The outline is an L whose bounding box is about twice as tall as it is wide. The northeast corner, half the
width and a third of the height, is cut out for the line's clock-recovery block. Samples enter on the west
edge. Samples and the matrix stream leave on the east edge below the notch, and APB is on the north edge.
The die is given to the floorplan as a polygon.

The four partitions are stacked in the west half, ``u_part0`` at the south to ``u_part3`` at the north, all
in R0 orientation, so their clock latency and pin positions are the same. ``u_part3`` and the upper third of
``u_part2`` lie beside the notch. The top region is the east half below the notch and a 24 um corridor
between ``u_part2`` and ``u_part3`` and the notch. The corridor holds the repeaters of lane 3, of
``u_part3``'s loop and configuration buses, and of the APB and test wires from the north edge, because M7
over a partition runs north and south only and cannot turn east before the partition ends. The plain
channels are a 6 um strip on the west edge for the input port buffers and 7.56 um between partitions, which
puts the partitions on a 216 um pitch (a multiple of 43.2 um) that keeps their M6 supply straps in one phase for
the top's via stacks.

Inside a partition the four SRAMs stand in a row along the north edge as two mirrored pairs, flush with the
core edge, with their pin edges facing a shared channel. The four subcarrier lanes run west to east below
them. The history and demixer logic sits under the SRAMs, and the coefficient bank and cancellers in the east
third. Sample inputs are along the whole west edge of a partition. All east-edge pins lie in the south two
thirds of the east edge, so that all of those of ``u_part2`` face the top region and those of ``u_part3``
face the corridor.

In the top region the loop logic and the 64x64 SRAM sit at mid-height of the partition column, the output
registers along the east edge, and the two 256x128 SRAMs at the north end of the east edge. A 10.8 um strip
is left between the east table SRAM and the core's east edge, so that the cells of the matrix port have rows
next to their pins, and the four ``smp_out_valid`` pins sit together at the north end of the output band,
next to the core reset register that clears them.

7.1 Placed outline
------------------

The outline below is the one the first routed runs were placed in, and it is recorded at RTL freeze so that
it can join the limits. Coordinates are in um, with the origin at the southwest corner of the die. The core
is the die moved in by 1.08 um (four rows) on every side.

==========  =======================================================  =====================================
Level       Die                                                      Blocks
==========  =======================================================  =====================================
pce_part    169.614 x 208.44 rectangle, core 1.08 1.08 168.534        four fakeram_256x64 in a row along the
            207.36                                                    north edge, two mirrored pairs
pce_top     L polygon (0, 0) (399.384, 0) (399.384, 578.88)           u_part0 to u_part3 at x 6.048, y 6.144
            (199.692, 578.88) (199.692, 868.59) (0, 868.59),          + 216 p, R0; fakeregfile_64x64 at
            notch 199.692 x 289.71                                    (207.738, 420.288); fakeram_256x128
                                                                      at (342.036, 492.672) MY and
                                                                      (370.764, 492.672) R0
==========  =======================================================  =====================================

The die areas join the limits as goals of at most 35,400 um2 for the partition and 347,000 um2 for the
top's bounding box.

The partition's 52% utilization sizes its outline. It is the placed standard-cell, tap and SRAM area over
the core area at global placement, before the clock tree, hold and repair cells are added (51.7% in
part_route_f4). The clock tree, the hold buffers at the SRAM and sample inputs and the repair at global route
add about four points to the routed figure (56.0% in part_route_f4), which the project's utilization check
prints beside the placed one.

The top is larger than the 262 x 524 um of the first estimate because the partition came out at
169.6 x 208.4 um after synthesis, and the partition pitch of 216 um keeps the supply straps in one phase.

8 Clock and power
=================

A top-level H-tree runs from the root buffer near the ``clk`` pin to the midpoint of the partition column,
in the corridor and the west edge of the top region, then north and south to the midpoints of the partition
pairs, then to each partition's ``clk`` pin, so that the four branches are of equal length. The sample
output registers of lane p hang on partition p's own leg. Two taps on each output net of the legs' pair
buffers feed a run of BUFx16f buffers at most 70 um apart, east to the output column and along it to the
middle of the lane's band, where four band buffers drive at most five leaf buffers each, of 32 registers
a leaf. Every leg carries the same taps, so the four stay equal. The 138 matrix-stream port registers hang
on a run of the same kind from lane 3's tap, and the two core reset synchronizer registers on one from lane
2's tap. The top registers that exchange data with one partition only and lie beside it (its read-back,
estimate capture and valid registers, 61 to 83 a partition) hang on a run from that partition's tap with
leaves of at most 16 registers, because on the builder's tree those beside ``u_part0`` arrived about
170 ps after the partitions' register mean. A boundary path from partition p into its output or boundary
registers therefore shares the clock down to the pair buffer. The top's other registers, the shared
configuration and coefficient buses among them, hang on the tree builder's tree, a separate branch. The delay
buffers of every branch and run are chosen for the smaller of the worse gaps at SS and FF to their
partitions' register means, because the runs carry more wire delay than the builder's tree and the two
drift apart with the corner. At FF the stream run reaches its registers about 116 ps after the builder's tree reaches the stream's other
registers, so those paths need hold delay. It goes on the pins of each path with setup slack to spare, since
the last gates before a port register also carry ``mtx_ready``'s setup path. A register that lies across an SRAM from its leaf buffer gets a leaf buffer of
its own on its side, since leaf nets carry no trunk rule and would be routed round the SRAM on M2 and M3.
A scan link between two of these branches gets a lockup latch beside its launching register, because the
branches share only the root buffer and such a link fails hold at FF by up to 60 ps without it. The
branch delays are set at the clock tree stage and again with the global route's clock wires. Trunks above the leaf buffers are routed on M5 and M6 in partitions and on M6 and M7 at the
top, with double width and double spacing, and at least 95% of that wire must be on those layers. The 40 ps
transition limit sets the buffer spacing of the trunks that cross the SRAMs.

Port registers. The port budgets of the interface count from the mean clock arrival at the registers on the
port paths, because the abutting channelizer and equalizer run on the same balanced clock. The insertion
delay therefore costs neither the inputs' hold nor the outputs' 533 ps (941.17 - 28 - 380). What costs is the
spread of the port registers around their mean, which the clock tree holds within 30 ps at every corner. The
budgets derived from it are given below, from the slow Liberty aged and the fast Liberty with the 0.95 early
derate.

==========================================  ===========================================================
Item                                        Budget
==========================================  ===========================================================
Input hold, register clocked 30 ps late     Data at D no earlier than 44.7 ps after the mean at FF
                                            (30 ps, SDFHx1 hold 6.7 ps, uncertainty 8 ps). The port
                                            buffers give 24.0 ps, so about 21 ps is added per input.
Hold cells                                  Up to 4 BUFx2 per sample input (the flow does not use the HB
                                            delay cells), 8,208 cells and 598 um2 over the 2,052 inputs,
                                            2,052 cells and 150 um2 in each partition, inside the
                                            partition's 52% utilization.
Output setup                                Clock-to-output 64 to 79 ps and a 130 um route with two
                                            BUFx4 repeaters take 235 to 254 ps of the 533 ps at SS aged.
==========================================  ===========================================================

Partitions route signals on M2 to M6 and the top on M2 to M7. Partitions have the platform's M1 and M2
rails and straps on M5 and M6, and expose the M6 straps as supply pins. The SRAMs' M4 supply pins are joined
by the M5 straps. The top has M8 and M9 straps of 2.0 um, the widest the rules allow, over the whole die,
the partitions included. The M9 straps alternate VDD and VSS at 3.0 um (6.0 um per net), and the M8 straps
at 5.4 um (10.8 um per net), one between each pair of partition supply pins. The top lands on the
partitions' M6 straps by via stacks where its M9 straps cross them: five M7 pads of 0.288 um on every
sixth track, each with four V6 bars and 16 V7 cuts, under an M8 pad with up to 51 V8 cuts at 0.114 um. The
top region has its own rails and M5 and M6 straps, with M5 straps at a 1.08 um pitch over the memories'
supply bars. The top is fed from the package bump array, a 16 um pad per rail on each 50 um pitch, given to
sign-off as points along the M9 straps under each pad. The derivation of the straps from the current is in
the run record "Top power grid from its current".

The static IR-drop limit of 2% per rail is shared out as 0.5% inside a partition and 1.5% at the top, since
the drops add. The SRAM power is taken as 3 mW per 256x64, 5 mW per 256x128 and 2 mW for the 64x64.

9 Test
======

Every flip-flop but the reset synchronizers is on a scan chain. Each partition has 8 chains in the core
domain. The top has 7 core chains and one APB chain, with lockup latches wherever a chain changes clock.
Chains are stitched by placement after global placement. The scan ports stand in the RTL with their outputs
tied low, and the flow connects them. Clock gates pass the clock when ``scan_en`` or ``test_mode`` is high.

10 RTL freeze
=============

The RTL is frozen at commit b090314, the last commit that changed ``rtl/`` or ``macros/``, in the outline of
section 7.1. The first routed runs of both levels are built from it. A later RTL change needs a reason from
a report, a review finding or a failing test, and names it in its commit. Coverage runs in CI from the
freeze on, at 90% of lines and branches at both levels.
