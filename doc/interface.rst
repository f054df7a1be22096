acm_backend interface
=====================

This document gives what you see at every port and register of
``acm_backend``, cycle by cycle, fully enough to verify the block from. The
arithmetic behind the values is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, clk divided by two, rising edges aligned with clk
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``s_axis_sym_tvalid``
     - in
     - 1
     - clk
     - a symbol is present
   * - ``s_axis_sym_tdata``
     - in
     - 24
     - clk
     - Q in [23:12], I in [11:0], two's complement
   * - ``s_axis_sym_tuser``
     - in
     - 1
     - clk
     - first header symbol of a frame
   * - ``s_axis_sym_tlast``
     - in
     - 1
     - clk
     - last pilot symbol of a frame
   * - ``m_axis_llr_tvalid``
     - out
     - 1
     - clk
     - an LLR word is present
   * - ``m_axis_llr_tdata``
     - out
     - 48
     - clk
     - lane b in [8b+7:8b], the 6-bit LLR of label bit b sign-extended
   * - ``m_axis_llr_tkeep``
     - out
     - 6
     - clk
     - lanes in use, contiguous from lane 0
   * - ``m_axis_llr_tlast``
     - out
     - 1
     - clk
     - data symbol 1023 of the frame
   * - ``m_axis_llr_tuser``
     - out
     - 16
     - clk
     - [7:0] frame tag, [14:8] modcod, [15] data symbol 0 of the frame
   * - ``status_snr_valid``
     - out
     - 1
     - clk
     - frame report strobe
   * - ``status_snr``
     - out
     - 16
     - clk
     - the frame's SNR, unsigned Q10.6
   * - ``status_frame``
     - out
     - 8
     - clk
     - frame tag of the report or of the aborted frame
   * - ``status_modcod``
     - out
     - 7
     - clk
     - the frame's decoded modcod
   * - ``status_header_error``
     - out
     - 1
     - clk
     - with status_snr_valid: the frame is not demapped
   * - ``status_frame_aborted``
     - out
     - 1
     - clk
     - abort strobe
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - both
     -
     - axi_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data, no prot
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, low in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, each the last flip-flop of its chain

Every output is driven by a register. Outside a strobe, ``status_snr``,
``status_frame``, ``status_modcod`` and ``status_header_error`` are 0, and
outside tvalid the LLR port's other outputs are 0.

Symbol input
------------

The input has no tready. A symbol is taken at each rising clk edge at which
tvalid is high, and tvalid can fall at any point. Symbols are counted from 0
at each symbol with tuser.

* A symbol with tuser opens a new frame as symbol 0, and takes the next frame
  tag. The tag counts from 0 after core reset and wraps at 256. tlast on a
  symbol with tuser is ignored.
* A frame is complete when its symbol 1119 has tlast.
* A frame is aborted when a symbol with tuser arrives before it is complete,
  when tlast comes on any other symbol, or when symbol 1119 lacks tlast. An
  aborted frame is reported once, is never demapped, and its buffer half is
  overwritten.
* Symbols that arrive while no frame is open are dropped.

LLR output
----------

A complete frame whose header is good and whose table entry is valid is
demapped. Its 1,024 LLR words appear in 1,024 consecutive cycles, the first
in cycle 33, where cycle 0 is the cycle in which its last pilot was at the
input port. Lanes follow the constellation:

.. list-table::
   :header-rows: 1

   * - Constellation
     - tkeep
   * - QPSK
     - 6'b000011
   * - 8PSK
     - 6'b000111
   * - 16APSK
     - 6'b001111
   * - 32APSK
     - 6'b011111
   * - 64APSK
     - 6'b111111

Unused lanes are 0. tuser[15] is set on data symbol 0 and tlast on data
symbol 1023. Each LLR lies in [-31, 31] and a positive value favours bit 0.

Frame reports
-------------

Each complete frame gives one report: ``status_snr_valid`` is high for one
cycle, exactly in cycle 40, with the frame's tag, decoded modcod and SNR. In
the same cycle ``status_header_error`` is 1 when the frame is not demapped:
its header is in error, its table entry was not valid at capture, or the entry
holds a reserved constellation code.

Each aborted frame gives one abort report: ``status_frame_aborted`` is high
for one cycle with the frame's tag, and the other status outputs are 0. The
event that ends a frame is taken at the input port in some cycle c, and the
report is at the status ports in cycle c + 3.

A frame report and an abort report can fall in one cycle, for example when a
new frame is aborted about 40 cycles after the previous frame completed. The
frame report then goes first, and the abort waits in a one-entry register and
follows in the next cycle. Aborts that keep arriving every cycle each pass
through that register one cycle late, until a cycle without an abort lets it
drain.

Ring table capture
------------------

About 320 cycles into a frame the block fetches the table entry of the
decoded modcod in two beats over a 32-bit bus. Let E be the clk edge two
cycles after the one at which the input register takes the frame's symbol
320. Word 0 is captured at E and word 1 at the clk edge after E.

The frame uses the entry, and its valid bit, as committed by the axi_clk edges
before E. A commit that falls on edge E or on the edge after it is held for one
axi_clk cycle, so that the frame gets the whole old entry and never half of
each. The write response of a held commit waits until the commit is done.

AXI4-Lite slave
---------------

The slave handles one transaction at a time. A write is accepted, with
awready and wready high together for one cycle, once both awvalid and wvalid
are high. bvalid follows and stays high until bready. A read is accepted with
arready, and rvalid follows with the data and stays high until rready. A
write and a read that are both waiting are taken one after the other, the
write first. Every response is OKAY. wstrb and address bits 1:0 are ignored: every
access is a whole word. Reads of unmapped addresses return 0, and writes to
read-only or unmapped addresses are ignored. A write to a ring table entry or
a frame counter is answered one axi_clk cycle later than other writes, and a
held commit one cycle later still (see Ring table capture).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000 + 8m
     - ENTRY_W0[m]
     - RW
     - none
     - word 0 of modcod m's entry: [11:0] radius 0, [23:12] radius 1,
       [26:24] constellation code; read: [31] valid
   * - 0x004 + 8m
     - ENTRY_W1[m]
     - RW
     - none
     - word 1: [11:0] radius 2, [23:12] radius 3
   * - 0x400
     - CONTROL
     - RW
     - 0x0000_0400
     - [15:0] HDR_MIN, the header decision threshold
   * - 0x404
     - FRAMES_DEMAPPED
     - RW
     - 0
     - [15:0] count of frames demapped, wrapping; a write subtracts
   * - 0x408
     - FRAMES_ABORTED
     - RW
     - 0
     - [15:0] count of aborted frames, wrapping; a write subtracts
   * - 0x40C
     - HEADER_ERRORS
     - RW
     - 0
     - [15:0] count of complete frames not demapped, wrapping; a write subtracts
   * - 0x410
     - LAST_REPORT
     - RO
     - 0
     - the last frame report: [15:0] SNR, [23:16] frame tag, [30:24] modcod,
       [31] header error
   * - 0x440 + 4i
     - FACTOR[i]
     - RO
     - 0x800
     - [11:0] ring tracker factor i (i = 0 to 10), Q1.11

Bits outside the fields read as 0. Radii are unsigned Q2.10 in units of
the pilot amplitude. A write to any ENTRY_W0 goes to one staging register
that every entry shares. A write to ENTRY_W1[m] commits the word last
written to any ENTRY_W0 and word 1 together, and sets the entry's valid bit,
on the axi_clk edge after the one at which the write handshake completes,
unless the commit is held (see Ring table capture). A read returns the
committed entry, and 0 where the entry is not valid.
A read returns each register as it stands in the clk cycle before the edge
at which the read handshake completes, so it gets the value from before any
write that is accepted with it or after it. The counters and LAST_REPORT
change in the cycle in which the report that they count appears at the
status ports, and FACTOR after the frame's last LLR word, at the latest 100
cycles after it. The counters, LAST_REPORT and FACTOR belong to the core
domain: they follow core reset, and read as their reset values from the
first clk edge after rst_n falls until the core leaves reset.

Counter write-back
~~~~~~~~~~~~~~~~~~

From release 1.2, a write to FRAMES_DEMAPPED, FRAMES_ABORTED or
HEADER_ERRORS subtracts the written bits 15:0 from that counter, modulo
2^16; bits 31:16 are ignored. Release 1.1 ignores such writes and answers
them OKAY. To measure over an interval, read a counter, and at the end of the
interval read it again and write back the value read: the count then holds
exactly the events that came after the read, and none is lost. This holds
when no core reset comes between the read and the write-back. After a core
reset, read the counters again instead of writing back, because the reset
clears them and the write would subtract from the new count.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a report or abort reaches the status ports in the clk cycle of the
       deduction
     - it is counted in that same cycle
   * - a read accepted after the write's response
     - returns the new count or a later one
   * - axi_rst_n asserted before the write handshake completes
     - no deduction and no response
   * - axi_rst_n asserted after the handshake completes
     - the deduction is made, and the response is lost to the reset
   * - a write while the core is in reset, or whose deduction falls on one
       of the first four clk edges counted from the first edge that sees
       rst_n high
     - accepted and answered, with no effect on the counters (from the
       fifth edge the deduction acts)

The deduction acts on the first clk edge after the edge at which the
handshake completes, one clk edge before bvalid rises, and the count never
changes between clk edges. The specification gives the timing edge by edge.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - rst_n
     - 4 clk cycles
     - every frame in flight, the frame tag, the buffer halves, the ring
       factors (to 1.0), the counters and LAST_REPORT
     - the ring table, CONTROL
   * - axi_rst_n
     - 4 axi_clk cycles, with axi_clk running
     - the AXI slave, CONTROL, the staging register and every valid bit
     - the table data, the core domain

Both resets assert asynchronously. CONTROL and the entries' valid bits take
their reset values on the first axi_clk edge after axi_rst_n falls, so the
core never sees them change between edges. While rst_n is low, symbols are dropped,
and the LLR and status outputs stay low. A frame that is being demapped when
rst_n falls is cut off, and its remaining LLRs never appear. While axi_rst_n
is low, awready, wready, arready, bvalid and rvalid are low. A reset of one
domain alone leaves the other domain working: frames go on through an AXI
reset and use the entries as they stand, and a frame whose entry is cleared
before its capture edge is reported as not demapped.

After rst_n rises, the first symbol taken is the one at the input port at the
third rising clk edge, counted from the first edge that sees rst_n high.
A frame whose tuser came earlier is lost. After axi_rst_n rises, the slave's
ready outputs are first high after the third rising axi_clk edge, so the
first AXI handshake can complete at the fourth. A request that is already
waiting gets its ready right after the third edge.
