acm_backend integration notes
=============================

``acm_backend`` is delivered as a hard block with its GDS, LEF, Liberty views
for each corner, netlist, SPEF and an SDC for each mode. This document tells
you what the block needs from the chip around it. It describes release 1.1,
whose layout is the one signed off on commit ``42e8037``; release 1.1 keeps
release 1.0's RTL, outline, banks and pins and rebuilds the clock trees
(acm_backend release 1.1). Release 1.2 is an ECO on release 1.1's layout that
adds the counter write-back; what it changes for the chip is in Release 1.2
at the end of this document.

Clocks
------

The block takes clk (80 MHz) and axi_clk (40 MHz) at two ports. axi_clk must
be clk divided by two, with its rising edges aligned to clk's. The block
times every path between the two clocks as a synchronous crossing, so their
alignment at the ports is a requirement:

.. list-table::
   :header-rows: 1

   * - Requirement
     - Value
   * - skew between the clk and axi_clk ports, either direction
     - at most 0.1 ns at every corner
   * - clk period, func mode
     - at least 12.5 ns
   * - scan shift clock on both ports, shift mode
     - at least 50 ns

The block's SDC adds the 0.1 ns to the setup and hold uncertainty of every
path between the two clocks. A larger skew on the chip is not covered by the
block's sign-off. Note that the limit is on the ports, so the chip's tree
must deliver both clocks to the block's north edge within 0.1 ns of each
other at every corner, in either order.

Insertion delay
~~~~~~~~~~~~~~~

Each clock has its own tree inside the block, from a root buffer at its pin
to every flip-flop, clock gate and bank. The Liberty models carry the
insertion delay as the clock-tree path of each clock pin, which your clock
tree tool reads for balancing. The table gives the rising-edge figures of
the models at zero input slew (the chip's slew adds a few ps, as the tables
show), which carry no on-chip variation, and the mean arrival at the
registers that the sign-off run measured. The sign-off figure is higher
because it includes the port's driver (a sky130_fd_sc_hd__buf_4) and the 5%
late derate. Without either, the mean at ss is 2.99 ns for clk and 3.13 ns
for axi_clk (flow's reading of the slow view's SPEF).

.. list-table:: Insertion delay, release 1.1, routed design of ``42e8037``
   :header-rows: 1

   * - Corner
     - clk, model min to max
     - clk, sign-off mean
     - axi_clk, model min to max
     - axi_clk, sign-off mean
   * - ss 1.60 V 100 C
     - 2.80 to 3.00 ns
     - 3.08 ns
     - 2.91 to 3.22 ns
     - 3.16 ns
   * - tt 1.80 V 25 C
     - 1.54 to 1.67 ns
     - 1.73 ns
     - 1.59 to 1.75 ns
     - 1.74 ns
   * - ff 1.95 V -40 C
     - 1.02 to 1.10 ns
     - 1.14 ns
     - 1.04 to 1.15 ns
     - 1.15 ns

The insertion moved from release 1.0, whose figures were, at ss, clk 3.54 to
3.69 ns in the model and 3.94 ns at sign-off, and axi_clk 3.12 to 4.22 ns and
3.69 ns. A chip balanced to release 1.0 would clock its registers about
0.7 ns after the block's clk registers at ss and eat that much of the
5.0 ns symbol input budget and of the hold margin at ff: re-balance the
chip's trees and re-time the chip on the 1.1 models.

Balance the chip's registers that talk to the block's ports against these
figures. The block's port budgets count from its own register clock pins,
so a chip register that is clocked earlier than the block's insertion delay
eats into the block's input budget and adds to its output budget. The
block's registers at the ports lie within 0.10 ns of their clock's mean
arrival at ss (sign-off port skew, 0.21 ns in release 1.0). The two trees are
balanced against each other: the registers at the two ends of every path
between clk and axi_clk are clocked within 0.21 ns of each other at ss and
0.05 ns at ff (``make corner_reports``).

Resets
------

rst_n and axi_rst_n are asynchronous, active low, and synchronized inside the
block. Hold rst_n low for at least 4 clk cycles and axi_rst_n for at least 4
axi_clk cycles, with the clocks running. Either can be asserted and released
at any time, in any order, and without the other. The reset rules seen at
the ports are in the interface specification.

Each reset port drives only the two flip-flops of its synchronizer in the
functional mode, and the block's constraints bound the wire from the pin to
them at 2.5 ns. The chip needs no timing on the reset nets beyond its own
reset release. In test mode (test_mode high) the synchronizers are bypassed,
so each reset reaches every flip-flop of its domain within 10 ns. Hold the
resets inactive while the chains shift.

Pins
----

Symbols enter on the west edge and LLRs leave on the east edge, so the block
sits in the data flow between the equalizer (west) and the LDPC decoder
(east). AXI, status, clocks and resets are on the north edge, with the
clocks and resets at its centre. Side pins are on met3 at a 2.72 um pitch and
north pins on met2 at 1.84 um. Buses run from bit 0 in the order given.
Every data input and output that switches meets a buffer of its own beside
its pin, so the chip sees one small load on each input and one driver on each
output; clk and axi_clk reach their trees' root buffers. The sign-off
constraints drive the inputs from a sky130_fd_sc_hd__buf_4 and load each
output with 10 fF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Pins
   * - west
     - north to south, centred on the channel
     - ``s_axis_sym_tvalid``, ``s_axis_sym_tuser``, ``s_axis_sym_tlast``,
       ``s_axis_sym_tdata[0:23]``, ``test_mode``, ``scan_en``, ``scan_in[0:15]``
   * - east
     - north to south
     - ``m_axis_llr_tvalid``, ``m_axis_llr_tlast``, ``m_axis_llr_tkeep[0:5]``,
       ``m_axis_llr_tuser[0:15]``, ``m_axis_llr_tdata[0:47]``, ``scan_out[0:15]``
   * - north, west half
     - west to east
     - ``s_axi_awaddr[0:11]``, ``s_axi_awready``, ``s_axi_awvalid``,
       ``s_axi_wdata[0:31]``, ``s_axi_wready``, ``s_axi_wstrb[0:3]``,
       ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_bresp[0:1]``, ``s_axi_bvalid``
   * - north, centre
     - west to east, 9.2 um apart
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``
   * - north, east half
     - west to east
     - ``s_axi_araddr[0:11]``, ``s_axi_arready``, ``s_axi_arvalid``,
       ``s_axi_rdata[0:31]``, ``s_axi_rready``, ``s_axi_rresp[0:1]``,
       ``s_axi_rvalid``, ``status_snr_valid``, ``status_snr[0:15]``,
       ``status_frame_aborted``, ``status_header_error``,
       ``status_modcod[0:6]``, ``status_frame[0:7]``

The pin order file (Hand-off views) gives the layer, centre and place along
its edge of every pin, for your floorplan scripts.

Scan
----

The block has full scan in 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. In the shift mode (test_mode and scan_en high, resets held
inactive) the tester drives clk and axi_clk with the same waveform at
20 MHz (a 50 ns period) or slower, and each chain shifts one flip-flop per
rising edge. test_mode high bypasses the reset synchronizers and must stay
high for the whole test. scan_en high enables every clock gate, so the gated
registers shift too. In the functional mode both pins must be held low. No
chain mixes the two clock domains and every flip-flop takes the rising edge, so
the chains need no lockup latch.

The shift mode is signed off at 20 MHz with every scan input and output given
10 ns of the period on the tester side. The scan pins are idle in the
functional mode, where each has a 2.5 ns budget on the chip's side.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock port
     - Flip-flops per chain
   * - 0, 1, 3, 5
     - axi_clk
     - 976
   * - 2, 4, 6
     - axi_clk
     - 977
   * - 7 to 14
     - clk
     - 904
   * - 15
     - clk
     - 905

The final netlist was flushed through all 16 chains (14,972 flip-flops) in a
simulation of the shift mode in the sign-off run of ``42e8037``.

Power
-----

The block has one supply, VPWR at 1.8 V, and ground VGND. Signals use li1
to met4 only, and met5 carries the block's own grid.

The grid is horizontal met5 straps 3.2 um wide, which alternate between VPWR
and VGND at a 13.6 um pitch (27.2 um for each net) and run the full width of
the die, over the banks too. Vertical met4 straps at a 27.14 um pitch join
them to the met1 rails of the standard cells, and the banks' met4 supply
pins (vccd1 and vssd1) are joined to the met5 straps above them. Every met5 strap ends in a
pin 5 um long at the west and at the east edge. That gives each net 57 pins
on each edge, 114 in all, listed with their centres in the pin order file.

Feed the block at its met5 pins on both edges. The chip can abut its own met5
straps to them or run met5 over the pins. The static IR drop below assumes an
ideal supply at every one of the 114 pins of each net. A block fed from one
edge only, or through fewer pins, was not analysed.

.. list-table:: Power and IR drop, sign-off run of ``42e8037``
   :header-rows: 1

   * - Figure
     - Value
   * - total power, typical corner, workload test
     - 147.9 mW (64.6 mW of it in the eight banks, 15.8 mW in the clock trees)
   * - mean current per rail
     - 82 mA (VPWR in, VGND out), about 0.7 mA per met5 pin
   * - largest current in one grid segment
     - 2.9 mA on VPWR, 3.2 mA on VGND
   * - worst static IR drop, VPWR
     - 4.35 mV (0.242%), limit 2%
   * - worst static IR drop, VGND
     - 4.39 mV (0.244%), limit 2%

The banks are counted at the power that their typical Liberty view gives
and at least the 5 mW each that the requirements assume, with all eight
active. The activity comes from a simulation without cell delays, so glitch
power is left out. Peak currents and dynamic drop were not analysed. The
worst drop lies at a clk tree buffer near the centre of the channel
(1,118 um, 631 um), the point farthest from both edges.

Hand-off views
--------------

``make views`` writes the block's views into build/pnr/views/ from the final
database.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``acm_backend.gds``
     - layout, cells and banks merged, pins on the drawing datatype
   * - ``acm_backend.lef``
     - abstract with every pin, antenna areas, and the occupied layers as
       obstructions
   * - ``acm_backend.v``
     - final netlist without fill, decap and tap cells
   * - ``acm_backend_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C,
       each written in a session of its own
   * - ``acm_backend_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics extracted with the maximum, nominal and minimum rules
   * - ``acm_backend_func.sdc``, ``acm_backend_shift.sdc``
     - the constraints of each mode as the timer reads them after the tree
   * - ``acm_backend_pins.csv``
     - the pin order file, one row for each pin shape
   * - ``SHA256SUMS``
     - checksums of the GDS, the netlist and the three SPEF files

The timing models are written from constraints without the port drivers,
because a driver in the model would be counted again at the chip level. The
bank macros' own timing is typical only, so every figure through them is an
estimate.

The models' delay arcs (clock to output) carry no on-chip variation, while
their setup and hold values already include it. Time the block at the chip
level with the same 5% cell delay derate as the block's constraints, applied
to cell delays and not to checks, or its outputs will look faster than they
are.

Committed views
~~~~~~~~~~~~~~~

The folder views/ at the top of the repository holds copies of the text views
(the LEF abstract, the three Liberty models, the two SDC files and the pin
order file) and SHA256SUMS. The GDS, netlist and SPEF are not committed, and
SHA256SUMS records which of them were built with the committed views.

After every change to the layout, run ``make views-commit``, which builds the
views and copies them into views/, and commit views/ with the change. The
sign-off command compares each committed text view with the one built from
the layout and fails if they differ. SHA256SUMS is compared in the same way,
so the GDS, netlist and SPEF files that a run builds are shown to be the ones
named there. The views carry no date, path or tool release, and the GDS is
written without time stamps, so the same layout gives the same files.

Pin order file
~~~~~~~~~~~~~~

``acm_backend_pins.csv`` is written from the final database. It has a header
line and one row for each pin shape, so the supply ports have a row for each
of their met5 pins. Coordinates are in the block's own frame, with the die's
lower-left corner at the origin.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``name``
     - port name, with the bit index of a bus (``s_axis_sym_tdata[3]``)
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``use``
     - ``signal``, ``power`` or ``ground``
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``, the die edge that the pin
       touches
   * - ``layer``
     - metal layer of the pin
   * - ``x_um``, ``y_um``
     - centre of the pin, in um
   * - ``order``
     - position along the edge, from 1. The north and south edges count from
       the west end, the east and west edges from the south end.

``make views`` fails, and writes no file, if a port has no pin or a pin does
not lie on exactly one die edge.

View check
~~~~~~~~~~

``make check-views`` checks the Liberty models and the LEF abstract against
the final netlist at the slow, typical and fast corners. For each corner it
runs two sessions:

* a flat run of the final netlist with that corner's SPEF, under the block's
  functional constraints;
* a chip-level run of a small top (tests/views/view_top.v) that holds one
  instance of the block as its LEF abstract and that corner's model, under
  the same constraints, so its ports have the same drivers, loads and
  budgets.

It prints the setup and hold slack of every port in both runs and their
difference, with the logs in build/check_views/. It fails if a port is
missing from the netlist, the model, the abstract or the top, if a slack is
timed in one run only, or if any slack differs by more than 20 ps.

The tolerance is 20 ps because the model stores each arc as a table over
input slew and load, and gives each pin one capacitance in place of its wire
and port buffer, so its delays can differ from the flat run's by the
interpolation. That is less than half of the 50 ps hold uncertainty.

The block's budgets count from the clock arrival at a register inside the
block, which the abstract does not contain. The chip-level run therefore sets
each port's input or output delay to the absolute time that the flat run
used, so both runs see the same budget and only the block's own timing
differs.

rst_n and axi_rst_n are bounded by a set_max_delay that ignores clock
latency. No Liberty arc can carry that bound, because the model folds the
clock tree into its checks, so both runs drop it and time the two resets
against their clocks. The check then covers the resets' arcs but not the
bound, which lies inside the block and is met in its sign-off.

``make check-views BAD=1`` checks a copy of the slow model in which the
clock-to-output delays of ``m_axis_llr_tdata[3]`` are scaled by 1.1, and must
fail.

Bank select
-----------

The 64 Kbit frame buffer is eight 256x32 SRAMs, in two rows of four. Banks
0 to 3 form the north row and banks 4 to 7 the south row, each with its data
pins facing the channel between the rows, where the logic sits.

Each bank has its own 24-bit read register (I and Q) and read clock gate.
They are fixed beside the bank's dout0 pins before placement, on the channel
rows next to the bank, and every one of the 192 flip-flops ends within
58.3 um of its pin (bank 7's farthest; the other banks' within 31.4 um). The
read from the bank's falling edge to that register's next rising edge is
then a short wire. Its worst setup slack is +5.136 ns at ss, and it would
fail only at 12.6 times the bank's own clock-to-data delay
(``make corner_reports``, layout of ``42e8037``).

The bank select is an AND-OR of the eight read registers, which runs along
the channel to a 24-bit select register at the demapper's input. Its flops
stand in the west half of the channel (x 490 to 999 um, y 424 to 862 um in
the block's frame), where the demapper's first stage starts. The select has
a whole clk cycle for up to 1.8 mm of wire from bank 3, and its worst setup
slack is +5.787 ns at ss (flow's extraction, same layout).

.. list-table:: Symbol 0 through the buffer, cycles after the last pilot
   :header-rows: 1

   * - Cycle
     - Stage
     - Where
   * - 7
     - read address register (SRAM address and select)
     - buffer control, west of the channel's centre (x 494 to 549 um, y 634
       to 800 um)
   * - 8
     - SRAM read, data after the falling edge
     - the bank
   * - 9
     - bank-local read register
     - beside the bank's dout0 pins
   * - 10
     - bank select register, the demapper's input
     - west half of the channel

The read register and the bank select take cycles 9 and 10, one cycle more
than a select ahead of a single register would. The first LLR leaves at
cycle 33, within the 44 that the requirements allow, so 11 cycles of margin
remain.

Read resets
-----------

The read resets are a metal-only change on release 1.3's layout. Every cell,
the fill and the clock trees stand as in release 1.3, and the sign-off's
frozen check holds them. 18 register pins move from the reset synchronizers'
outputs to the read resets (``fetch_hold``, ``fetch_word`` and the 16 bits
of CONTROL), and three spare ``buf_4`` cells now buffer some of those pins,
so 20 nets are routed again. The views are in views/1.3.1/. The LEF, the
pins and the pin order file are release 1.3's, and no value of the Liberty
models moved by more than 5 ps (4.5 ps at ss, 2.8 ps at tt, 1.6 ps at ff).
The func SDC names another register as the reference of some port budgets,
with the same budgets. The spare list leaves out the three spares taken
(``spare_2_9_buf1``, ``spare_3_5_buf1`` and ``spare_5_6_buf1``), so 1,537
spares remain.

For software, CONTROL now takes its reset value on the first axi_clk edge
after axi_rst_n falls, and a core reset no longer clears the table's commit
hold between edges (the interface specification, Resets).

Release 1.3
-----------

Release 1.3 replaces release 1.2.1 with a layout made again from synthesis.
The outline, the die, the pins with their shapes, layers and order, the
banks, the power grid's supply pins and the shift mode are release 1.1's
(``make check-pins`` compares the LEF and the pin order file with
views/1.1/), so the block drops into the chip's floorplan unchanged. The
register map and the counter write-back are release 1.2's. Every cell
inside has moved, so the timing models in views/1.3/ are new: re-time every
port and both clocks' insertion on them, at each corner, before you take
release 1.3 in place of 1.2.1.

Scan chains
~~~~~~~~~~~

The chains are stitched again on the new placement: 16 chains, 14,974
flops, seven on axi_clk in the strip (976 or 977 flops) and nine on clk (904 or 905), the longest 977 flops. The 220 spare flops are on no chain.

Spare cells
~~~~~~~~~~~

views/1.3/acm_backend_spares.csv lists the 1,540 spare cells with their
cells, places and clusters. A metal-only change to the block uses them as
the specification (Spare cells) describes, and comes back to the chip as a
new release of the block with the same base layers.

Release 1.2
-----------

Release 1.2 is a functional ECO on release 1.1's routed layout. The outline,
the pins and their order, the banks, the power grid and both clock trees are
release 1.1's, and no existing cell has moved. Its views were built from the
ECO's layout and committed in views/1.2/ beside release 1.1's in views/, and
release 1.2.1's commit (tag ``v1.2.1``) keeps them. Release 1.2.1 changes
only the reference netlist that the ECO is signed off against; its layout and
views are release 1.2's, byte for byte, so nothing below changes for the
chip.

Scan chains
~~~~~~~~~~~

The patch adds ``counter_request`` to chain 0, which grows to 977 flops, and
``counter_taken`` to chain 7, which grows to 905. The other chains, the scan
pins and the shift mode are release 1.1's, and the longest chain still has
977 flops (14,974 in all).

Register change
~~~~~~~~~~~~~~~

FRAMES_DEMAPPED (0x404), FRAMES_ABORTED (0x408) and HEADER_ERRORS (0x40C)
become read-write: a write subtracts its bits 15:0 from the counter, and its
response comes one axi_clk cycle later than a CONTROL write's, as a ring
table write's does. Software written
for release 1.1 that writes to these addresses must be checked, because the
writes were ignored before. The interface specification gives the rule.

Port timing of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The patch changes the AXI slave's handshake logic and the counters, so the
AXI ports' arcs move. The larger moves between the committed models of the
two releases are below (ss model, with the ff model in parentheses). Every
other arc moved by less than 0.09 ns at ss and 0.03 ns at ff, the clocks'
insertion by less than 0.04 ns, and clk's minimum period in the ff model from
3.97 to 4.03 ns.

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - Change from release 1.1
   * - s_axi_awready, s_axi_wready
     - clock to output
     - 0.39 ns (0.12 ns) later
   * - s_axi_bvalid, s_axi_arready
     - clock to output
     - 0.29 and 0.13 ns (0.08 and 0.04 ns) later
   * - s_axi_awvalid, s_axi_wvalid
     - setup
     - 1.00 and 0.84 ns (0.34 and 0.31 ns) less
   * - s_axi_arvalid, s_axi_bready
     - setup
     - 0.39 and 0.40 ns (0.13 and 0.17 ns) more
   * - s_axi_wvalid, s_axi_arvalid, s_axi_bready
     - hold
     - 0.17, 0.19 and 0.51 ns (0.03, 0.04 and 0.15 ns) less
   * - s_axi_awaddr
     - setup, hold
     - setup 0.06 to 0.41 ns less, hold 0.04 to 0.42 ns more, by bit
       (0.03 to 0.16 and 0.04 to 0.15 ns)
   * - s_axi_araddr
     - setup, hold
     - from 0.34 ns less to 0.38 ns more, by bit (0.12 to 0.14 ns either
       way)

The figures compare views/acm_backend_*.lib with views/1.2/acm_backend_*.lib
at tag ``v1.2.1``.

Re-time the AXI interface on the 1.2 models. The block's own constraints are
met with the same margins as release 1.1 (setup +0.711 ns at ss, hold
+0.146 ns at ff), and the AXI ports still meet the 11.25 ns budget.
