Sign-off excerpts
=================

Excerpts of the whole sign-off run that ``make signoff`` made on commit
``17379fa``: every result rebuilt from the committed files, then
``signoff run signoff/acm_backend.toml`` in both modes (func and shift) on the
routed design, about 78 minutes at 8 threads. The verdict is SIGNOFF FAIL:
27 checks passed, and drc and electrical failed. Both misses stand in
signoff/pending. The project's own checks then ran in the same make signoff and
all passed (86.5 minutes in all)::

   SCAN SHIFT PASS: 16 chains, 14972 flops, 1177 cycles      (final netlist)
   equivalence: EQUIVALENT                                    (final netlist against the RTL, make equiv-final)
   check_x_after_reset: netlist: pass                         (synthesized netlist)
   check_floorplan: pass                                      (placed DEF)

Verdicts::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        14 of 14 items passed, 36 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  structure    7 of 7 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  macros       7 of 7 items passed, 183 s
   PASS  crossings    4 of 4 items passed, 383 s
   PASS  antenna      1 of 1 items passed, 383 s
   PASS  placement    4 of 4 items passed, 492 s
   PASS  equiv        6 of 6 items passed, 494 s
   PASS  parasitics   3 of 3 items passed, 590 s
   FAIL  electrical   12 of 19 items passed, 590 s
   PASS  slack        45 of 45 items passed, 603 s
   PASS  corners      12 of 12 items passed, 677 s
   PASS  exceptions   3 of 3 items passed, 984 s
   PASS  clocks       16 of 16 items passed, 986 s
   PASS  constrained  19 of 19 items passed, 987 s
   PASS  sdc          21 of 21 items passed, 988 s
   PASS  gatesim      20 of 20 items passed, 1040 s
   PASS  power        4 of 4 items passed, 1224 s
   PASS  routing      6 of 6 items passed, 1290 s
   PASS  mutants      2 of 2 items passed, 1496 s
   PASS  ir           2 of 2 items passed, 1547 s
   PASS  lvs          10 of 10 items passed, 2888 s
   PASS  rtl          7 of 7 items passed, 4056 s
   FAIL  drc          3 of 4 items passed, 4661 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL acm_backend (not signed off): 27 passed; failed: drc, electrical; not applicable: frozen, rebuilt, levels, faults, record

The failures::

   FAIL  electrical   12 of 19 items passed, 590 s
           fail slew/func/ss_100C_1v60: 548 pins over; worst u_ring_table.g_entry[65].u_gate.u_cell/SCE 1.282 ns (at most 0.5), u_ring_table.g_entry[76].u_gate.u_cell/SCE 1.28 ns (at most 0.5)
           fail slew/func/tt_025C_1v80: 166 pins over; worst u_ring_table.g_entry[65].u_gate.u_cell/SCE 0.7555 ns (at most 0.5), u_ring_table.g_entry[76].u_gate.u_cell/SCE 0.7534 ns (at most 0.5)
           fail slew/func/ff_n40C_1v95: 26 pins over; worst u_ring_table.g_entry[65].u_gate.u_cell/SCE 0.5069 ns (at most 0.5), u_ring_table.g_entry[1].u_gate.u_cell/SCE 0.5063 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 548 pins over; worst u_ring_table.g_entry[65].u_gate.u_cell/SCE 1.282 ns (at most 0.5), u_ring_table.g_entry[76].u_gate.u_cell/SCE 1.28 ns (at most 0.5)
           fail slew/shift/tt_025C_1v80: 166 pins over; worst u_ring_table.g_entry[65].u_gate.u_cell/SCE 0.7555 ns (at most 0.5), u_ring_table.g_entry[76].u_gate.u_cell/SCE 0.7534 ns (at most 0.5)
           fail slew/shift/ff_n40C_1v95: 26 pins over; worst u_ring_table.g_entry[65].u_gate.u_cell/SCE 0.5069 ns (at most 0.5), u_ring_table.g_entry[1].u_gate.u_cell/SCE 0.5063 ns (at most 0.5)
           fail port_buffers: 53 ports meet logic with no buffer or pad between: axi_rst_n, m_axis_llr_tdata[17], m_axis_llr_tdata[45], rst_n, s_axi_araddr[10] and 48 more
           note: 64 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   FAIL  drc          3 of 4 items passed, 4661 s
           fail rule/npc.2: 4 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (761.38, 746.80) in acm_backend, (115.54, 689.26) in acm_backend, (1440.34, 763.12) in acm_...
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
           note: density was not checked

Timing, clocks, power and IR drop (figures from the run's report)::

   setup slack: func ss 0.229 ns, tt 2.397 ns, ff 2.430 ns; shift ss 3.525 ns
   hold slack: ff 0.065 ns, tt 0.151 ns, ss 0.413 ns (both modes)
   worst setup path: u_soft_demapper.g_group[2].u_distance.scaled_radius[17] to
     g_slot[2].product_low[24], the distance stage's product
   worst hold path: u_ring_table.g_entry[11].word1[1]/Q to
     u_ring_table.g_entry[101].word1[5]/SCD at ff, a scan link
   clock latency (mean, ss): clk 3.33 ns, axi_clk 3.75 ns; clock slew at tt 115.6 ps
   port skew at ss: clk 0.084 ns of 0.5, axi_clk 0.208 ns of 0.75
   power 150.6 mW at tt 25 C on the workload run (banks 64.6 mW, clock
     18.0 mW, leakage 0.08 mW)
   IR drop: VPWR 0.230% (4.14 mV), VGND 0.227% (4.09 mV), at most 2%,
     fed over the 114 met5 pin shapes of each rail on the west and east edges
   routing: 0 markers, 0 opens, 0 shorts, nothing above met4; 5.19 m of wire

Notes that the run printed and that limit what it shows:

* Paths through the SRAM, and its power, rest on its typical-only view and
  are estimates.
* LVS and DRC treat the SRAM as a black box, and DRC did not check density.
* The rtl check rests 1,010 of 46,142 compare points on 20,000 random cycles,
  and the demapper's registers are matched through the equivalence runs
  (make equiv-final), listed under [[retimed]].
* The reset crossing in the shift mode is taken on its reason alone.
* Glitch power is left out.
