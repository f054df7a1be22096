// Proof harness: group 1 of the demapper never labels a candidate with bit 4
//
// Bound into soft_demapper (K = 3) by scripts/prove_invariants.sh, which
// proves every assertion below by induction from a start of zeros with any
// inputs. LABEL_BIT selects the label bit (4 by default); the script's bad
// input sets it to 3, which group 1's 8PSK and 12-point rings do use.

`ifndef LABEL_BIT
`define LABEL_BIT 4
`endif

// The property: no slot of group 1 holds a label with the bit set
module group_label_check (
  input logic       clk,
  input logic [5:0] label [3]
);
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      assert (label[t][`LABEL_BIT] == 1'b0);
    end
  end
endmodule

// Supporting invariants that make the induction close: group 1 is always a ring
// of 4, 8 or 12 points, and the 12-point ring always has the window 2 - K
module group_layout_check (
  input logic              clk,
  input logic        [2:0] ring_type,
  input logic signed [5:0] window
);
  always_comb begin
    assert (ring_type <= 3'd2);
    assert (ring_type != 3'd2 || window == -6'sd1);
  end
endmodule

bind soft_demapper.g_group[1].u_select group_label_check u_label_check (
  .clk   (clk),
  .label (label_c)
);

bind soft_demapper group_layout_check u_layout_check (
  .clk       (clk),
  .ring_type (candidate_type[1]),
  .window    (candidate_window[1])
);
