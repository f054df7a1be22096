acm_backend specification
=========================

The design
----------

``acm_backend`` is the adaptive-coding demodulator back end of a V-band
crosslink modem receiver. It sits between the equalizer and the LDPC decoder.
It takes one timing-corrected symbol per core clock cycle, decodes each
frame's header, measures the frame's signal and noise power from its pilots,
holds the frame's 1,024 data symbols in a ping-pong buffer until the last
pilot has arrived, and then demaps them into max-log LLRs at one symbol per
cycle. An AXI4-Lite slave holds the per-modcod ring tables and reads back the
per-frame SNR, the ring tracker's factors and the frame counters, which
software restarts by writing back the value that it read.

The block is closed flat, as one level named ``acm_backend``, in sky130hd at
80 MHz with eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. The 512x32
macro is never instantiated.

This document is the plan of record. The ports, registers and cycle timing
that you see from outside are in the interface specification, and the
guidance for the chip team is in the integration notes.

The RTL is frozen at commit ``e18f203``, the last change that a layout run
called for (the shared table select). The first full sign-off run on the
routed design found no fault that needs the RTL. A later RTL change needs a
reason from a sign-off report, a review or a failing test, and is listed
here with it. The outline (core 2,330.36 x 1,553.12 um at 46.2%) is fixed
with the freeze. The counter write-back, which release 1.2 added as an ECO,
is part of the RTL since commit ``c9c426a`` (release 1.3), applied as
release 1.2's patch with no other edit (see AXI slave and registers).

Frame format
------------

A frame is 1,120 symbols, and frames can arrive back to back.

.. list-table::
   :header-rows: 1

   * - Symbols
     - Part
     - Content
   * - 0 to 63
     - header
     - pi/2-BPSK, the modcod codeword XORed with the start-of-frame sequence
   * - 64 to 575
     - data
     - data symbols 0 to 511
   * - 576 to 591
     - pilot block A
     - the pilot symbol
   * - 592 to 1103
     - data
     - data symbols 512 to 1023
   * - 1104 to 1119
     - pilot block B
     - the pilot symbol; closes the frame

Each symbol is 12-bit signed I and Q. The pilot symbol is the real value +A,
where A is the frame's pilot amplitude. Ring radii in the table are given in
units of A, so the block follows any gain ahead of it.

Header code
~~~~~~~~~~~

The 7-bit modcod m is sent as the (64,7) first-order Reed-Muller codeword

.. math::

   c_k = m_6 \oplus \mathrm{parity}(m_{5:0} \mathbin{\&} k), \qquad k = 0 \ldots 63

XORed with the start-of-frame sequence ``SOF = 64'hf2a74de452e6b438`` (bit k
of SOF for symbol k). A bit b is sent as +A for 0 and -A for 1, on the I axis
for even k and on the Q axis for odd k.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``symbol_input``
     - clk
     - Input register, symbol counter, header, data and pilot marking, abort
       handling, frame tag
   * - ``header_decoder``
     - clk
     - Soft maximum-likelihood decoding of the modcod by a 64-point fast
       Hadamard transform
   * - ``pilot_estimator``
     - clk
     - Pilot sums, noise power, amplitude, SNR, LLR scale and the scaled ring
       radii and thresholds
   * - ``frame_buffer``
     - clk
     - Two halves of four ``sram_bank``, write and read control, bank-local
       read registers, bank select
   * - ``soft_demapper``
     - clk
     - Polar conversion, K candidate points per ring, max-log LLRs, ring
       decision
   * - ``frame_control``
     - clk
     - Table capture, frame hand-over to the demapper, frame context for the
       later stages, and the result bus with its report ordering
   * - ``ring_tracker``
     - clk
     - Per-ring magnitude averages and one factor set per constellation
   * - ``ring_table``
     - axi_clk
     - 128 entries in flip-flops with a staged, single-edge commit, and one
       entry select shared by AXI reads and the fetch
   * - ``axi_slave``
     - axi_clk
     - AXI4-Lite slave, control register, counter write requests and
       readback
   * - ``status_registers``
     - clk
     - Status outputs, counters with their write-back, last report and
       factor mirror, fed by the result bus

The wrappers ``sram_bank``, ``clock_gate`` (sky130 ``sdlclkp``) and
``reset_sync`` hold every kit cell and macro that the RTL names.

The ring table has one 128-way entry select. It serves an AXI read in the
cycle in which the slave takes the read data, and in every other cycle it
refreshes a copy of the entry of the decoded modcod, from which the core
fetches. A commit to that entry also loads the copy on the same edge, so the
copy always holds the committed entry. The decoded modcod settles long
before the fetch (the header decision comes 73 cycles after header symbol 63,
the fetch after symbol 320), and AXI reads leave the select free at least
every other axi_clk cycle, so the copy has caught up well before the fetch. A
second select for the fetch alone needed another 4,000 cells and, with them,
a lower cell density in the AXI strip (see Size and floorplan).

The candidate count K is a parameter of ``soft_demapper``. It changes the
accuracy, not the throughput, and was chosen after the first synthesis to
bring the netlist nearest 38,000 cells (see Size and floorplan).

Arithmetic
----------

Every value below is an integer. ``>>`` is an arithmetic shift to the right
(floor), ``x mod n`` is the non-negative remainder, and ``round`` rounds half
away from zero. The reference model in ``model/`` computes exactly these
steps, and the RTL matches it bit for bit.

Constants
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - G
     - 1.6467602 (product of sqrt(1 + 2^-2i), i = 0 to 11)
     - gain of a 12-iteration CORDIC
   * - ATAN[i]
     - 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5
     - round(65536 atan(2^-i) / 2 pi), in 2^-16 turn
   * - N_FLOOR
     - 2^20
     - noise power floor
   * - K_SCALE
     - 6186702 (round(2^24 / G^2))
     - reciprocal numerator
   * - A_FLOOR
     - 8192
     - amplitude floor for the ring tracker
   * - TRACK_MIN
     - 64
     - least ring count for a factor update
   * - F_MIN, F_MAX
     - 1536, 2560 (0.75 and 1.25)
     - accepted factor range
   * - F_ONE
     - 2048
     - factor 1.0, the value after core reset

Header decoding
~~~~~~~~~~~~~~~

For header symbol k the soft bit is y_k = I_k for even k and Q_k for odd k.
Descrambling negates it where SOF bit k is 1. The decoder computes

.. math::

   C(u) = \sum_{k=0}^{63} y'_k \, (-1)^{\mathrm{parity}(u \mathbin{\&} k)}, \qquad u = 0 \ldots 63

and takes u* with the largest \|C(u)\|, the smallest u on a tie. The modcod
is m[5:0] = u* and m[6] = 1 where C(u*) < 0. The header is in error when
(\|C(u*)\| >> 2) is below the HDR_MIN field of the control register.
The decision is made 73 cycles after the input register takes header symbol
63 and uses HDR_MIN as it stands in that cycle, so a CONTROL write that
completes on the decision edge or later applies from the next frame.

Pilot estimate
~~~~~~~~~~~~~~

Over the 32 pilot symbols the estimator forms SI = sum of I, SQ = sum of Q
and SP = sum of I^2 + Q^2. Then:

1. Noise: N = 32 SP - SI^2 - SQ^2, an exact integer that is never negative,
   and N_EFF = max(N, N_FLOOR).
2. Amplitude: a_G is the magnitude of (SI, SQ) from the CORDIC below, run
   with no guard bits and without rounding (a_G = x after 12 iterations). It
   is 32 G times the pilot amplitude.
3. Reciprocal: p = floor(log2 N_EFF), NN = N_EFF >> (p - 11), which lies in
   [2048, 4096), and m = floor(K_SCALE / NN). The LLR shift is SH = p + 2.
4. SNR: min(65535, floor(64 (SI^2 + SQ^2) / N_EFF)), the linear Es/N0 in
   unsigned Q10.6.
5. Radii: for each ring i of the constellation, RF_i = R_i f_i and
   RS_i = min(8191, (a_G RF_i + 2^25) >> 26), where R_i is the table radius
   (Q2.10) and f_i the tracker factor (Q1.11).
6. Thresholds: T_i = (RS_i + RS_(i+1) + 1) >> 1 for each pair of adjacent
   rings.

N_FLOOR bounds the SNR that the scale follows. At the nominal pilot
amplitude of 1,024 it is 30.1 dB, above which every LLR is scaled as at
30.1 dB. The scale and the SNR saturate, and noiseless or zero-signal pilots
need no special case.

Polar conversion
~~~~~~~~~~~~~~~~

Each data symbol (I, Q) goes through a 12-iteration vectoring CORDIC:

1. If I < 0: x = -4I, y = -4Q, z = 32768. Otherwise x = 4I, y = 4Q, z = 0.
2. For i = 0 to 11: if y >= 0, then x, y, z become x + (y >> i),
   y - (x >> i), z + ATAN[i]; otherwise x - (y >> i), y + (x >> i),
   z - ATAN[i]. Every update uses the old x and y.
3. rho = (x + 2) >> 2 and phi = ((z + 8) >> 4) mod 4096.

rho is G times the magnitude, in input units, and phi is the phase in 2^-12
turn. The pilot amplitude uses the same iteration on (SI, SQ) with the factor
4 left out in step 1.

Constellations
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Constellation
     - Bits
     - Rings (points M, phase offset o in 2^-12 turn)
   * - 0
     - QPSK
     - 2
     - (4, 512)
   * - 1
     - 8PSK
     - 3
     - (8, 0)
   * - 2
     - 16APSK
     - 4
     - (4, 512), (12, 171)
   * - 3
     - 32APSK
     - 5
     - (4, 512), (12, 171), (16, 0)
   * - 4
     - 64APSK
     - 6
     - (4, 512), (12, 171), (20, 102), (28, 73)

Codes 5 to 7 are reserved. Point n of a ring lies at phase
theta_n = (o + floor((8192 n + M) / 2M)) mod 4096, which is o plus
4096 n / M rounded half up. Points are numbered over the whole constellation,
ring 0 first and each ring in increasing n, and point number P carries the
label P XOR (P >> 1). Label bit b goes to LLR lane b.

Candidate selection
~~~~~~~~~~~~~~~~~~~

The demapper evaluates four groups of K candidate slots. Each group covers one
ring with a window of K adjacent points, shifted by e windows.

.. list-table::
   :header-rows: 1

   * - Code
     - Group 0 (ring, e)
     - Group 1
     - Group 2
     - Group 3
   * - QPSK, 8PSK
     - (0, 0)
     - (0, 1)
     - (0, -1)
     - (0, 2)
   * - 16APSK
     - (0, 0)
     - (1, 0)
     - (1, 1)
     - (1, -1)
   * - 32APSK
     - (0, 0)
     - (1, 0)
     - (2, 0)
     - off
   * - 64APSK
     - (0, 0)
     - (1, 0)
     - (2, 0)
     - (3, 0)

The groups that a constellation's rings leave idle carry further windows of
its rings. At any K from 3 to 6 this gives QPSK and 8PSK every point, so no
bit of theirs is left without a candidate of each value.

For a group on ring (M, o):

1. FX = ((phi - o) mod 4096) M, the phase in 2^-12 of a point spacing.
2. s = floor((FX + (2 - K) 2048) / 4096), the first point of the K nearest.
3. Slot t (t = 0 to K - 1) takes point n_t = (s + e K + t) mod M.
4. DPHI_t = ((phi - theta_n + 2048) mod 4096) - 2048, in [-2048, 2047].
5. j_t = (\|DPHI_t\| + 2) >> 2 and c_t = COS[j_t], where
   COS[j] = round(2048 cos(2 pi j / 1024)) for j = 0 to 512.

Distances and LLRs
~~~~~~~~~~~~~~~~~~

For a group with scaled radius RS:

1. QG = (rho RS) >> 8.
2. D_t = rho^2 + RS^2 - ((QG c_t) >> 2), which is the squared distance to
   the candidate in G^2 times input units.
3. For each label bit b and value v, DMIN(b, v) is the least D_t over the
   enabled slots whose label has bit b equal to v.
4. The LLR of bit b is

   * +31 where no slot has bit b = 1, and -31 where none has bit b = 0;
   * otherwise, with DELTA = DMIN(b, 1) - DMIN(b, 0) and S = SH - 22,
     sat((DELTA_C m + 2^21) >> 22). Here DELTA_C is DELTA >> S limited to
     [-2^17, 2^17 - 1], and sat limits to [-31, 31].

Every D_t of a symbol contains the same rho^2, which cancels in each
comparison and in DELTA, so an implementation may leave it out.

S is at least 0 because N_EFF is at least N_FLOOR. Shifting DELTA before the
multiply keeps the product to 18 by 12 bits. The bits that the shift drops
lower the unrounded result by less than m / 2^22, which is under 0.001 of an
output step, so an LLR is at most one step below the value from the full
product (DELTA m + 2^(SH - 1)) >> SH, and only where that product lies just
above a rounding edge. The limit changes no output, because m is at least
1,510 and a limited DELTA_C therefore gives a magnitude of at least 47
before saturation.

A positive LLR favours bit 0. One LLR step is 0.5 in natural units, so the
output is twice the max-log LLR (DMIN(b,1) - DMIN(b,0)) / N0 with
N0 = N_EFF / 1024, rounded and limited to +-15.5.

Ring decision
~~~~~~~~~~~~~

The hard ring decision h of a symbol is the number of thresholds T_i with
rho >= T_i. It feeds only the ring tracker.

Ring tracker
~~~~~~~~~~~~

The tracker keeps 11 factors in Q1.11, one set per constellation: index 0
for QPSK, 1 for 8PSK, 2 and 3 for 16APSK, 4 to 6 for 32APSK and 7 to 10 for
64APSK. Core reset sets each to F_ONE.

Over a demapped frame it counts the symbols decided on each ring (CNT_i) and
sums their rho (SUM_i). After the frame's last decision, each ring i of the
frame's constellation with CNT_i >= TRACK_MIN and R_i > 0 gets

.. math::

   q = \left\lfloor \frac{SUM_i \, 2^{26}}{CNT_i \, a_G \, R_i} \right\rfloor

and its factor becomes q where F_MIN <= q <= F_MAX. A frame with a header
error, an invalid entry or a_G < A_FLOOR updates nothing. Only the frame's
own constellation's set changes. The update is complete before the next
frame's radii step, so every frame uses the factors from all frames before
it.

Latency and throughput
----------------------

Cycle 0 is the cycle in which a frame's last pilot symbol is at the input
port. The first LLR of the frame is at the output port in cycle 33, and the
remaining 1,023 follow in the cycles after it, with no gap. The latency is
therefore 33 cycles, against the limit of 44.

.. list-table::
   :header-rows: 1

   * - Cycle of symbol 0
     - Stage
   * - 7
     - read address register (SRAM address and select)
   * - 8
     - SRAM read, data after the falling edge
   * - 9
     - bank-local read register
   * - 10
     - bank select register, the demapper's input
   * - 11 to 21
     - CORDIC iterations 0 to 11, with 10 and 11 in cycle 21
   * - 22 to 24
     - candidate phases and cosines
   * - 25 and 26
     - distances
   * - 27 to 29
     - minima
   * - 30 and 31
     - scaling
   * - 32
     - saturation
   * - 33
     - output register

The frame's parameters come in two parts. The modcod, constellation code and
table entry are captured about 320 cycles into the frame, once the header is
decoded, and ride with symbol 0 from the read onward. The pilot estimate
(scaled radii, thresholds, scale and shift) is complete by cycle 20, and each
stage that uses it loads it when symbol 0 passes, so no stage mixes two
frames. No stage before the candidate stage reads a parameter.

All data symbols are in the buffer 16 cycles before the last pilot. A frame
takes 1,120 input cycles and the demapper 1,024, so at full input rate it
idles 96 cycles between frames, in which the ring tracker updates.

Frame buffer
------------

The buffer holds two frames of 1,024 words. Half 0 is banks 0 to 3 and half 1
is banks 4 to 7. Data symbol d is written to bank d[9:8] of the writer's half
at word d[7:0], as {8'h00, Q, I}. A complete frame that is to be demapped is
handed to the demapper, and the writer moves to the other half. An aborted or
undemapped frame leaves the writer where it is, so the next frame overwrites
it.

The demapper's last read of a half is at cycle 1,030 of its frame, and the
next frame written into that half starts its data 1,184 cycles after that
frame's last pilot, so a bank is never written and read in one frame period.
Each bank uses port 0 alone, with whole-word writes (wmask0 tied high). Port
1 is idle with its chip select inactive, and its clock pin is driven by clk so
that the inactive select is loaded.

Read data is captured by a register beside each bank. It holds the 24 bits
of I and Q, since bits 31:24 are always written as zero. That register is
clock gated by the bank's read enable delayed one cycle, and the bank select
(an AND-OR of the eight registers, registered at the demapper's input) uses
that signal delayed once more.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Source
   * - clk
     - ``clk``
     - 12.5 ns
     - symbol clock
   * - axi_clk
     - ``axi_clk``
     - 25 ns
     - clk divided by two outside the block, rising edges aligned
   * - shift
     - ``clk`` and ``axi_clk``
     - 50 ns
     - tester, in the shift mode

The two functional clocks are synchronous. Data between them crosses with no
synchronizer and is timed as related clocks, with the port skew of the
integration notes added to the uncertainty between them.

Each reset enters through a ``reset_sync``, asserts asynchronously and
releases on the second edge of its own clock. Registers that the other
domain reads take their reset from one more flip-flop after the
synchronizer, so each change that the other domain sees lands on a clock
edge. On clk these are the fetch flags, the counters, LAST_REPORT and the
factor mirror, and on axi_clk CONTROL, the counter request, the table
entries and their fetched copy. The reset effects, minimum lengths and the first edge that takes a
symbol are in the interface specification.

The modes are ``func`` (scan_en and test_mode low) and ``shift`` (both high).
Full scan uses 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. No chain
mixes the clock domains, chains are stitched by location from west to east,
and none ends on a synchronizer's first stage. In test mode the reset
synchronizers are bypassed and the clock gates are enabled by scan_en.

The flop counts of the two domains set the split. Chains 0 to 6 hold the
6,835 flip-flops on axi_clk in the AXI strip and chains 7 to 15 the 8,137 on
clk, so the longest chain has 977 flip-flops. Each domain's flip-flops are
cut into horizontal bands of equal count, numbered north to south like the
scan pins, and each band is walked from west to east in 25 um columns, up
one column and down the next. The integration notes give each chain's length.

Clock trees
~~~~~~~~~~~

Release 1.1 builds both trees with the tree builder's own algorithm, which
balances every register of both clocks, and sets its leaf clusters from the
floorplan and the 150 ps clock pin slew limit at tt:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Derivation
   * - slew aim
     - 0.19 ns at ss
     - On this layout the clock pins' slew at tt is 0.76 of that at ss
       (145.5 against 191.1 ps at the clock tree stage), so 0.19 ns keeps
       them at 145 ps on placed wires, and the routed layout reads lower.
   * - leaf driver
     - clkbuf_16
     - At 0.19 ns and ss, clkbuf_16 drives about 0.105 pF, clkbuf_8 about
       0.063 pF. A flop's clock pin is 1.7 to 2.3 fF and its share of the
       cluster's wire about as much again at the channel's density of one
       clk flop per 109 um2, so a clkbuf_16 leaf takes about 24 pins and a
       clkbuf_8 leaf about 15.
   * - cluster span
     - 200 um
     - Below it the span, not the slew aim, bounds the clusters: on the
       entry placement 110 um gave 569 to 577 leaves and 150 um 360 to 465,
       and 200 um gave 339, about 24 pins each.
   * - buffers
     - clkbuf_4, clkbuf_8, clkbuf_16; clkbuf_16 at the root
     - The longest branches run 1,000 um from the north pins into the
       channel.
   * - root
     - at the clock's pin
     - The port's driver is weak (buf_4 in the constraints); the root's
       clkbuf_16 drives the wire from the north edge instead.
   * - leaf sizing
     - each leaf as small as its pins' slew allows, then the trees evened out
     - A cluster of a few flops or clock gates needs no clkbuf_16.
   * - strip branch (release 1.3)
     - clk's registers in the strip behind a clkbuf_16 beside the pin
     - The merged write-back spreads the status registers' 253 clk flops
       over the strip's whole width. On the port net the builder fed them
       from the channel, back up through the gaps, and clk came 4.45 ns
       after its pin at the clock tree stage; on a branch of their own the
       builder balances them with the channel's tree (about 3.0 to 3.2 ns).

Release 1.0 left the leaf driver to the builder, which on the entry
placement drove 383 of clk's leaves with clkbuf_8 at about 15 pins each and
made 559 leaves instead of about 340, one or two levels more. The
designed trunk of release 1.0 was measured again with these settings and
lost (runs/, Clock trees of release 1.1).

In release 1.3 the 220 spare flops are sinks of both trees as well (Spare
cells), and the figures of its routed trees are in runs/, Release 1.3 base.
On release 1.1's routed layout clk has 426 buffers (339 leaves) and axi_clk 647, of
which 580 stand under the ring table's 128 gates: four under 89 of them,
five to seven under the rest. The
two trees meet at the crossings: the registers at the two ends of every path
between clk and axi_clk are clocked within 0.207 ns of each other at ss,
0.083 ns at tt and 0.053 ns at ff. Each clock's insertion per corner is in
the integration notes.

AXI slave and registers
-----------------------

The AXI slave (``axi_slave``) runs on axi_clk and handles one transaction at
a time. It takes a write when awvalid and wvalid are both high, and a read
when arvalid is high and no write waits, so a write goes first when both
wait. The word address and the write data stay in the slave's request
registers until the next transaction. The ring table is on axi_clk too,
while the counters, LAST_REPORT and the factor mirror are held in
``status_registers`` on clk. The slave reads them, and sends counter writes
to them, over paths between related clocks. The interface specification
gives each register's fields, reset value and timing as software sees them.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Held in
     - A write
   * - 0x000 + 8m, 0x004 + 8m
     - ENTRY_W0[m], ENTRY_W1[m]
     - ``ring_table`` (axi_clk)
     - loads the staging register, or commits it with word 1 and sets the
       entry's valid bit
   * - 0x400
     - CONTROL
     - ``axi_slave`` (axi_clk)
     - sets HDR_MIN
   * - 0x404, 0x408, 0x40C
     - FRAMES_DEMAPPED, FRAMES_ABORTED, HEADER_ERRORS
     - ``status_registers`` (clk)
     - subtracts the written bits 15:0 from that counter
   * - 0x410, 0x440 + 4i
     - LAST_REPORT, FACTOR[i]
     - ``status_registers`` (clk)
     - is ignored

Counter write-back
~~~~~~~~~~~~~~~~~~

Software reads the three frame counters to measure the link over an
interval, and restarts a counter by writing to it. A write subtracts the
written bits 15:0 from that counter, modulo 2^16. Software that writes back
the value it has just read starts a new interval and keeps every event that
came after its read, when no core reset comes between the read and the
write-back. A plain clear would lose the events between the read
and the clear, at full rate a frame in about one interval in 14 with a 1 us
gap (design review, Release 1.2 counter write-back).

When the handshake of a counter write completes, the slave sets
``counter_request``, an axi_clk flip-flop of its own, and the counter's
select and the written value come straight from the request registers. In
``status_registers`` the clk flip-flop ``counter_taken`` follows the request
one clk edge later, so each request deducts on exactly one clk edge.

Timing of a deduction
~~~~~~~~~~~~~~~~~~~~~

Number the clk edges of a counter write e0, e1, e2 and so on, with e0 the
axi_clk edge at which ``write_accept`` rises. axi_clk edges are the even
ones.

.. list-table::
   :header-rows: 1

   * - Edge
     - What happens
   * - e0
     - ``write_accept`` (awready, wready) rises; the address and data are
       taken
   * - e2
     - the handshake completes and ``write_accept`` falls; the axi_clk flop
       ``counter_request`` rises for a counter address
   * - e3
     - the counter takes count + event − value; ``counter_taken`` rises
   * - e4
     - ``s_axi_bvalid`` rises; ``counter_request`` falls
   * - e5
     - ``counter_taken`` falls

The event is 1 when a report that the counter counts reaches the status
ports on the same edge e3, so no event is lost or counted twice. The
deduction acts on e3 alone, because ``counter_taken`` follows the request one
clk edge later and blocks it on e4. A counter write's response comes one
axi_clk cycle later than a CONTROL write's, and the slave starts no other
transaction while ``counter_request`` is high, so a read that is accepted
after the response returns the new count or a later one. The request
crosses from axi_clk to clk with no synchronizer, as a path between related
clocks: ``counter_request`` is launched at e2 and the counters take it at e3,
12.5 ns later, and the address and data are held from e0 to the next
transaction. No multicycle path is declared.

Resets around a deduction
~~~~~~~~~~~~~~~~~~~~~~~~~

``counter_request`` resets from the AXI domain's read reset, the flip-flop
after the reset synchronizer, so an AXI reset clears it only on an axi_clk
edge and clk never sees it fall between edges. ``counter_taken`` resets high
from the core's read reset.

.. list-table::
   :header-rows: 1

   * - axi_rst_n falls in
     - Handshake
     - Deduction
     - Response
   * - the clk cycle before e0, or earlier
     - none
     - none
     - none
   * - e0 to e1, or e1 to e2
     - none, because ``write_accept`` clears at once
     - none
     - none
   * - e2 to e3
     - complete
     - on e3, because ``counter_request`` holds until e4
     - lost to the reset
   * - e3 to e4
     - complete
     - done on e3
     - lost to the reset
   * - after e4
     - complete
     - done on e3
     - cleared by the reset if still pending

A deduction therefore happens exactly when the handshake completes, and the
count never changes between clk edges. A counter write while the core is in
reset is accepted and answered and has no effect, because the counters are
held at 0 and ``counter_taken`` at 1. A request that is still high when the
core leaves reset finds ``counter_taken`` high and is ignored.

The adders
~~~~~~~~~~

Each counter adds its event and the complement of the written value with a
carry in, and an event in the cycle of a deduction takes one off the value
first. The written value is held from the write's first cycle, so its
decrement settles long before the deduction. Each byte is added alone, and
the lower byte's carry picks one of two sums of the upper byte, because a
carry that ripples through all 16 bits takes about 11 ns at ss with the AXI
strip's wires. In release 1.2 a plain 16-bit add missed setup at ss by 0.51
to 1.24 ns on the extracted ECO layout (runs/, Counter write-back ECO).

Size and floorplan
------------------

The first synthesis gave 76,760 cells at K = 3 and 85,120 at K = 4, against
an estimate of 38,000, so K = 3, the nearest, was set. The counts for every K
and the cause of the excess are in runs/ (First synthesis and the choice of
K). After the timing fixes, the cheaper LLR scaling and the shared table
select, the netlist had 70,229 cells and 14,972 registers. With and2_0
barred from synthesis and layout for a layout rule (npc.2), it has 70,214
cells and the same registers. The merged counter write-back of release 1.3,
synthesized with the counters' cones bounded to 6.5 ns
(constraints/acm_backend_synthesis.sdc), brings it to 70,810 cells and
14,974 registers.

Utilization is the standard-cell area (logic, scan flops, clock gates and
taps, no fill or decap) over the core area less the macros and their halos.
The halos are the gaps between the banks, a 10 um clearance at each outer
side of a row and a 10 um keep-out along each row's channel edge. The outline
follows from 46% and the 1.5:1 shape. For a core width W the core area is
W^2 / 1.5, and the flow solves for W:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells with scan flops
     - 816,258 um2
   * - tap cells
     - 33,337 um2
   * - one bank row with gaps and clearances
     - 4 x 479.78 + 3 x 80 + 2 x 10 = 2,179.48 um wide
   * - macros and halos, two rows of 407.5 um plus the rows lost to the
       keep-outs
     - 1,779,293 um2
   * - core width at 46%
     - 2,330.07 um
   * - core as placed, on the site and row grid
     - 2,330.36 x 1,553.12 um, utilization 46.2%

The rows fit with 75 um to spare at each side, which holds standard cells
beside the outer clearances. The gaps are 80 um rather than the planned
40 um, because the spare width allows it and global route needs it (runs/,
Global route congestion).

From north to south the core holds:

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Content
   * - AXI strip
     - 279.78 um
     - ``ring_table``, ``axi_slave``, ``status_registers`` and the AXI reset,
       fenced, sized from its 237,926 um2 of cells at 40% density
   * - north bank row
     - 397.5 um
     - banks 0 to 3 in MY, R0, MY, R0, port 0 facing south
   * - channel
     - 478.34 um
     - the core units from west to east, between the keep-outs
   * - south bank row
     - 397.5 um
     - banks 4 to 7 in R180, MX, R180, MX, port 0 facing north, on the
       south core edge

The strip's cells are the AXI units' flip-flops and every unnamed gate that
leaves fewer nets across the north row, so 92 nets cross it, against about
100 planned. In front of each gap a hard blockage 30 um deep keeps the
channel's cells out of the gap's mouth, where the gap's nets turn along the
channel edge. It lies inside the utilization base. The die is
2,350.60 x 1,574.88 um with the core 10 um inside it,
which leaves routing access to the south row's port 1 pins. The power grid
has met4 and met5 straps over the whole core, joins each SRAM's met4 supply
pins to met5, and has its supply pins on met5 at the west and east edges
(114 pin shapes for each rail), where the chip grid feeds it. On the
workload (147.9 mW in release 1.1, 5 mW for each SRAM) the static drop is
0.24% on each rail against 2% (runs/, Sign-off excerpts).

Ring table placement
~~~~~~~~~~~~~~~~~~~~

Each of the ring table's 128 entries, its clock gate and 52 flip-flops (word
0, the valid flag and word 1), stands in a column of its own: 128 columns of
18.2 um across the strip, the flops one above the other on the strip's
middle 53 rows with the gate on the middle one, and each bit on the same row
in every column. Each gated clock then stays in its column, and each bit's
write data and entry select run along that bit's row. The placement stage
finds the entries by name (flow/table_entries.tcl), orders the columns by
the entry select's fan-in (a walk back from the fetched copy of word 0 bit 0
meets the entries in the groups of 16 that every bit's select shares), fixes
the cells for global placement and releases them to legalization and repair
after it. The write data fan-out and the selects are placed and buffered
around them; they run on axi_clk's 25 ns, and the core reads the fetched
copy, not the select. Release 1.0 left the table to the placer, which
ordered it by bit and spread each entry's flops over 2,023 um of the strip,
so its gates needed 2,267 buffers; now they need 580 (runs/, Clock trees of
release 1.1).

Spare cells
-----------

The layout carries a field of spare cells, so that a late change to a block
that is already in the chip can be made in the metal layers alone. The
field is laid down by a placement stage of its own (flow/spares.tcl), after
global placement, scan stitching and repair and before legalization, and
every later stage keeps it.

Each cluster holds one tie cell and 13 spares:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Name
     - Typical use
   * - ``conb_1``
     - 1
     - ``tie1``
     - LO ties every spare input, HI the flops' RESET_B and SET_B
   * - ``inv_2``
     - 2
     - ``inv1``, ``inv2``
     - an inverted term
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - ``nand1``, ``nand2``, ``nor1``, ``nor2``
     - a missing term
   * - ``a21oi_2``, ``o21ai_2``
     - 1 each
     - ``aoi1``, ``oai1``
     - a term with a qualifier
   * - ``xor2_2``
     - 1
     - ``xor1``
     - one bit of a compare
   * - ``mux2_2``
     - 1
     - ``mux1``
     - a selection
   * - ``buf_4``
     - 1
     - ``buf1``
     - a drive or slew fix
   * - ``sdfrtp_1``, ``sdfstp_1``
     - 1 each
     - ``dffr1``, ``dffs1``
     - a bit of state with the design's asynchronous reset or set

A cluster is 56.58 um of row, laid in two rows of about 30 um, and 153.9 um2.
Its cells are named ``spare_<column>_<row>_<member>``, where column and row
number the cluster's place in the grid from the south-west, and its tie nets
``spare_<column>_<row>_low`` and ``spare_<column>_<row>_high``. Every gate
input and the flops' D, SCD and SCE are on the low net, RESET_B and SET_B on
the high net, and every output is open.

Grid
~~~~

The clusters stand on a grid that the stage computes from the rows, the
banks and the ring table's band, never from typed coordinates. Along each
span of rows the points are at most 150 um apart (``SPARE_PITCH``), as few as
keep both end margins within 90 um (``SPARE_MARGIN``):

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Points
   * - channel
     - 48
     - 16 columns 145.6 um apart by 3 rows 150 um apart
   * - AXI strip
     - 32
     - the same 16 columns, on the two rows on each side of the ring table's
       band, whose entry columns fill the strip's middle 53 rows
   * - bank gaps
     - 18
     - a column of 3, 132.5 um apart, in each of the six gaps
   * - side columns
     - 12
     - a column of 3 in each of the four 75 um columns beside the bank rows
   * - field
     - 110
     - 1,540 cells, 16,929 um2

No cluster stands in a macro, a hard keep-out, a gap mouth or the table's
band. In the channel a cell in a corner between four clusters lies 73 um
across and 79 um along from the nearest point, and a member stands within
15 um of its cluster's centre, so every placed cell is within about 167 um
of a spare of each type.

Clocking
~~~~~~~~

Before the clock trees are built, each spare flop's CLK is on its region's
clock port net: axi_clk for the strip's 64 flops and clk for the other 156.
The tree builder therefore builds and balances the trees with them as
sinks, each on an ungated leaf, and their clock power counts in the block's.
Their other inputs are constant, so no data path starts or ends at them.

Keeping the field
~~~~~~~~~~~~~~~~~

The spare gates and tie cells are ``dont_touch``, so no repair sizes,
buffers or removes them. The spare flops are not, because a ``dont_touch``
flop stops the tree builder; no repair touches them either, since no timed
path reaches their data pins. The clusters stand fixed through the first
legalization, so that the logic moves out of their way, and are freed for
the later ones. Each stage from placement to the final database counts the
clusters and fails if one has lost a member or a member has left its tie
nets or clock. The scan chains are stitched before the field exists, and no
spare flop is ever on a chain.

Using a spare
~~~~~~~~~~~~~

A metal-only change picks the nearest spare of the type it needs from the
spare list (views/1.3.1/acm_backend_spares.csv: name, cell, x, y and cluster,
x and y at the cell's lower-left corner in um). It takes the spare's inputs
off the tie nets and wires them, and its output, in the routing layers
alone. A spare flop keeps its clock. It takes its reset from the nearest
register on the same reset net, by RESET_B or SET_B, and stays off the scan
chains with SCE and SCD on the tie unless the change stitches it. The change
lists every spare that it uses, with the pins that it moves, because the
sign-off's frozen check must hold every other cell, and the base layers, as
they stand.

Checks
~~~~~~

Three of the project's own checks cover the field.

The floorplan check (``make check_floorplan``) reads the placed design and
the scan shift run (``make scan-shift``) a placed or final netlist. Both
count the spare flops apart from the scan flops, and each fails when a chain
passes through a spare flop or a spare flop's SCE or SCD is off its own
cluster's LO net. The floorplan check also fails when scan_en reaches a
spare flop. The scan shift run fails unless the flops that the chains shift
equal the scan flops without the spares, and prints both counts.

The field measurement (``make spare-field``) reads the final database,
writes build/pnr/reports/spare_field.rpt and the spare list, and fails on
any breach of these rules:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - clusters
     - every cluster holds exactly its 14 cells, by name and master, all
       placed
   * - inputs
     - every gate input and the flops' D, SCD and SCE on the cluster's low
       net, driven by LO; RESET_B and SET_B on its high net, driven by HI;
       the tie nets reach no cell outside the cluster
   * - outputs
     - no spare output has a load
   * - ``dont_touch``
     - on every spare gate and tie cell
   * - clock
     - each spare flop's CLK reaches its region's clock port through buffers
       and an even number of inverters alone, never a clock gate
   * - scan
     - no spare flop's Q drives an SCD pin
   * - coverage
     - from every placed standard cell other than taps, fill and decap, the
       gaps included, the nearest spare of each of the 11 spare cells lies
       at most 175 um away, as the Manhattan distance between cell centres
   * - size
     - spares at most 3% of the design's cells and 2% of their area, the
       design's cells being every standard cell other than taps, fill and
       decap

A spare that a change has taken (build/pnr/spares_used.txt) is held to its
cell, place and ``dont_touch`` alone. The coverage counts it as laid, and
the report gives each type's largest distance without the spares taken as
well.

Each check is seen to fail on a bad input. ``make spare-scan-bad-inputs``,
which CI runs, passes only if the floorplan check and the scan shift run
fail on a placed copy with a spare flop stitched into a chain and on one
with a spare flop's SCE on scan_en. ``make spare-bad-inputs`` adds the
field measurement without the cluster whose loss opens the largest hole
(``BAD=1``, or ``BAD=spare_<column>_<row>`` for one that you name) and on a
copy with eleven faults planted in eight clusters and both share limits cut
to 1% (``BAD=faults``). ``make signoff`` runs both.

Pin moves
---------

A change that only moves register pins from one signal to another, such as
the read resets that followed release 1.3, is made as a metal-only change on
the final design. eco/read_resets/moves.csv lists each pin with a reference
pin that carries its new signal. Synthesis reads the sources from before the
change (with eco/read_resets/before.patch applied), which gives release
1.3's netlist and final design exactly (8_finish), and eco/apply_moves.py
moves the pins in the synthesized netlist (build/synth/acm_backend_moved.v,
the netlist of record) and in the placed one. The equivalence checks prove
both against the sources.

The stage 8_moves (flow/pin_moves.tcl) adds, removes, moves and resizes no
cell, and fails if one has changed. The new signal is a buffered tree after
repair, so each pin joins the net of that tree whose driver stands nearest.
A buffer of the old tree that fed only moved pins stays, driving nothing.
The changed nets are routed globally. Where one is then over the slew or
capacitance limit, the loads that the change added to it and that stand
farther from the driver than half the farthest move behind a spare buffer:
the free ``buf_4`` spare whose longer leg, driver to spare or spare to the
loads' centre, is shortest. Its input leaves the cluster's tie. This repeats
for at most three rounds, and then only the changed nets are routed again,
with the fill in place. The stage writes the spares that it took to
build/pnr/spares_used.txt. The spare checks wire those apart, the field's
coverage counts them as laid and reports it without them as well, and the
spare list leaves them out. The sign-off's frozen check compares the result
with 8_finish: the same cells in the same places, fill included, the same
clock tree, ports, pins and outline.

Functional ECO
--------------

A late change to a block whose layout is already in the chip is made as a
functional ECO on its routed database. The frozen design's RTL, scripts and
views stay as they are, so that make still rebuilds that database, and the
change comes as an RTL patch and a test patch that make applies to a copy
of the sources. The ECO copies the cones of the changed registers from a
synthesis of the patched copy into the routed database. Its netlist is
proved equal to a reference netlist, which is the start's synthesized
netlist with the same cones spliced in, so that logic outside the patch
keeps the structure that the layout implements. eco/eco.mk holds the steps.

Settings
~~~~~~~~

An ECO names its inputs in make variables. They have no defaults, because
each belongs to one change. You set them in a make file named by
``ECO_SETTINGS`` (tests/eco/settings.mk is an example) or on the command
line. A target stops with the name of the first setting that it needs and
finds empty, and a rule runs again when a setting that it reads changes.

.. list-table::
   :header-rows: 1

   * - Variable
     - Content
     - Needed by
   * - ``ECO_START_CONFIG``
     - the sign-off configuration whose final database the ECO starts from.
       Its ``files.synth`` is the base netlist, and the database beside its
       ``files.def`` (``.odb`` for ``.def``) is the start database
     - eco-points and every step after it
   * - ``ECO_RTL_PATCH``
     - the RTL patch, applied to the copy with ``-p1``
     - every step
   * - ``ECO_TESTS_PATCH``
     - the patch of the bench, the model and the case generator
     - eco-source
   * - ``ECO_REGISTERS``
     - the registers whose next state the patch changes and the registers
       that it adds, by hierarchical name, ``*`` allowed
     - eco-registers-check and every step after it
   * - ``ECO_PREFIX``
     - the prefix of the cells and nets that the reference build copies
     - eco-reference and its bad inputs
   * - ``ECO_SETUP_MARGIN``
     - the setup margin in ns that the ECO stage's repair aims at, a little
       above the start layout's worst setup slack at ss
     - eco-layout
   * - ``ECO_SYNTH_SDC``
     - optional constraints for the synthesis of the patched copy, in place
       of the functional constraints, for example a tighter bound on the
       patch's cones, whose cells go into a finished layout
     - eco-synth
   * - ``ECO_LAYOUT_NETLIST``
     - the netlist that the plan is made on, by default the start
       database's. The ECO stage stops on a plan made on another netlist
     - eco-plan
   * - ``ECO_DIR``
     - the ECO's folder, build/eco by default
     -

For an ECO on this tree's layout, ``ECO_START_CONFIG`` is
signoff/acm_backend.toml. The base netlist is then build/synth/acm_backend_moved.v
and the start database build/pnr/final.odb, which make builds on the way. An
ECO on an earlier release's layout, or on another ECO's, names that
configuration, whose ``files.synth`` is, for an ECO, its reference netlist.
Those files are built at that configuration's commit, and make stops if
they are missing.

Steps
~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - eco-source, eco-synth
     - The patched copy is made in the ECO's folder. Each patch must apply
       with no offset or fuzz, and the RTL and the tests are patched in two
       steps, so that a change to the tests alone leaves the synthesis and
       the layout as they are. The patched RTL goes through the release's
       synthesis script. This synthesis is the source of the patch's cells
       and the one independently synthesized netlist that the ECO's netlist
       is proved against.
   * - eco-points
     - The base and the synthesis of the patched copy are both cut at every
       register, latch, clock gate and macro (eco/cut_registers.py), so that
       each output pin becomes an input and each input pin an output of the
       same name on both sides. The equivalence checker compares the two cut
       netlists point by point, which compares each register's data, enable,
       clock and reset pins, each macro input pin and each output. The
       points that differ are the changed points. A point that the checker
       leaves open, any exit code but equal or not equal, or a list as long
       as the job lets it report fails the step.
   * - eco-registers-check
     - ``ECO_REGISTERS``, expanded on the patched synthesis, must equal the
       registers of the changed points. A changed output or macro pin fails
       the check, since the plan copies register cones only.
   * - eco-reference
     - eco/build_reference.py reads only the base, the synthesis of the
       patched copy and the changed points. It copies each changed and added
       register and its fan-in cone back to registers, macros, ports and
       constants, by register name, with ``ECO_PREFIX`` on copied gates and
       nets, since both syntheses number their cells from the same counter.
       A copied register keeps its name and drives the base's nets. The
       base's gates that no load reads are then removed, found by load count
       on the rewired base. The build stops on a removed cell that a load
       still reads, an input that nothing drives, a net with two drivers, a
       name used twice and a cone that reads a register that neither the
       base nor the list has. The result is compared with the synthesis of
       the patched copy as in eco-points and must equal it at every point,
       or make deletes it.
   * - eco-reference-bad-inputs
     - The reference build runs on bad inputs, and each must stop it with
       its own message: a live cell listed for removal, an empty prefix, the
       changed points without an added register, ``ECO_REGISTERS`` without
       its first pattern (for the register check), a base with a gate
       deleted and a base with a net driven twice. Then the changed points
       without their first changed register must give a reference that the
       closing comparison rejects.
   * - eco-prove-reference
     - The reference is proved equal to the patched RTL, as a whole, with
       scan held off, by the project's equivalence checker. The reference and
       the ECO share the changed points and the cones, so a fault there would
       be in both, and the ECO's sign-off runs only after this proof passes.
   * - eco-plan
     - eco/plan_patch.py plans the patch on the layout's netlist: the cone
       cells to copy, the flops to add, the register pins to rewire and the
       cells left dead, antenna diodes included. A register pin that the
       layout already drives from the same register or port through buffers
       keeps its wiring and its hold buffers. The added flops and the dead
       cells are also written as the frozen check's exceptions
       (frozen_except.toml).
   * - eco-layout
     - The ECO stage (eco/functional_eco.tcl, then eco/eco_sizing.tcl) runs
       on the start database. It removes the dead cells and places the new
       cells in free sites at the centre of what they connect to, with every
       existing cell locked. Each new flop is a scan flop on a leaf of its
       own clock driven by a clkbuf_8 or clkbuf_16, and is stitched into a
       chain of its domain. Only the new cells and nets are repaired, the
       touched nets are routed again, and after extraction a second session
       sizes up the patch's drivers of any pin over the slew or capacitance
       limit.
   * - eco-gds, eco-views, eco-corner-reports, eco-picture
     - the ECO's GDS, its views and corner reports by the release's rules,
       and a picture of the patched region
   * - eco-equiv-final, eco-equiv-fresh, eco-scan-shift,
       eco-xcheck-netlist, eco-check-views
     - the own checks: the ECO's netlist against the patched RTL and against
       the synthesis of the patched copy, the scan shift through every
       chain, the four-state check on the reference netlist and the view
       check

The ECO stage adds cells, so its change reaches every layer at the patch's
sites, and it does not use spare cells. An ECO also needs a sign-off
configuration of its own: it includes the locked limits, names the
reference netlist as ``files.synth`` and the ECO's database as
``files.def``, and has a ``[frozen]`` table whose start is the start
database, with the plan's exceptions. Its sign-off target runs
eco-prove-reference ahead of the command and the own checks after it.
Release 1.2.1's configuration and target, at tag ``v1.2.1``, are an example.

Test ECO
~~~~~~~~

So that the steps are tested on inputs that this tree builds, CI runs them
on a test ECO. tests/eco/rtl.patch lets the AXI slave take a waiting read
first after each write, which adds the flip-flop ``read_turn``, and
tests/eco/settings.mk names signoff/acm_backend.toml as the start. After the
proof of the synthesized netlist, make ci runs eco-registers-check,
eco-reference, eco-reference-bad-inputs and eco-prove-reference, and after
placement it runs eco-plan on the placed netlist. The ECO stage and the
checks of the ECO's layout need a routed database, which CI does not build,
so CI does not run them. The test ECO has no test patch, so eco-source is
not run either.

.. list-table::
   :header-rows: 1

   * - Step
     - Result on this tree
   * - changed points
     - 42 pins on 40 registers: ``write_accept`` and ``s_axi_arready`` (D),
       ``word_address`` (10, D), ``write_data`` (27, DE) and the added
       ``read_turn`` (CLK, D, RESET_B), equal to the settings' list
   * - reference netlist
     - 26 cells copied, 17 gates of the base removed, 70,200 cells against
       the base's 70,190, equal to the patched synthesis at every point
   * - bad inputs
     - 7 of 7 stop with their own message, and the closing comparison finds
       ``s_axi_arready`` when it is left out of the changed points
   * - proof against the patched RTL
     - equivalent
   * - plan on the placed netlist
     - 49 register pins rewired, 27 cells to add, 39 cells left dead

Release 1.2 and 1.2.1
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 added the counter write-back as a functional ECO on release
1.1's routed database, and release 1.2.1 signed it off against a spliced
reference netlist. The steps above are theirs, with their values moved to
settings.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 and 1.2.1
   * - registers whose next state changes
     - 88: the three counters (48), ``write_accept``, ``s_axi_arready`` and
       ``s_axi_bvalid``, ``word_address`` (10) and ``write_data`` (27 bits,
       their enable)
   * - flip-flops added
     - ``counter_request`` (axi_clk) in chain 0 and ``counter_taken`` (clk)
       in chain 7, as scan flops
   * - cells added to the layout
     - 956 (604 cone cells, 2 flops, 350 repair and sizing cells), against
       at most 1,212
   * - cells removed from the layout
     - 184: 115 gates and 69 route-stage buffers; no cell moved or resized
   * - setup at ss, hold at ff
     - +0.711 and +0.146 ns, as release 1.1
   * - reference netlist of release 1.2.1
     - 104 changed points, 606 cells copied, 121 gates of the base removed,
       69,961 cells

Release 1.2 compared the ECO's netlist with a fresh synthesis of the
patched copy. Synthesis builds the flat design as a whole, and the small
patch gave 546 of the demapper's 552 product registers another structure,
so the sign-off command's equivalence check left 127 of them undecided and
the ECO did not sign off. Release 1.2.1 spliced the patch into release
1.1's synthesized netlist instead, and both configurations signed off. The
patched copy was synthesized with the counters' cones bounded to 6.5 ns,
because the patch's cells went into the finished AXI strip, where wires and
rebuffers added about 3 ns over synthesis's estimate. The block's own
synthesis has no such bound.

Release 1.3 applied the two patches to the sources (commit ``c9c426a``), so
they no longer apply, and the ECO's configuration ``acm_backend_eco``, its
patches, its views in views/1.2/ and its own make targets left the working
tree. Release 1.2.1's commit (tag ``v1.2.1``) keeps both configurations
and their make targets, and its recorded release run is its sign-off
(runs/, Counter write-back ECO, and Release run).
