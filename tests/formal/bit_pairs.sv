// Proof harness: LLR bit 1 always finds value 1 in groups 0 and 1

`ifndef PAIR_BIT
`define PAIR_BIT 1
`endif

// The property: the found flag of value 1 is the same whether pair 3 or
// pair 1 joins pair 2, because groups 0 and 1 find value 1 wherever groups
// 2 and 3 find only one value
module bit_pair_check (
  input logic clk,
  input logic pair_found [4]
);
  // Skip the first six cycles, while zeros from the start still fill the six
  // stages from the group layout to pair_found and no real window stands
  // behind them. The valid flags are reset, so no symbol reaches pair_found
  // before cycle 17.
  logic [2:0] settle = 3'd0;

  always_ff @(posedge clk) begin
    if (settle < 3'd6) begin
      settle <= settle + 3'd1;
    end
  end

  always_comb begin
    assert (settle < 3'd6 || pair_found[2] || pair_found[1] == pair_found[3]);
  end
endmodule

// Supporting invariants that make the induction close: group 0 holds the
// 4-point or the 8-point ring, and with the 8-point ring group 1 holds it
// too, with the window K slots further on (windows 2 - K and 2 + K at K = 3)
module group0_layout_check (
  input logic              clk,
  input logic        [2:0] ring_type [4],
  input logic signed [5:0] window [4]
);
  always_comb begin
    assert (ring_type[0] <= 3'd1);
    assert (ring_type[0] != 3'd1 || (ring_type[1] == 3'd1 && window[0] == -6'sd1 && window[1] == 6'sd5));
  end
endmodule

bind soft_demapper.g_bit[`PAIR_BIT].u_llr bit_pair_check u_pair_check (
  .clk        (clk),
  .pair_found (pair_found)
);

bind soft_demapper group0_layout_check u_group0_check (
  .clk       (clk),
  .ring_type (candidate_type),
  .window    (candidate_window)
);
