// Soft demapper

module soft_demapper #(
  parameter int K = 3
) (
  input  logic               clk,
  input  logic               rst_n,

  // Symbols from the frame buffer
  input  logic               dm_valid,
  input  logic signed [11:0] dm_i,
  input  logic signed [11:0] dm_q,
  input  logic               dm_first,
  input  logic               dm_last,

  // Frame information
  input  logic [7:0]         fr_tag,
  input  logic [6:0]         fr_modcod,
  input  logic [2:0]         fr_code,

  // Pilot estimate
  input  logic [12:0]        par_rs [4],
  input  logic [12:0]        par_thr [3],
  input  logic [11:0]        par_m,
  input  logic [5:0]         par_sh,

  // LLR output
  output logic               m_axis_llr_tvalid,
  output logic [47:0]        m_axis_llr_tdata,
  output logic [5:0]         m_axis_llr_tkeep,
  output logic               m_axis_llr_tlast,
  output logic [15:0]        m_axis_llr_tuser,

  // Ring decisions
  output logic               dec_valid,
  output logic [1:0]         dec_ring,
  output logic [12:0]        dec_rho,
  output logic               dec_first,
  output logic               dec_last
);

  // Group layout per constellation code: ring index, ring type and window shift e
  function automatic logic [1:0] group_ring(input logic [2:0] code, input int group);
    group_ring = 2'd0;
    if (code == 3'd2 && group > 0) begin
      group_ring = 2'd1;
    end else if (code == 3'd3 || code == 3'd4) begin
      group_ring = 2'(group);
    end
  endfunction

  function automatic logic [2:0] group_type(input logic [2:0] code, input int group);
    group_type = 3'd0;
    case (code)
      3'd1: group_type = 3'd1;
      3'd2: group_type = (group > 0) ? 3'd2 : 3'd0;
      3'd3: begin
        case (group)
          1:       group_type = 3'd2;
          2:       group_type = 3'd3;
          default: group_type = 3'd0;
        endcase
      end
      3'd4: begin
        case (group)
          1:       group_type = 3'd2;
          2:       group_type = 3'd4;
          3:       group_type = 3'd5;
          default: group_type = 3'd0;
        endcase
      end
      default: ;
    endcase
  endfunction

  function automatic int group_shift(input logic [2:0] code, input int group);
    group_shift = 0;
    if (code <= 3'd1) begin
      case (group)
        1:       group_shift = 1;
        2:       group_shift = -1;
        3:       group_shift = 2;
        default: group_shift = 0;
      endcase
    end else if (code == 3'd2) begin
      case (group)
        2:       group_shift = 1;
        3:       group_shift = -1;
        default: group_shift = 0;
      endcase
    end
  endfunction

  function automatic logic group_enable(input logic [2:0] code, input int group);
    group_enable = (code <= 3'd4) && !(code == 3'd3 && group == 3);
  endfunction

  function automatic logic [1:0] threshold_count(input logic [2:0] code);
    case (code)
      3'd2:    threshold_count = 2'd1;
      3'd3:    threshold_count = 2'd2;
      3'd4:    threshold_count = 2'd3;
      default: threshold_count = 2'd0;
    endcase
  endfunction

  function automatic logic [5:0] lane_mask(input logic [2:0] code);
    case (code)
      3'd0:    lane_mask = 6'b000011;
      3'd1:    lane_mask = 6'b000111;
      3'd2:    lane_mask = 6'b001111;
      3'd3:    lane_mask = 6'b011111;
      3'd4:    lane_mask = 6'b111111;
      default: lane_mask = 6'b000000;
    endcase
  endfunction

  // Symbol flags, indexed by the cycle of symbol 0
  // The flags are packed vectors, because synthesis and the RTL reader name the
  // bits of an unpacked array with an offset range differently.
  logic [32:11] valid;
  logic [32:11] first;
  logic [32:11] last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 11; c <= 32; c++) begin
        valid[c] <= 1'b0;
        first[c] <= 1'b0;
        last[c]  <= 1'b0;
      end
    end else begin
      valid[11] <= dm_valid;
      first[11] <= dm_valid && dm_first;
      last[11]  <= dm_valid && dm_last;
      for (int c = 12; c <= 32; c++) begin
        valid[c] <= valid[c-1];
        first[c] <= first[c-1];
        last[c]  <= last[c-1];
      end
    end
  end

  // Load each stage's copy of the frame as symbol 0 enters the stage
  logic [2:0]        candidate_type [4];
  logic signed [5:0] candidate_window [4];
  logic [12:0]       candidate_radius [4];
  logic [2:0]        select_code;
  logic [12:0]       decision_threshold [3];
  logic [11:0]       scale_mantissa [6];
  logic [3:0]        scale_shift [6];
  logic [7:0]        output_tag;
  logic [6:0]        output_modcod;
  logic [2:0]        output_code;

  always_ff @(posedge clk) begin
    // Decode the group layout here, since the candidate stage has no time for it
    if (first[20]) begin
      for (int g = 0; g < 4; g++) begin
        candidate_type[g]   <= group_type(fr_code, g);
        candidate_window[g] <= 6'((2 - K) + 2 * K * group_shift(fr_code, g));
      end
    end

    if (first[21]) begin
      for (int g = 0; g < 4; g++) begin
        candidate_radius[g] <= par_rs[group_ring(fr_code, g)];
      end
    end

    // Load the thresholds one by one, since a whole-array copy leaves the
    // register bits with flat names in the RTL reader.
    if (first[23]) begin
      select_code <= fr_code;
      for (int i = 0; i < 3; i++) begin
        decision_threshold[i] <= par_thr[i];
      end
    end

    // Give each label bit its own copy of the scale to split the fanout
    // SH lies in 22..37 because N_EFF is at least 2^20 and below 2^36
    if (first[28]) begin
      for (int b = 0; b < 6; b++) begin
        scale_shift[b] <= 4'(par_sh - 6'd22);
      end
    end

    if (first[29]) begin
      for (int b = 0; b < 6; b++) begin
        scale_mantissa[b] <= par_m;
      end
    end

    if (first[31]) begin
      output_tag    <= fr_tag;
      output_modcod <= fr_modcod;
      output_code   <= fr_code;
    end
  end

  // Polar conversion
  logic [12:0] rho_a;
  logic [11:0] phi_a;

  polar_cordic u_polar (
    .clk  (clk),
    .in_i (dm_i),
    .in_q (dm_q),
    .rho  (rho_a),
    .phi  (phi_a)
  );

  // Carry rho to the distances and the decision
  logic [12:0] rho_b;
  logic [12:0] rho_c;
  logic [12:0] rho_d;

  always_ff @(posedge clk) begin
    rho_b <= rho_a;
    rho_c <= rho_b;
    rho_d <= rho_c;
  end

  // Candidates and distances per group
  logic [27:0]  distance [4][K];
  logic [K-1:0] pick [4][6][2];
  logic         found [4][6][2];

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic               enable;
    logic signed [12:0] cosine [K];
    logic        [5:0]  label [K];

    assign enable = group_enable(select_code, g);

    candidate_group #(.K(K)) u_candidates (
      .clk       (clk),
      .phi       (phi_a),
      .ring_type (candidate_type[g]),
      .window    (candidate_window[g]),
      .cosine    (cosine),
      .label     (label)
    );

    group_distance #(.K(K)) u_distance (
      .clk      (clk),
      .rho      (rho_b),
      .radius   (candidate_radius[g]),
      .cosine   (cosine),
      .distance (distance[g])
    );

    group_select #(.K(K)) u_select (
      .clk    (clk),
      .enable (enable),
      .cosine (cosine),
      .label  (label),
      .pick   (pick[g]),
      .found  (found[g])
    );
  end

  // Ring decision
  logic [1:0] decision_count;
  logic [1:0] ring_count;

  assign decision_count = threshold_count(select_code);

  always_comb begin
    ring_count = 2'd0;
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < decision_count && rho_d >= decision_threshold[i]) begin
        ring_count = ring_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
      dec_last  <= 1'b0;
    end else begin
      dec_valid <= valid[24];
      dec_first <= first[24];
      dec_last  <= last[24];
    end
  end

  always_ff @(posedge clk) begin
    dec_ring <= ring_count;
    dec_rho  <= rho_d;
  end

  // LLR per label bit
  logic signed [5:0] llr [6];

  for (genvar b = 0; b < 6; b++) begin : g_bit
    logic [K-1:0] bit_pick [4][2];
    logic         bit_found [4][2];

    always_comb begin
      for (int g = 0; g < 4; g++) begin
        for (int v = 0; v < 2; v++) begin
          bit_pick[g][v]  = pick[g][b][v];
          bit_found[g][v] = found[g][b][v];
        end
      end
    end

    llr_bit #(.K(K)) u_llr (
      .clk      (clk),
      .distance (distance),
      .pick     (bit_pick),
      .found    (bit_found),
      .mantissa (scale_mantissa[b]),
      .shift    (scale_shift[b]),
      .llr      (llr[b])
    );
  end

  // Output register
  logic [5:0] output_lanes;

  assign output_lanes = lane_mask(output_code);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_llr_tvalid <= 1'b0;
      m_axis_llr_tdata  <= 48'd0;
      m_axis_llr_tkeep  <= 6'd0;
      m_axis_llr_tlast  <= 1'b0;
      m_axis_llr_tuser  <= 16'd0;
    end else begin
      m_axis_llr_tvalid <= valid[32];
      m_axis_llr_tlast  <= last[32];
      m_axis_llr_tkeep  <= valid[32] ? output_lanes : 6'd0;
      m_axis_llr_tuser  <= valid[32] ? {first[32], output_modcod, output_tag} : 16'd0;
      for (int b = 0; b < 6; b++) begin
        m_axis_llr_tdata[8*b +: 8] <= (valid[32] && output_lanes[b]) ? 8'(llr[b]) : 8'd0;
      end
    end
  end

endmodule
