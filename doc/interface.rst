=====================================
Champagne-PCE interface specification
=====================================

1 Overview
==========

Champagne-PCE takes the 2,048-bit sample bus of one line from the channelizer, estimates the 2x2 Jones
matrix of each of its 16 subcarriers from the pilot tones, subtracts the tones, and passes the samples on
to the equalizer. It also writes a 256-point matrix table that the equalizer reads as a stream. This
document gives every port and register of ``pce_top`` and of the partition ``pce_part``, with the outcome
wherever two requests can meet. The arithmetic is given in the specification (Champagne-PCE
specification, section 4).

All times in core clock cycles refer to ``clk`` (941.17 ps). All times in APB cycles refer to ``pclk``
(10 ns). A transfer on a valid/ready port happens at a rising edge where both are high.

2 Top-level ports
=================

2.1 Port list
-------------

The top-level ports are listed below. Every output is driven by a flip-flop.

=================  ===== =====  =======  ==========================================================
Port               Dir   Width  Clock    Function
=================  ===== =====  =======  ==========================================================
``clk``            in    1      ..       Core clock, 1.0625 GHz
``rst_n``          in    1      async    Core reset, low, asynchronous assertion
``smp_in_valid``   in    4      clk      Lane valid, one bit per lane
``smp_in_data``    in    2048   clk      Samples, lane p on bits 512p+511 to 512p
``smp_out_valid``  out   4      clk      Lane valid of the output samples
``smp_out_data``   out   2048   clk      Samples with the tones removed, same layout
``mtx_valid``      out   1      clk      Matrix stream word valid
``mtx_ready``      in    1      clk      Matrix stream ready from the equalizer
``mtx_data``       out   128    clk      One frequency point, four matrix entries
``mtx_first``      out   1      clk      First word of a table (word 0)
``mtx_last``       out   1      clk      Last word of a table (word 255)
``pclk``           in    1      ..       APB clock, 100 MHz, asynchronous to ``clk``
``presetn``        in    1      async    APB reset, low
``apb_psel``       in    1      pclk     APB select
``apb_penable``    in    1      pclk     APB enable
``apb_pwrite``     in    1      pclk     APB write
``apb_paddr``      in    12     pclk     APB byte address
``apb_pwdata``     in    32     pclk     APB write data
``apb_prdata``     out   32     pclk     APB read data
``apb_pready``     out   1      pclk     APB ready
``apb_pslverr``    out   1      pclk     APB error
``scan_en``        in    1      both     Scan shift enable
``test_mode``      in    1      both     Test mode, forces clock gates open
``scan_in``        in    40     both     Scan chain inputs
``scan_out``       out   40     both     Scan chain outputs
=================  ===== =====  =======  ==========================================================

In functional operation ``scan_en`` and ``test_mode`` are low. In a scan session ``test_mode`` is held
high, and ``scan_en`` and ``scan_in`` may change only within 5 ns after a rising edge of ``clk`` (of ``pclk``
for ``scan_in[39]``), in the 10 ns shift period. Scan chains 0 to 31 run through the
partitions (chain 8p+c is chain c of ``u_part<p>``), chains 32 to 38 through the top's core logic, and chain
39 through the APB logic. In the RTL the scan outputs are tied low and the chains are connected by the
implementation flow.

2.2 Sample bus
--------------

Lane p carries subcarriers 4p to 4p+3. Within a lane the order is subcarrier, then polarization (X, Y), then
sample in time order (0 to 3), then I over Q, each 8 bits in two's complement. Sample i of polarization r of
local subcarrier s of lane p therefore sits at bit offset

    base = 512p + 128s + 64r + 16i,  I on bits base+15 to base+8,  Q on bits base+7 to base

where r is 0 for X and 1 for Y. The output bus has the same layout.

A lane beat is accepted in every cycle in which its ``smp_in_valid`` bit is high and the core is out of
reset. Input beats are never refused and the sample path never stalls. Each accepted beat leaves the
output after a fixed latency of ``L_SMP`` cycles (section 5.1) with its own ``smp_out_valid`` bit, in the
order in which the beats arrived. Gaps in valid are passed through unchanged. ``smp_out_data`` is not
specified in a lane's cycles with its valid bit low. The channelizer asserts the four valid bits together.
Lanes whose valid bits differ are still processed each on its own count, and the top flags a lane skew
(section 3.3).

The core reset reaches the logic through a synchronizer and two plain flip-flops. In the table below, Ek is
the k-th rising edge of ``clk`` after the named change of ``rst_n``. Each edge can be one later when the first
flip-flop resolves late.

==========================================  ==============================================================
Event                                       Outcome
==========================================  ==============================================================
``rst_n`` falls                             ``smp_out_valid`` and ``mtx_valid`` are low from E3, and the
                                            beats then in the pipeline are lost. A table being streamed is
                                            cut without ``mtx_last``.
``rst_n`` rises                             The first beat accepted is the one on the pins in the cycle
                                            that ends at E6. It leaves on the output after E9, and the
                                            output valids stay low from the fall until then, even for a
                                            reset shorter than one clock period.
==========================================  ==============================================================

2.3 Matrix stream
-----------------

A table is 256 words, one per frequency point. Word w (0 to 255) is the point at frequency index w, where
index 16s+q is point q of subcarrier s, at s + (q - 8)/16 subcarrier spacings from the centre of subcarrier 0 (Champagne-PCE specification, section 4.9). Each word holds four complex
entries of 16+16 bits:

================  ================  ============================================
Bits              Entry             Meaning
================  ================  ============================================
127 to 96         H_XX              Received X from transmitted X
95 to 64          H_XY              Received X from transmitted Y
63 to 32          H_YX              Received Y from transmitted X
31 to 0           H_YY              Received Y from transmitted Y
================  ================  ============================================

Within an entry the upper 16 bits are the real part and the lower 16 bits the imaginary part, each signed
with 8 fraction bits.

``mtx_valid`` rises with word 0 of a table, which carries ``mtx_first``. Once valid, the word and its flags
hold until a transfer. The words follow in order, with ``mtx_valid`` high in every cycle in which a word is
available, so a ready equalizer receives one word per cycle. Word 255 carries ``mtx_last``. After the
transfer of word 255 ``mtx_valid`` stays low until the next table is swapped in. Each table is streamed
once. ``mtx_valid`` never falls without a transfer, except at a core reset.

3 Register interface
====================

3.1 APB transfers
-----------------

The APB slave follows the AMBA APB protocol with wait states and error response. An access has a setup
cycle (``apb_psel`` high, ``apb_penable`` low) and one or more access cycles (both high) that end in the
cycle in which ``apb_pready`` is high. ``apb_prdata`` and ``apb_pslverr`` are valid in that cycle only.
Address bits 1 and 0 are ignored. ``apb_pwdata`` is always a whole 32-bit word.

Every register lives in the core domain, so an ordinary access is carried across by a request and
acknowledge handshake and takes between 5 and 12 APB cycles, counting both the setup cycle and the cycle
with ``apb_pready`` high. A write has taken effect in the core, including in the partitions, before its
access completes. A read returns the value that the register held when the core performed it.

An access completes with ``apb_pslverr`` high, and changes nothing, in these cases:

- the address is not a register of section 3.3;
- the register is read-only (STATUS bit 2 excepted, which is write-one-to-clear);
- the register is TONE, PILOT, RECIP or RECIP_EXP and CTRL.ENABLE is 1;
- the core is in reset, as described in section 3.2.

A read with an error returns zero.

3.2 Resets and the register interface
-------------------------------------

Each reset enters its domain through a synchronizer that asserts asynchronously and releases on the second
rising edge, followed by two plain flip-flops, so that no other flip-flop samples an asynchronous edge.
``presetn`` must be low at one rising edge of ``pclk`` at least. In the table below, Pk is the k-th rising
edge of ``pclk`` after the named change. A flip-flop that samples an asynchronous change can resolve one
edge late, so every edge named can be one later.

==============================================  ===============================================================
Case                                            Outcome
==============================================  ===============================================================
``presetn`` falls                               The bridge runs to P2. It can still complete an access there,
                                                and can still raise the request of an access whose setup cycle
                                                ends on P1, so such a write can take effect.
                                                ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low from
                                                P3 while ``presetn`` is low. An access in progress is
                                                abandoned. If its request had already reached the core, the
                                                core completes it (a write takes effect) and the response is
                                                discarded.
First access after ``presetn`` rises            The bridge leaves reset on P4 and raises no request before P5,
                                                so ``apb_pready`` stays low until then. The access then
                                                completes normally. If a discarded request is still closing its
                                                handshake, the access waits until it has closed. Either wait
                                                can add up to 4 cycles to the bound of section 3.1.
``rst_n`` low, or until the APB copy of the     An access completes in its first access cycle with
core reset releases                             ``apb_pslverr`` high. Nothing is written.
``rst_n`` falls during an access whose request  If the core had not acknowledged the request before ``rst_n``
is outstanding                                  fell, the access completes with ``apb_pslverr`` high on P3 or
                                                P4. If the acknowledge was already on its way, the access
                                                completes normally on P1 or P2: a read returns the value read,
                                                and a write took effect before the core reset returned the
                                                register to its reset value.
A request raised around a short core reset      The bridge raises a request only when the APB copy of the core
                                                reset has been high on three rising edges in a row. After a core
                                                reset the core serves no request until it has seen that copy
                                                low, from the end of its own reset on, then high, and then the
                                                request low. A core reset that falls while the release of an
                                                earlier one is still on its way through the copy leaves the copy
                                                high for at most two edges before it shows the new reset. A
                                                request raised before the bridge has seen the latest core reset
                                                therefore never takes effect after it, however short the reset
                                                and however close to another, and its access completes with
                                                ``apb_pslverr`` high.
First access after ``rst_n`` rises              The APB copy of the core reset releases on P4. An access whose
                                                first access cycle is at or before P4 completes with an error
                                                as above. The bridge raises its first request on P7, so an
                                                access whose first access cycle is on P5 or P6 waits until then
                                                and completes normally.
==============================================  ===============================================================

A core reset alone leaves the APB interface running. A ``presetn`` alone leaves the core running, and
every register keeps its value. An access that is under way while ``presetn`` holds the bridge is taken up
on P5 after ``presetn`` rises, and the rows on ``rst_n`` apply as if its first access cycle began there.

3.3 Register map
----------------

The registers are listed below. Fields not named read as zero and ignore writes.

=============  =========  ======  =============================================================  ============
Address        Name       Access  Fields                                                         Reset
=============  =========  ======  =============================================================  ============
0x000          CTRL       rw      bit 0 ENABLE                                                   0
0x004          STATUS     ro/w1c  bit 0 ENABLED, bit 1 FULL, bit 2 SKEW (w1c), bit 3 STREAMING    0
0x008          TONE       rw*     bits 2:0 KX, bits 6:4 KY                                       0x31
0x00C          WINDOWS    ro      bits 15:0 window sets closed since enabling (wraps)            0
0x010          LATE       ro      bits 15:0 late tables since enabling (saturates)               0
0x014          TABLES     ro      bits 15:0 tables swapped to the stream since enabling (wraps)  0
0x018          ID         ro      0x50434501                                                     0x50434501
0x100-0x17C    PILOT      rw*     entry 2s+t at 0x100+4(2s+t); bits 31:16 real, 15:0 imaginary   0x01000000
0x200-0x27C    RECIP      rw*     entry 2s+t at 0x200+4(2s+t); bits 31:16 real, 15:0 imaginary   0x40000000
0x280-0x2FC    RECIP_EXP  rw*     entry 2s+t at 0x280+4(2s+t); bits 3:0 exponent e                0x8
=============  =========  ======  =============================================================  ============

Registers marked rw* can be written only while CTRL.ENABLE is 0. PILOT[s][t] is the pilot of tone t
(0 for X, 1 for Y) of subcarrier s in sample units, each part signed with 8 fraction bits. RECIP[s][t] and
RECIP_EXP[s][t] give its reciprocal as programmed by software, R = M x 2^(8 - e), where M is the complex RECIP
value with 14 fraction bits a part and e the RECIP_EXP field (Champagne-PCE specification, section 4.5). The
reset values stand for a pilot of 1.0 and its reciprocal. RECIP and RECIP_EXP entries are held in the partition
that serves the subcarrier and are read back from it. STATUS.FULL is set once 64 window sets have closed since enabling.
STATUS.SKEW is set when the four ``win_done`` pulses of a window set are not all in the same cycle, and is
cleared by writing 1 to bit 2. A write to STATUS completes without error and changes only SKEW.
STATUS.STREAMING is high while a table is being streamed. STATUS.ENABLED reads as CTRL.ENABLE.

3.4 Requests that meet
----------------------

APB accesses are served one at a time, so two accesses never meet in the core. Where an access meets the
estimator's own use of a register or a port, the outcome is given below.

==============================================  ===============================================================
Case                                            Outcome
==============================================  ===============================================================
A write of 1 to STATUS bit 2 in the core cycle  The skew wins: STATUS.SKEW stays set, so no skew event is lost.
in which a window set flags a skew              A later write of 1 clears it.
A PILOT read while the estimation loop reads    The loop and the APB share one pilot read port, and the loop
the pilots                                      has it. The read is performed in the first core cycle in which
                                                the loop does not read a pilot, and returns the value then.
A write of 0 to CTRL.ENABLE while a window set  The loop stops at once: no further coefficient is written or
is served                                       committed, and the cancellers apply zero coefficients from the
                                                cycle in which the partitions' ENABLE clears.
A write of 1 to CTRL.ENABLE while it is 1       Nothing restarts (section 3.5).
A write to TONE, PILOT, RECIP or RECIP_EXP      Error, nothing is written (section 3.1).
while CTRL.ENABLE is 1
A read of WINDOWS, LATE or TABLES in the cycle  The value before the count is returned.
in which the count changes
A table completed while another is streamed     LATE counts it and it waits for the stream (section 4).
==============================================  ===============================================================

3.5 Enabling and disabling
--------------------------

Writing 1 to CTRL.ENABLE while it is 0 restarts, in all four partitions in the same cycle, the beat count,
the sample phase, the window count, the fill count and the running sums. It also clears the active
coefficients, the window-set count, WINDOWS, LATE, TABLES, the slice count and the back table, complete
or not. Writing 1 while it is already 1 changes nothing.

While CTRL.ENABLE is 0 no window closes, the cancellers use zero coefficients, so the samples pass
unchanged, and no slice is written. A window whose last beat is accepted while the write that clears ENABLE
is in progress may be dropped. Clearing ENABLE leaves STATUS.FULL, WINDOWS, LATE and TABLES as they are.
A table that is being streamed when ENABLE is cleared is streamed to its end, and a complete table that
waits is swapped in and streamed after it.

The beat count of a lane starts at the first beat that the partition accepts once its enable has taken
effect. Because the write completes only after that (section 3.1), software or a testbench that starts the
traffic after the write has completed knows exactly which beat opens window 0.

4 Estimation timing
===================

Windows close in each lane after every 256 accepted beats. A window set is formed when all four lanes have
closed their next window. A lane can run up to 255 windows ahead of the slowest lane. With a larger lead
some window sets are never formed, and once the four lanes close their windows in the same cycle again,
every window set is formed and WINDOWS stays short of the windows closed by a multiple of 256. The
estimation loop serves a window set only once the history is full, that is for window sets 63 (the 64th
after enabling) and later. For each served window set it

1. reads the 64 estimates of that window from the partitions,
2. computes the 64 cancellation coefficients and commits them in all four partitions in one cycle,
3. computes one slice of the table when a table is being built (Champagne-PCE specification, section 4.9).

Under a lane skew of more than 188 beats the estimates of a leading lane can come from its next window.

The coefficients of window set w are used by every canceller for every beat that reaches it after the
commit. The commit happens at most 240 cycles after the last beat of window w has been accepted at the input
of every lane, when the valid bits are high in every cycle. A window set that is formed while the loop is
still serving the previous one is served as soon as the loop ends.

Slices are written in the order 0 to 15, one per served window set, starting with window set 63. After slice
15 the table is complete. It is swapped to the stream at once if no table is being streamed. Otherwise LATE
is incremented, the complete table waits, and no slice is computed until the stream has sent word 255 and
the table has been swapped. The next served window set after a swap computes slice 0 of the next table.

Status and table events follow their causes within the bounds below.

==============================================  ===============================================================
Event                                           Bound
==============================================  ===============================================================
WINDOWS, STATUS.FULL and STATUS.SKEW change     Within 24 cycles after the last beat of the window set
A slice is written                              Within 250 cycles after the last beat of its window set, when
                                                the valid bits are high in every cycle
A complete table that waited is swapped in      Within 16 cycles after the transfer of word 255, and TABLES
                                                counts it
``mtx_valid`` rises with word 0                 Within 32 cycles after a swap
STATUS.STREAMING falls                          Within 8 cycles after the transfer of word 255
==============================================  ===============================================================

5 Partition ports
=================

5.1 Port list
-------------

Every partition port is on the core clock. The partition registers every input on entry and drives every
output from a flip-flop, and the top does the same on its side, except for the sample input, which enters
the partition's input register directly from the top-level port.

==================  ===== =====  =======================================================================
Port                Dir   Width  Function
==================  ===== =====  =======================================================================
``clk``             in    1      Core clock
``rst_n``           in    1      Synchronous reset, low, registered in the top
``smp_in_valid``    in    1      Lane valid
``smp_in_data``     in    512    Lane samples
``smp_out_valid``   out   1      Lane valid of the output samples
``smp_out_data``    out   512    Lane samples with the tones removed
``win_done``        out   1      One-cycle pulse once the running sums hold the window just closed
``est_req``         in    1      One-cycle pulse: send the 16 estimates
``est_valid``       out   1      Estimate valid
``est_index``       out   4      Estimate index (local subcarrier, tone, receive polarization)
``est_data``        out   64     Estimate, bits 63:32 real and 31:0 imaginary
``coef_valid``      in    1      Coefficient write to the shadow bank
``coef_index``      in    4      Coefficient index (local subcarrier, tone, receive polarization)
``coef_data``       in    32     Coefficient, bits 31:16 real and 15:0 imaginary
``coef_commit``     in    1      One-cycle pulse: copy the shadow bank to the active bank
``cfg_valid``       in    1      Configuration access, one cycle
``cfg_write``       in    1      Write when high, read when low
``cfg_addr``        in    6      Configuration register address
``cfg_wdata``       in    32     Write data
``cfg_rdata``       out   32     Read data
``scan_en``         in    1      Scan shift enable
``test_mode``       in    1      Test mode
``scan_in``         in    8      Scan chain inputs
``scan_out``        out   8      Scan chain outputs
==================  ===== =====  =======================================================================

The index of an estimate or coefficient is ``{s[1:0], t, r}``: local subcarrier s (0 to 3), tone t
(0 for X, 1 for Y) and receive polarization r (0 for X, 1 for Y).

The sample latency ``L_SMP`` from the top-level input port to the top-level output port is 4 cycles:
the partition's input register, one pipeline stage, the partition's output register and the top's output
register.

5.2 Partition handshakes
------------------------

``est_req`` is answered by 16 consecutive cycles of ``est_valid`` with ``est_index`` 0 to 15, the first at
most 8 cycles after ``est_req`` is seen at the partition's pin. Each estimate is taken from the running sum
as it stands when it is read. A window closes at most once every 256 cycles and the top requests the
estimates right after the close, so under normal operation all 16 come from the same window.

``est_req`` during a burst restarts it without a gap: the estimates already indexed still come out, and
16 estimates follow with ``est_index`` 0 to 15. Between bursts ``est_data`` settles within 8 cycles of the
last estimate and then holds until the next burst.

``coef_valid`` writes ``coef_data`` into the shadow entry ``coef_index``. ``coef_commit`` copies all 16
shadow entries to the active bank, including a write in the cycle before it. The outcome of a write in the
same cycle as a commit is not specified, and the top never issues one: its commit follows the last of the
64 writes one cycle later.

``cfg_valid`` with ``cfg_write`` high writes ``cfg_wdata`` to register ``cfg_addr``. With ``cfg_write`` low
it reads. ``cfg_rdata`` shows the addressed register from the third cycle after ``cfg_valid`` at the pin,
and holds until the next access. After a write it shows the register's new value. The partition registers
are listed below.

==========  =========  ======  ==============================================================  ==========
cfg_addr    Name       Access  Fields                                                          Reset
==========  =========  ======  ==============================================================  ==========
0           CTRL       rw      bit 0 ENABLE (the restart of section 3.5 happens on its rise)   0
1           TONE       rw      bits 2:0 KX, bits 6:4 KY                                        0x31
8 to 15     RECIP      rw      mantissa of entry 2s+t of the local subcarrier s and tone t     0x40000000
16 to 23    RECIP_EXP  rw      bits 3:0, exponent of entry 2s+t                                0x8
==========  =========  ======  ==============================================================  ==========

The top writes CTRL to all four partitions in the same cycle. Unmapped addresses read zero and ignore
writes. The partition takes no access while its ``rst_n`` is low.

5.3 Partition reset
-------------------

``rst_n`` is the partition's only reset. The top drives it from its own core reset chain, and the partition
registers it once more on entry, so it acts from the second rising edge after it falls at the pin. Its
outcome is given below.

==========================================  ==============================================================
Item                                        Outcome while ``rst_n`` is low
==========================================  ==============================================================
Configuration registers                     Reset values of section 5.2, so ENABLE is 0
``smp_out_valid``, ``win_done``,            Low. The beats then in the pipeline are lost, and the sample
``est_valid``                               data registers keep no reset.
Window and beat counts, running sums        Cleared, as while ENABLE is 0
Estimate burst                              Abandoned
Coefficients                                The commit in progress is dropped and the cancellers apply zero
                                            coefficients until the next commit after the reset
``cfg_rdata``                               Zero
==========================================  ==============================================================
