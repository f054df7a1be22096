Read resets
===========

Two registers that the other clock domain reads reset straight from their
domain's synchronizer output. ``fetch_hold`` and ``fetch_word`` (clk) feed
the ring table's commit hold and every entry's clock gate on axi_clk, and
``hdr_min`` (CONTROL, axi_clk) feeds the header decision on clk. A reset
that falls between clock edges cleared them between edges, which the other
domain could sample half done. The RTL now resets all three from the read
reset, the flip-flop after the synchronizer (``a4a5f64``), and release 1.3's
layout takes the change as a metal-only change on its final design. Unless
a run is named, figures are the flow's own reports at 8 threads.

Testbench check
---------------

``make reset-edges`` drops each reset alone between clock edges while the
crossing registers hold values other than their reset values, and fails on
any change of a watched register away from a rising edge of its own clock::

   reset_edges: 4 resets, 409 registers watched, 95 value changes checked, 20 of 20 conditions met, 0 AXI errors
   RESET EDGES PASS: 95 changes, none between clock edges

On the RTL before the change (``BAD=1``) it fails as it must::

   reset_edges: u_frame_control.fetch_hold changed between clk edges at 49734.550 ns, 3.300 ns after the last edge: 1 -> 0
   reset_edges: u_frame_control.fetch_word changed between clk edges at 49734.550 ns, 3.300 ns after the last edge: 1 -> 0
   reset_edges: u_frame_control.fetch_hold changed between clk edges at 54103.150 ns, 9.400 ns after the last edge: 1 -> 0
   reset_edges: u_axi_slave.hdr_min changed between axi_clk edges at 57584.550 ns, 3.300 ns after the last edge: 03ff -> 0400
   reset_edges: u_axi_slave.hdr_min changed between axi_clk edges at 69797.050 ns, 15.800 ns after the last edge: 03ff -> 0400
   RESET EDGES FAIL: 5 changes between clock edges, 0 conditions not met, 0 AXI errors

The check runs the RTL with zero delays. It cannot show a glitch or the
skew of a reset tree, tries each reset at two or three fixed offsets in one
traffic state each, never asserts both resets together or in test mode, and
most of the 409 watched registers never change in it (127 table entries are
never written). It does not check that the held commit lands whole after
the core reset; it checks only that the registers that decide it change on
clock edges.

A new layout, tried and dropped
-------------------------------

A layout of the changed RTL from synthesis was tried first, since it keeps
the flow in one piece. Synthesis of the changed sources gave another
netlist (69,875 cells against release 1.3's 70,810), and the flow's
outcome moved with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at ss (flow)
     - Result
   * - changed RTL, release 1.3's settings
     - -0.483 ns after four repair passes
     - the demapper's window start (``first_a``) took 11.1 ns of logic
       after the clock-to-output, against 9.6 ns in release 1.3
   * - ``first_a`` bounded to 10 ns in synthesis
     - -0.100 ns
     - the pilot CORDIC's y missed behind three full adders and a chain of
       single-fanout buffers
   * - CORDIC and partial products bounded too
     - +0.481 ns
     - sign-off (``--only slack,clocks,electrical``): setup +0.638 ns, but
       clk's tree came 0.5 ns later and port skew failed (0.633 ns on
       ``status_modcod[5]``, 23 of 209 port registers over 0.5 ns)

The change moves 18 reset pins and nothing else, so the work went to a
change on the design that release 1.3 signed off instead.

Metal-only change
-----------------

Synthesis now reads the sources with eco/read_resets/before.patch applied.
That netlist equals release 1.3's byte for byte, so the flow rebuilds
release 1.3's final design as 8_finish. eco/apply_moves.py moves the pins in
the synthesized netlist, which becomes the netlist of record and is proved
EQUIVALENT to the changed sources, and the stage 8_moves makes the change
on 8_finish (the specification, Pin moves).

A first version of the stage ran before fill, took out the three buffers
that the moves left without a load and added two ``buf_8`` cells (``9c3b763``).
It met every limit, but the spare field exists so that such a fix leaves the
base layers alone, so the stage was made metal-only (``1e74bd9``)::

   moves: u_frame_control.fetch_word$_DFF_PP0_/RESET_B from net133920 to net126023, driver 1017.4 um away
   moves: load_slew139679 drives nothing after the moves and stays
   moves: load_slew118283 drives nothing after the moves and stays
   moves: round 1, 2 changed nets over the slew or capacitance limit on global routes
   moves: spare spare_5_6_buf1 at (633.0, 952.0) um, between the driver and (96.6, 871.3), drives 1 loads of net126023
   moves: spare spare_2_9_buf1 at (246.6, 1346.4) um, between the driver and (282.1, 1303.3), drives 4 loads of net128558
   moves: round 2, 1 changed nets over the slew or capacitance limit on global routes
   moves: spare spare_3_5_buf1 at (386.9, 791.5) um, between the driver and (96.6, 871.3), drives 1 loads of moves_net_1
   moves: round 3, 0 changed nets over the slew or capacitance limit on global routes
   moves: 18 pins moved, 3 spare buffers taken, 20 nets to route again
   moves: 0 pins over the slew or capacitance limit at the end
   moves: detailed routes took 2 s and left 0 markers

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (8_finish)
     - Read resets (final)
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (sign-off frozen check); 20 nets rerouted
   * - spares taken
     - 0
     - 3 ``buf_4``; fetch_word sits behind two in series
   * - setup at ss, hold at ff (flow, extracted)
     - +0.611 / +0.181 ns
     - +0.611 / +0.181 ns
   * - recovery at ss, removal at ff, at the moved pins
     -
     - +6.933 / +0.672 ns
   * - pins over the slew or capacitance limit, router markers, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - buf_4's largest distance to a spare
     - 166.3 um
     - 166.3 um as laid, 219.9 um without the three taken

The spare field measurement was seen to fail on a bad list of taken spares
(a name that is no spare, and two taken spares left off): 5 failures.

Sign-off
--------

The record run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a
clean clone of ``477898d`` with an empty build folder, rebuilt synthesis,
the netlist of record, release 1.3's layout, the pin moves and the views
from the committed files in 93 minutes 42 seconds, beside a CI run, and
ended SIGNOFF PASS with 31 checks (:doc:`signoff_excerpts`, Read resets). Against
release 1.3's release run on ``617bde9``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release run)
     - Read resets (record run)
   * - checks passed; frozen
     - 31; not applicable
     - 31; 7 of 7, 0 cells added, removed, resized or moved, 20 nets
       rerouted
   * - setup at ss, hold at ff
     - +0.80481 / +0.17747 ns
     - +0.80482 / +0.17747 ns
   * - timed endpoints, excepted endpoints
     - 67,930, 2,200
     - 67,932, 2,204
   * - wire length
     - 4.9378 m
     - 4.9396 m
   * - clk mean arrival at ss, clock slew, port skew
     - 3.381 ns, 146.8 ps, 0.151 ns
     - 3.381 ns, 146.8 ps, 0.151 ns
   * - power, clock power, IR drop
     - 150.35 mW, 17.142 mW, 0.242%
     - 150.35 mW, 17.142 mW, 0.242%
   * - rtl points on random cycles
     - 603 of 45,522
     - 974 of 45,522

The sign-off times two more endpoints and counts four more under an
exception than in release 1.3; which ones was not traced. CI (19 steps)
passed on a clean clone of ``477898d`` in 20 minutes 23 seconds, beside the
record run.

What was not done: a new layout of the changed RTL (above); a run that
asserts both resets together; a gate-level simulation of the reset
sequence with delays.
