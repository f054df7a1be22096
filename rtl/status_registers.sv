// Status outputs and readback registers

module status_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_read_n,

  // Counter write-back from axi_clk
  input  logic        counter_request,
  input  logic [1:0]  counter_select,
  input  logic [15:0] counter_value,

  // Result bus
  input  logic        res_valid,
  input  logic [1:0]  res_kind,
  input  logic [31:0] res_data,

  // Status ports
  output logic        status_snr_valid,
  output logic [15:0] status_snr,
  output logic [7:0]  status_frame,
  output logic [6:0]  status_modcod,
  output logic        status_header_error,
  output logic        status_frame_aborted,

  // Readback
  output logic [15:0] frames_demapped,
  output logic [15:0] frames_aborted,
  output logic [15:0] header_errors,
  output logic [31:0] last_report,
  output logic [11:0] factor_mirror [11]
);

  logic report;
  logic abort;
  logic factor;
  logic counter_taken;
  logic deduct;
  logic [15:0] value_less_one;
  logic        demapped_event;
  logic        errors_event;
  logic        demapped_deduct;
  logic        aborted_deduct;
  logic        errors_deduct;
  logic [15:0] demapped_operand;
  logic [15:0] aborted_operand;
  logic [15:0] errors_operand;

  // Add two words and a carry, the upper byte by carry select
  // A carry that ripples through all 16 bits takes about 11 ns at the slow
  // corner with the strip's wires, which the deduction's paths cannot
  // afford. Each byte is added alone, and the lower byte's carry picks one
  // of two sums of the upper byte.
  function automatic logic [15:0] select_add(input logic [15:0] left, input logic [15:0] right, input logic carry);
    logic [8:0] lower;
    logic [7:0] upper_without_carry;
    logic [7:0] upper_with_carry;
    lower = {1'b0, left[7:0]} + {1'b0, right[7:0]} + {8'd0, carry};
    upper_without_carry = left[15:8] + right[15:8];
    upper_with_carry = left[15:8] + right[15:8] + 8'd1;
    select_add = {lower[8] ? upper_with_carry : upper_without_carry, lower[7:0]};
  endfunction

  // Decode the result kind
  assign report = res_valid & (res_kind == 2'd0);
  assign abort = res_valid & (res_kind == 2'd1);
  assign factor = res_valid & (res_kind == 2'd2);

  // Status ports, zero outside strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_snr_valid <= 1'b0;
      status_snr <= '0;
      status_frame <= '0;
      status_modcod <= '0;
      status_header_error <= 1'b0;
      status_frame_aborted <= 1'b0;
    end else begin
      status_snr_valid <= report;
      status_snr <= {16{report}} & res_data[15:0];
      status_frame <= {8{report | abort}} & res_data[23:16];
      status_modcod <= {7{report}} & res_data[30:24];
      status_header_error <= report & res_data[31];
      status_frame_aborted <= abort;
    end
  end

  // Take each counter request once
  // The request is high for two clk cycles. counter_taken resets high so
  // that a request still high when the core reset ends is ignored.
  always_ff @(posedge clk or negedge rst_read_n) begin
    if (!rst_read_n) begin
      counter_taken <= 1'b1;
    end else begin
      counter_taken <= counter_request;
    end
  end

  assign deduct = counter_request & ~counter_taken;

  // Operands of the counter adders
  // A deduction adds the complement of the written value with a carry in,
  // and an event in the same cycle takes one off the value first. The
  // written value is held from the write's first cycle, so its decrement
  // settles long before the deduction.
  assign value_less_one = select_add(counter_value, 16'hFFFF, 1'b0);
  assign demapped_event = report & ~res_data[31];
  assign errors_event = report & res_data[31];
  assign demapped_deduct = deduct & (counter_select == 2'd1);
  assign aborted_deduct = deduct & (counter_select == 2'd2);
  assign errors_deduct = deduct & (counter_select == 2'd3);
  assign demapped_operand = demapped_deduct ? ~(demapped_event ? value_less_one : counter_value) : 16'd0;
  assign aborted_operand = aborted_deduct ? ~(abort ? value_less_one : counter_value) : 16'd0;
  assign errors_operand = errors_deduct ? ~(errors_event ? value_less_one : counter_value) : 16'd0;

  // Frame counters
  // An event in the cycle of a deduction is added in that same cycle.
  always_ff @(posedge clk or negedge rst_read_n) begin
    if (!rst_read_n) begin
      frames_demapped <= '0;
      frames_aborted <= '0;
      header_errors <= '0;
    end else begin
      frames_demapped <= select_add(frames_demapped, demapped_operand, demapped_deduct | demapped_event);
      header_errors <= select_add(header_errors, errors_operand, errors_deduct | errors_event);
      frames_aborted <= select_add(frames_aborted, aborted_operand, aborted_deduct | abort);
    end
  end

  // Last frame report
  always_ff @(posedge clk or negedge rst_read_n) begin
    if (!rst_read_n) begin
      last_report <= '0;
    end else if (report) begin
      last_report <= res_data;
    end
  end

  // Factor mirror
  for (genvar index = 0; index < 11; index++) begin : g_factor
    always_ff @(posedge clk or negedge rst_read_n) begin
      if (!rst_read_n) begin
        factor_mirror[index] <= 12'd2048;
      end else if (factor & (res_data[27:24] == index)) begin
        factor_mirror[index] <= res_data[11:0];
      end
    end
  end

endmodule
