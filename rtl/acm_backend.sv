// ACM demodulator back end

module acm_backend (
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // Symbol input
  input  logic        s_axis_sym_tvalid,
  input  logic [23:0] s_axis_sym_tdata,
  input  logic        s_axis_sym_tuser,
  input  logic        s_axis_sym_tlast,

  // LLR output
  output logic        m_axis_llr_tvalid,
  output logic [47:0] m_axis_llr_tdata,
  output logic [5:0]  m_axis_llr_tkeep,
  output logic        m_axis_llr_tlast,
  output logic [15:0] m_axis_llr_tuser,

  // Frame status
  output logic        status_snr_valid,
  output logic [15:0] status_snr,
  output logic [7:0]  status_frame,
  output logic [6:0]  status_modcod,
  output logic        status_header_error,
  output logic        status_frame_aborted,

  // AXI4-Lite slave
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic        core_reset_n;
  logic        core_read_flop_n;
  logic        core_read_reset_n;
  logic        axi_reset_n;
  logic        axi_read_flop_n;
  logic        axi_read_reset_n;

  // Counter write-back
  logic        counter_request;
  logic [1:0]  counter_select;
  logic [15:0] counter_value;

  // Symbol input
  logic        sym_valid;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic [10:0] sym_index;
  logic [7:0]  sym_tag;
  logic        sym_header;
  logic        sym_pilot;
  logic        sym_data;
  logic [9:0]  sym_data_index;
  logic        frame_start;
  logic        frame_done;
  logic        frame_abort;
  logic [7:0]  abort_tag;

  // Header
  logic [15:0] hdr_min;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        hdr_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  hdr_modcod;
  logic        hdr_error;

  // Table fetch
  logic [6:0]  fetch_modcod;
  logic        fetch_word;
  logic        fetch_hold;
  logic [31:0] fetch_data;

  // Demapped frame
  logic        handover;
  logic        read_start;
  logic [7:0]  fr_tag;
  logic [6:0]  fr_modcod;
  logic [2:0]  fr_code;
  logic [11:0] fr_radius [4];
  logic        tr_enable;

  // Pilot estimate. The sequencer runs on fixed cycles and every demapper
  // stage loads the estimate with symbol 0, so hdr_done and par_valid have
  // no reader.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        par_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] par_rs [4];
  logic [12:0] par_thr [3];
  logic [11:0] par_m;
  logic [5:0]  par_sh;
  logic [17:0] par_a_g;
  logic        snr_valid;
  logic [15:0] snr;

  // Buffer to demapper
  logic        dm_valid;
  logic [11:0] dm_i;
  logic [11:0] dm_q;
  logic        dm_first;
  logic        dm_last;

  // Ring decisions and factors
  logic        dec_valid;
  logic [1:0]  dec_ring;
  logic [12:0] dec_rho;
  logic        dec_first;
  logic        dec_last;
  logic [11:0] factors [11];
  logic        fac_valid;
  logic [3:0]  fac_index;
  logic [11:0] fac_value;
  logic        fac_ready;

  // Result bus
  logic        res_valid;
  logic [1:0]  res_kind;
  logic [31:0] res_data;

  // Table access from the slave
  logic        tw_valid;
  logic [9:0]  tw_addr;
  logic [31:0] tw_data;
  logic        tw_done;
  logic [9:0]  table_read_addr;
  logic        table_read_take;
  logic [31:0] table_read_data;

  // Readback
  logic [15:0] frames_demapped;
  logic [15:0] frames_aborted;
  logic [15:0] header_errors;
  logic [31:0] last_report;
  logic [11:0] factor_mirror [11];

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_reset_n)
  );

  // Delay the reset once more for registers that the other domain reads
  // These flops have no reset of their own, so the other domain sees the clear on a clock edge
  // and never in mid-cycle.
  always_ff @(posedge clk) begin
    core_read_flop_n <= core_reset_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_read_flop_n <= axi_reset_n;
  end

  // Bypass the extra flops in test mode so that scan controls the resets
  assign core_read_reset_n = test_mode ? rst_n : core_read_flop_n;
  assign axi_read_reset_n = test_mode ? axi_rst_n : axi_read_flop_n;

  // Core units
  symbol_input u_symbol_input (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .s_axis_sym_tvalid (s_axis_sym_tvalid),
    .s_axis_sym_tdata  (s_axis_sym_tdata),
    .s_axis_sym_tuser  (s_axis_sym_tuser),
    .s_axis_sym_tlast  (s_axis_sym_tlast),
    .sym_valid         (sym_valid),
    .sym_i             (sym_i),
    .sym_q             (sym_q),
    .sym_index         (sym_index),
    .sym_tag           (sym_tag),
    .sym_header        (sym_header),
    .sym_pilot         (sym_pilot),
    .sym_data          (sym_data),
    .sym_data_index    (sym_data_index),
    .frame_start       (frame_start),
    .frame_done        (frame_done),
    .frame_abort       (frame_abort),
    .abort_tag         (abort_tag)
  );

  header_decoder u_header_decoder (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .sym_valid   (sym_valid),
    .sym_header  (sym_header),
    .sym_index   (sym_index[5:0]),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .frame_start (frame_start),
    .hdr_min     (hdr_min),
    .hdr_done    (hdr_done),
    .hdr_modcod  (hdr_modcod),
    .hdr_error   (hdr_error)
  );

  pilot_estimator u_pilot_estimator (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .sym_valid   (sym_valid),
    .sym_pilot   (sym_pilot),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .frame_start (frame_start),
    .frame_done  (frame_done),
    .par_code    (fr_code),
    .par_radius  (fr_radius),
    .factors     (factors),
    .par_valid   (par_valid),
    .par_rs      (par_rs),
    .par_thr     (par_thr),
    .par_m       (par_m),
    .par_sh      (par_sh),
    .par_a_g     (par_a_g),
    .snr_valid   (snr_valid),
    .snr         (snr)
  );

  frame_buffer u_frame_buffer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .sym_data_index (sym_data_index),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .handover       (handover),
    .read_start     (read_start),
    .dm_valid       (dm_valid),
    .dm_i           (dm_i),
    .dm_q           (dm_q),
    .dm_first       (dm_first),
    .dm_last        (dm_last)
  );

  soft_demapper u_soft_demapper (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .dm_valid          (dm_valid),
    .dm_i              (dm_i),
    .dm_q              (dm_q),
    .dm_first          (dm_first),
    .dm_last           (dm_last),
    .fr_tag            (fr_tag),
    .fr_modcod         (fr_modcod),
    .fr_code           (fr_code),
    .par_rs            (par_rs),
    .par_thr           (par_thr),
    .par_m             (par_m),
    .par_sh            (par_sh),
    .m_axis_llr_tvalid (m_axis_llr_tvalid),
    .m_axis_llr_tdata  (m_axis_llr_tdata),
    .m_axis_llr_tkeep  (m_axis_llr_tkeep),
    .m_axis_llr_tlast  (m_axis_llr_tlast),
    .m_axis_llr_tuser  (m_axis_llr_tuser),
    .dec_valid         (dec_valid),
    .dec_ring          (dec_ring),
    .dec_rho           (dec_rho),
    .dec_first         (dec_first),
    .dec_last          (dec_last)
  );

  ring_tracker u_ring_tracker (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .dec_valid  (dec_valid),
    .dec_ring   (dec_ring),
    .dec_rho    (dec_rho),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .tr_code    (fr_code),
    .tr_radius  (fr_radius),
    .tr_enable  (tr_enable),
    .tr_a_g     (par_a_g),
    .factors    (factors),
    .fac_valid  (fac_valid),
    .fac_index  (fac_index),
    .fac_value  (fac_value),
    .fac_ready  (fac_ready)
  );

  frame_control u_frame_control (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .rst_read_n   (core_read_reset_n),
    .sym_valid    (sym_valid),
    .sym_index    (sym_index),
    .sym_tag      (sym_tag),
    .frame_done   (frame_done),
    .frame_abort  (frame_abort),
    .abort_tag    (abort_tag),
    .hdr_modcod   (hdr_modcod),
    .hdr_error    (hdr_error),
    .fetch_modcod (fetch_modcod),
    .fetch_word   (fetch_word),
    .fetch_hold   (fetch_hold),
    .fetch_data   (fetch_data),
    .handover     (handover),
    .read_start   (read_start),
    .fr_tag       (fr_tag),
    .fr_modcod    (fr_modcod),
    .fr_code      (fr_code),
    .fr_radius    (fr_radius),
    .tr_enable    (tr_enable),
    .snr_valid    (snr_valid),
    .snr          (snr),
    .fac_valid    (fac_valid),
    .fac_index    (fac_index),
    .fac_value    (fac_value),
    .fac_ready    (fac_ready),
    .res_valid    (res_valid),
    .res_kind     (res_kind),
    .res_data     (res_data)
  );

  // AXI strip
  ring_table u_ring_table (
    .axi_clk      (axi_clk),
    .rst_n        (axi_reset_n),
    .rst_read_n   (axi_read_reset_n),
    .scan_en      (scan_en),
    .tw_valid     (tw_valid),
    .tw_addr      (tw_addr),
    .tw_data      (tw_data),
    .tw_done      (tw_done),
    .tr_addr      (table_read_addr),
    .tr_take      (table_read_take),
    .tr_data      (table_read_data),
    .fetch_modcod (fetch_modcod),
    .fetch_word   (fetch_word),
    .fetch_hold   (fetch_hold),
    .fetch_data   (fetch_data)
  );

  axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .rst_n           (axi_reset_n),
    .rst_read_n      (axi_read_reset_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .tw_valid        (tw_valid),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .tw_done         (tw_done),
    .tr_addr         (table_read_addr),
    .tr_take         (table_read_take),
    .tr_data         (table_read_data),
    .hdr_min         (hdr_min),
    .counter_request (counter_request),
    .counter_select  (counter_select),
    .counter_value   (counter_value),
    .frames_demapped (frames_demapped),
    .frames_aborted  (frames_aborted),
    .header_errors   (header_errors),
    .last_report     (last_report),
    .factor_mirror   (factor_mirror)
  );

  status_registers u_status_registers (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .rst_read_n           (core_read_reset_n),
    .counter_request      (counter_request),
    .counter_select       (counter_select),
    .counter_value        (counter_value),
    .res_valid            (res_valid),
    .res_kind             (res_kind),
    .res_data             (res_data),
    .status_snr_valid     (status_snr_valid),
    .status_snr           (status_snr),
    .status_frame         (status_frame),
    .status_modcod        (status_modcod),
    .status_header_error  (status_header_error),
    .status_frame_aborted (status_frame_aborted),
    .frames_demapped      (frames_demapped),
    .frames_aborted       (frames_aborted),
    .header_errors        (header_errors),
    .last_report          (last_report),
    .factor_mirror        (factor_mirror)
  );

  // Scan outputs stay low until the chains are stitched
  assign scan_out = 16'h0000;

endmodule
