// LLR of one label bit

module llr_bit #(
  parameter int K = 4
) (
  input  logic              clk,
  input  logic [27:0]       distance [4][K],
  input  logic [K-1:0]      pick [4][2],
  input  logic              found [4][2],
  input  logic [11:0]       mantissa,
  input  logic [3:0]        shift,
  output logic signed [5:0] llr
);

  // Take each group's winner and the lesser of each group pair
  // Pair h of bit value v sits at 2 v + h. A two-level array would give its
  // registers different names in synthesis and in the RTL reader.
  logic [27:0] pair_distance [4];
  logic        pair_found [4];

  for (genvar v = 0; v < 2; v++) begin : g_value
    logic [27:0] chosen [4];

    always_comb begin
      for (int g = 0; g < 4; g++) begin
        chosen[g] = 28'd0;
        for (int t = 0; t < K; t++) begin
          chosen[g] = chosen[g] | (pick[g][v][t] ? distance[g][t] : 28'd0);
        end
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_pair
      logic take_first;

      assign take_first = found[2*h][v] && (!found[2*h+1][v] || chosen[2*h] <= chosen[2*h+1]);

      always_ff @(posedge clk) begin
        pair_distance[2*v+h] <= take_first ? chosen[2*h] : chosen[2*h+1];
        pair_found[2*v+h]    <= found[2*h][v] || found[2*h+1][v];
      end
    end
  end

  // Finish the minimum for each bit value
  logic [27:0] least [2];
  logic        least_found [2];

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      if (pair_found[2*v] && (!pair_found[2*v+1] || pair_distance[2*v] <= pair_distance[2*v+1])) begin
        least[v] <= pair_distance[2*v];
      end else begin
        least[v] <= pair_distance[2*v+1];
      end
      least_found[v] <= pair_found[2*v] || pair_found[2*v+1];
    end
  end

  // Form DELTA = DMIN(b, 1) - DMIN(b, 0)
  logic signed [28:0] delta;
  logic               none_one [3];
  logic               none_zero [3];

  always_ff @(posedge clk) begin
    delta        <= $signed({1'b0, least[1]}) - $signed({1'b0, least[0]});
    none_one[0]  <= !least_found[1];
    none_zero[0] <= !least_found[0];
  end

  // Shift by S = SH - 22 and limit to 18 bits
  logic signed [28:0] shifted;
  logic               overflow;
  logic signed [17:0] limited_delta;

  assign shifted  = delta >>> shift;
  assign overflow = shifted[28:17] != {12{shifted[28]}};

  always_ff @(posedge clk) begin
    limited_delta <= overflow ? {shifted[28], {17{!shifted[28]}}} : shifted[17:0];
    none_one[1]   <= none_one[0];
    none_zero[1]  <= none_zero[0];
  end

  // Scale, round and drop 22 bits
  logic signed [29:0] product;
  logic signed [29:0] rounded;
  logic signed [7:0]  level;

  assign product = 30'(limited_delta) * 30'($signed({1'b0, mantissa}));
  assign rounded = product + (30'sd1 <<< 21);

  always_ff @(posedge clk) begin
    level        <= rounded[29:22];
    none_one[2]  <= none_one[1];
    none_zero[2] <= none_zero[1];
  end

  // Saturate to -31..31
  logic signed [5:0] limited;

  always_comb begin
    if (level > 8'sd31) begin
      limited = 6'sd31;
    end else if (level < -8'sd31) begin
      limited = -6'sd31;
    end else begin
      limited = level[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (none_one[2]) begin
      llr <= 6'sd31;
    end else if (none_zero[2]) begin
      llr <= -6'sd31;
    end else begin
      llr <= limited;
    end
  end

endmodule
