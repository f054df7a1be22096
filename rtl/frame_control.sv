// Core frame sequencer

module frame_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_read_n,

  // Symbol input
  input  logic        sym_valid,
  input  logic [10:0] sym_index,
  input  logic [7:0]  sym_tag,
  input  logic        frame_done,
  input  logic        frame_abort,
  input  logic [7:0]  abort_tag,

  // Header decoder
  input  logic [6:0]  hdr_modcod,
  input  logic        hdr_error,

  // Ring table fetch
  output logic [6:0]  fetch_modcod,
  output logic        fetch_word,
  output logic        fetch_hold,
  input  logic [31:0] fetch_data,

  // Frame buffer
  output logic        handover,
  output logic        read_start,

  // Demapped frame
  output logic [7:0]  fr_tag,
  output logic [6:0]  fr_modcod,
  output logic [2:0]  fr_code,
  output logic [11:0] fr_radius [4],
  output logic        tr_enable,

  // Pilot estimate
  input  logic        snr_valid,
  input  logic [15:0] snr,

  // Tracker factors
  input  logic        fac_valid,
  input  logic [3:0]  fac_index,
  input  logic [11:0] fac_value,
  output logic        fac_ready,

  // Result bus
  output logic        res_valid,
  output logic [1:0]  res_kind,
  output logic [31:0] res_data
);

  localparam logic [1:0] KindReport = 2'd0;
  localparam logic [1:0] KindAbort = 2'd1;
  localparam logic [1:0] KindFactor = 2'd2;

  logic        capture_start;
  logic [6:0]  capture_modcod;
  logic        capture_header_error;
  logic        capture_valid;
  logic [2:0]  capture_code;
  logic [11:0] capture_radius [4];
  logic        code_supported;
  logic        frame_ok;
  logic [4:0]  start_delay;
  logic        abort_held;
  logic [7:0]  held_tag;
  logic        send_held;
  logic        send_abort;
  logic        hold_abort;
  logic        result_next;

  // Fetch the entry in two beats after symbol 320
  // The ring table reads both flags on axi_clk, so they reset from the
  // delayed core reset and clear on a clk edge.
  assign capture_start = sym_valid & (sym_index == 11'd320);

  always_ff @(posedge clk or negedge rst_read_n) begin
    if (!rst_read_n) begin
      fetch_hold <= 1'b0;
      fetch_word <= 1'b0;
    end else begin
      fetch_hold <= capture_start | (fetch_hold & ~fetch_word);
      fetch_word <= fetch_hold & ~fetch_word;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start) begin
      capture_modcod <= hdr_modcod;
      capture_header_error <= hdr_error;
    end
  end

  // Follow the decoded modcod
  // The header is decoded at least 57 cycles before symbol 320, so the table
  // has the entry number long before the fetch and can register it.
  always_ff @(posedge clk) begin
    fetch_modcod <= hdr_modcod;
  end

  // Capture both words
  always_ff @(posedge clk) begin
    if (fetch_hold & ~fetch_word) begin
      capture_valid <= fetch_data[31];
      capture_code <= fetch_data[26:24];
      capture_radius[0] <= fetch_data[11:0];
      capture_radius[1] <= fetch_data[23:12];
    end
    if (fetch_word) begin
      capture_radius[2] <= fetch_data[11:0];
      capture_radius[3] <= fetch_data[23:12];
    end
  end

  // Decide whether the frame is demapped
  assign code_supported = ~capture_code[2] | (capture_code[1:0] == 2'b00);
  assign frame_ok = capture_valid & code_supported & ~capture_header_error;

  // Hand the completed frame over
  assign handover = frame_done & frame_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[3:0], handover};
    end
  end

  assign read_start = start_delay[4];

  // Copy the frame info for the demap side
  always_ff @(posedge clk) begin
    if (frame_done) begin
      fr_tag <= sym_tag;
      fr_modcod <= capture_modcod;
      fr_code <= capture_code;
      fr_radius <= capture_radius;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tr_enable <= 1'b0;
    end else if (frame_done) begin
      tr_enable <= frame_ok;
    end
  end

  // Arbitrate the result bus
  assign send_held = abort_held & ~snr_valid;
  assign send_abort = frame_abort & ~snr_valid & ~abort_held;
  assign hold_abort = frame_abort & (snr_valid | abort_held);
  assign fac_ready = fac_valid & ~snr_valid & ~abort_held & ~frame_abort;
  assign result_next = snr_valid | abort_held | frame_abort | fac_valid;

  // An abort that loses the bus waits one cycle. A new abort replaces it, so aborts
  // that arrive every cycle come out each one cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_held <= 1'b0;
    end else begin
      abort_held <= hold_abort | (abort_held & snr_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_abort) begin
      held_tag <= abort_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_next;
    end
  end

  always_ff @(posedge clk) begin
    if (result_next) begin
      if (snr_valid) begin
        res_kind <= KindReport;
        res_data <= {~tr_enable, fr_modcod, fr_tag, snr};
      end else if (send_held) begin
        res_kind <= KindAbort;
        res_data <= {8'h00, held_tag, 16'h0000};
      end else if (send_abort) begin
        res_kind <= KindAbort;
        res_data <= {8'h00, abort_tag, 16'h0000};
      end else begin
        res_kind <= KindFactor;
        res_data <= {4'h0, fac_index, 12'h000, fac_value};
      end
    end
  end

endmodule
