// Reset edges of crossing registers

`timescale 1ns / 1ps

// Counts of every watched register
package reset_edges_counts;
  int changes = 0;
  int violations = 0;
  int watched = 0;
endpackage

// Report changes away from the own clock's rising edges
module edge_watch #(
  parameter string NAME = "",
  parameter int    INDEX = -1,
  parameter string FIELD = "",
  parameter string CLOCK = "clk",
  parameter int    WIDTH = 1
) (
  input logic             clock,
  input logic             checking,
  input logic [WIDTH-1:0] value
);

  localparam int PRINTED = 40;

  realtime          edge_time = -1.0;
  logic [WIDTH-1:0] previous;
  string            label;

  initial begin
    label = INDEX < 0 ? NAME : $sformatf("%s[%0d]%s", NAME, INDEX, FIELD);
    reset_edges_counts::watched++;
  end

  // Note the time of the latest rising edge
  // The edge is taken in the active region and every register loads later in the
  // same time step, so a change at an edge always finds that edge's time here.
  always @(posedge clock) begin
    edge_time = $realtime;
  end

  // Compare each change with that edge
  always @(value) begin
    if (checking && value !== previous) begin
      reset_edges_counts::changes++;
      if ($realtime != edge_time) begin
        reset_edges_counts::violations++;
        if (reset_edges_counts::violations <= PRINTED) begin
          $display("reset_edges: %s changed between %s edges at %t, %0.3f ns after the last edge: %h -> %h",
                   label, CLOCK, $realtime, $realtime - edge_time, previous, value);
        end
      end
    end
    previous = value;
  end

endmodule

module reset_edges_tb;

  localparam realtime CLK_HALF = 6.25;
  localparam realtime AXI_HALF = 12.5;
  localparam int FRAME_LENGTH = 1120;
  localparam int ENTRIES = 128;
  localparam int FACTORS = 11;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int AXI_RESET_CYCLES = 6;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int WAIT_LIMIT = 3000;
  localparam int PROGRESS_SYMBOLS = 280;

  // Registers and values
  localparam logic [11:0] CONTROL = 12'h400;
  localparam logic [11:0] FRAMES_ABORTED = 12'h408;
  localparam logic [15:0] HDR_MIN_RESET = 16'h0400;
  localparam logic [31:0] HDR_MIN_VALUE = 32'h0000_03FF;
  localparam logic [11:0] FACTOR_ONE = 12'h800;

  // Frame content
  // Modcod 5 maps to a QPSK entry of radius 1.0. Data symbols sit at 0.9 of the
  // pilot amplitude, so the tracker moves factor 0 away from its reset value.
  localparam logic [6:0]  MODCOD = 7'd5;
  localparam logic [11:0] ENTRY_W0 = 12'h000 + 12'(8 * MODCOD);
  localparam logic [11:0] ENTRY_W1 = ENTRY_W0 + 12'h004;
  localparam logic [31:0] QPSK_ENTRY_W0 = 32'h0000_0400;
  localparam logic [31:0] QPSK_ENTRY_W1 = 32'h0000_0000;
  localparam logic [63:0] SOF = 64'hf2a74de452e6b438;
  localparam logic signed [11:0] AMPLITUDE = 12'sd1024;
  localparam logic signed [11:0] DATA_LEVEL = 12'sd652;

  // Reset times after the own clock's rising edge
  // None is a rising edge of either clock. 9.4 ns falls after the clk falling edge
  // and 15.8 ns after the clk rising edge inside an axi_clk cycle.
  localparam realtime CORE_DROP_EARLY = 3.3;
  localparam realtime CORE_DROP_LATE = 9.4;
  localparam realtime AXI_DROP_EARLY = 3.3;
  localparam realtime AXI_DROP_LATE = 15.8;

  // Clocks and resets
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;

  // Inputs
  logic        s_axis_sym_tvalid = 1'b0;
  logic [23:0] s_axis_sym_tdata = '0;
  logic        s_axis_sym_tuser = 1'b0;
  logic        s_axis_sym_tlast = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // Outputs
  logic        m_axis_llr_tvalid;
  logic [47:0] m_axis_llr_tdata;
  logic [5:0]  m_axis_llr_tkeep;
  logic        m_axis_llr_tlast;
  logic [15:0] m_axis_llr_tuser;
  logic        status_snr_valid;
  logic [15:0] status_snr;
  logic [7:0]  status_frame;
  logic [6:0]  status_modcod;
  logic        status_header_error;
  logic        status_frame_aborted;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [15:0] scan_out;

  acm_backend dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .axi_clk              (axi_clk),
    .axi_rst_n            (axi_rst_n),
    .s_axis_sym_tvalid    (s_axis_sym_tvalid),
    .s_axis_sym_tdata     (s_axis_sym_tdata),
    .s_axis_sym_tuser     (s_axis_sym_tuser),
    .s_axis_sym_tlast     (s_axis_sym_tlast),
    .m_axis_llr_tvalid    (m_axis_llr_tvalid),
    .m_axis_llr_tdata     (m_axis_llr_tdata),
    .m_axis_llr_tkeep     (m_axis_llr_tkeep),
    .m_axis_llr_tlast     (m_axis_llr_tlast),
    .m_axis_llr_tuser     (m_axis_llr_tuser),
    .status_snr_valid     (status_snr_valid),
    .status_snr           (status_snr),
    .status_frame         (status_frame),
    .status_modcod        (status_modcod),
    .status_header_error  (status_header_error),
    .status_frame_aborted (status_frame_aborted),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Clock generation
  // axi_clk is clk divided by two with rising edges aligned, both first rising at 6.25 ns.
  always #CLK_HALF clk = ~clk;

  initial begin
    #CLK_HALF;
    forever begin
      axi_clk = 1'b1;
      #AXI_HALF;
      axi_clk = 1'b0;
      #AXI_HALF;
    end
  end

  // Watched registers
  logic checking = 1'b0;

  edge_watch #(.NAME("u_frame_control.fetch_hold"))
    watch_fetch_hold (.clock(clk), .checking(checking), .value(dut.u_frame_control.fetch_hold));
  edge_watch #(.NAME("u_frame_control.fetch_word"))
    watch_fetch_word (.clock(clk), .checking(checking), .value(dut.u_frame_control.fetch_word));
  edge_watch #(.NAME("u_frame_control.fetch_modcod"), .WIDTH(7))
    watch_fetch_modcod (.clock(clk), .checking(checking), .value(dut.u_frame_control.fetch_modcod));
  edge_watch #(.NAME("u_status_registers.frames_demapped"), .WIDTH(16))
    watch_frames_demapped (.clock(clk), .checking(checking), .value(dut.u_status_registers.frames_demapped));
  edge_watch #(.NAME("u_status_registers.frames_aborted"), .WIDTH(16))
    watch_frames_aborted (.clock(clk), .checking(checking), .value(dut.u_status_registers.frames_aborted));
  edge_watch #(.NAME("u_status_registers.header_errors"), .WIDTH(16))
    watch_header_errors (.clock(clk), .checking(checking), .value(dut.u_status_registers.header_errors));
  edge_watch #(.NAME("u_status_registers.last_report"), .WIDTH(32))
    watch_last_report (.clock(clk), .checking(checking), .value(dut.u_status_registers.last_report));

  for (genvar index = 0; index < FACTORS; index++) begin : g_factor_watch
    edge_watch #(.NAME("u_status_registers.factor_mirror"), .INDEX(index), .WIDTH(12))
      watch (.clock(clk), .checking(checking), .value(dut.u_status_registers.factor_mirror[index]));
  end

  edge_watch #(.NAME("u_axi_slave.hdr_min"), .CLOCK("axi_clk"), .WIDTH(16))
    watch_hdr_min (.clock(axi_clk), .checking(checking), .value(dut.u_axi_slave.hdr_min));
  edge_watch #(.NAME("u_axi_slave.counter_request"), .CLOCK("axi_clk"))
    watch_counter_request (.clock(axi_clk), .checking(checking), .value(dut.u_axi_slave.counter_request));
  edge_watch #(.NAME("u_axi_slave.word_address"), .CLOCK("axi_clk"), .WIDTH(10))
    watch_word_address (.clock(axi_clk), .checking(checking), .value(dut.u_axi_slave.word_address));
  edge_watch #(.NAME("u_axi_slave.write_data"), .CLOCK("axi_clk"), .WIDTH(32))
    watch_write_data (.clock(axi_clk), .checking(checking), .value(dut.u_axi_slave.write_data));
  edge_watch #(.NAME("u_ring_table.fetched_word0"), .CLOCK("axi_clk"), .WIDTH(27))
    watch_fetched_word0 (.clock(axi_clk), .checking(checking), .value(dut.u_ring_table.fetched_word0));
  edge_watch #(.NAME("u_ring_table.fetched_word1"), .CLOCK("axi_clk"), .WIDTH(24))
    watch_fetched_word1 (.clock(axi_clk), .checking(checking), .value(dut.u_ring_table.fetched_word1));
  edge_watch #(.NAME("u_ring_table.fetched_valid"), .CLOCK("axi_clk"))
    watch_fetched_valid (.clock(axi_clk), .checking(checking), .value(dut.u_ring_table.fetched_valid));

  // Table entries behind the fetched copy
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_watch
    edge_watch #(.NAME("u_ring_table.g_entry"), .INDEX(entry), .FIELD(".valid"), .CLOCK("axi_clk"))
      watch_valid (.clock(axi_clk), .checking(checking), .value(dut.u_ring_table.g_entry[entry].valid));
    edge_watch #(.NAME("u_ring_table.g_entry"), .INDEX(entry), .FIELD(".word0"), .CLOCK("axi_clk"), .WIDTH(27))
      watch_word0 (.clock(axi_clk), .checking(checking), .value(dut.u_ring_table.g_entry[entry].word0));
    edge_watch #(.NAME("u_ring_table.g_entry"), .INDEX(entry), .FIELD(".word1"), .CLOCK("axi_clk"), .WIDTH(24))
      watch_word1 (.clock(axi_clk), .checking(checking), .value(dut.u_ring_table.g_entry[entry].word1));
  end

  // Check records
  string phase = "power-up";
  int    conditions = 0;
  int    unmet = 0;
  int    axi_errors = 0;
  int    resets = 0;

  // Record one condition that a scenario needs
  task automatic require(input bit condition, input string what);
    conditions++;
    if (condition) begin
      $display("reset_edges: %s: %s", phase, what);
    end else begin
      unmet++;
      $display("reset_edges: %s: NOT MET: %s", phase, what);
    end
  endtask

  // Symbol stream
  int presented = -1;
  bit stop_stream = 1'b0;

  // Form one frame symbol, Q in the upper half
  // A good header carries the modcod's codeword at the pilot amplitude, and a
  // blank one is all zeros, which decodes as a header error.
  function automatic logic [23:0] frame_symbol(input int index, input bit good_header);
    logic        code_bit;
    logic signed [11:0] level;
    logic signed [11:0] in_phase;
    logic signed [11:0] quadrature;

    if (index < 64) begin
      code_bit = MODCOD[6] ^ ^(MODCOD[5:0] & 6'(index)) ^ SOF[index];
      level = code_bit ? -AMPLITUDE : AMPLITUDE;
      if (!good_header) begin
        level = '0;
      end
      in_phase = index[0] ? 12'sd0 : level;
      quadrature = index[0] ? level : 12'sd0;
    end else if ((index >= 576 && index < 592) || index >= 1104) begin
      in_phase = AMPLITUDE;
      quadrature = 12'sd0;
    end else begin
      in_phase = index[0] ? -DATA_LEVEL : DATA_LEVEL;
      quadrature = index[1] ? -DATA_LEVEL : DATA_LEVEL;
    end
    return {quadrature, in_phase};
  endfunction

  // Send the first symbols of a frame, one per cycle, until told to stop
  task automatic send_frame(input bit good_header, input int symbols);
    for (int index = 0; index < symbols && !stop_stream; index++) begin
      @(negedge clk);
      s_axis_sym_tvalid = 1'b1;
      s_axis_sym_tuser = (index == 0);
      s_axis_sym_tlast = (index == FRAME_LENGTH - 1);
      s_axis_sym_tdata = frame_symbol(index, good_header);
      presented = index;
      if (index > 0 && index % PROGRESS_SYMBOLS == 0) begin
        $display("reset_edges: %s: symbol %0d at %t", phase, index, $realtime);
      end
    end
    @(negedge clk);
    s_axis_sym_tvalid = 1'b0;
    s_axis_sym_tuser = 1'b0;
    s_axis_sym_tlast = 1'b0;
    s_axis_sym_tdata = '0;
  endtask

  // Wait clk cycles at the input side
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  // Advance to the clk falling edge before the next axi_clk rising edge
  task automatic axi_step();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b0);
  endtask

  // Write handshake alone
  task automatic write_handshake(input logic [11:0] address, input logic [31:0] data);
    int waited;

    axi_step();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;

    waited = 0;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < HANDSHAKE_LIMIT) begin
      axi_step();
      waited++;
    end
    if (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
      $display("reset_edges: write to 0x%03h not accepted within %0d axi_clk cycles", address, HANDSHAKE_LIMIT);
      axi_errors++;
    end

    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  // Write one register and take its response
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;

    write_handshake(address, data);
    s_axi_bready = 1'b1;
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      axi_step();
      waited++;
    end
    if (s_axi_bvalid !== 1'b1) begin
      $display("reset_edges: no response to the write to 0x%03h within %0d axi_clk cycles", address, HANDSHAKE_LIMIT);
      axi_errors++;
    end else begin
      $display("reset_edges: wrote 0x%08h to 0x%03h", data, address);
    end
    axi_step();
    s_axi_bready = 1'b0;
  endtask

  // Read one register and compare it
  task automatic axi_read(input logic [11:0] address, input logic [31:0] expected);
    int waited;

    axi_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      axi_step();
      waited++;
    end

    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      axi_step();
      waited++;
    end
    if (s_axi_rvalid !== 1'b1) begin
      $display("reset_edges: no data for the read of 0x%03h within %0d axi_clk cycles", address, HANDSHAKE_LIMIT);
      axi_errors++;
    end else if (s_axi_rdata !== expected) begin
      $display("reset_edges: read 0x%08h from 0x%03h, expected 0x%08h", s_axi_rdata, address, expected);
      axi_errors++;
    end else begin
      $display("reset_edges: read 0x%08h from 0x%03h", s_axi_rdata, address);
    end
    axi_step();
    s_axi_rready = 1'b0;
  endtask

  // Load CONTROL and the QPSK entry, and read both back
  task automatic configure();
    axi_write(CONTROL, HDR_MIN_VALUE);
    axi_write(ENTRY_W0, QPSK_ENTRY_W0);
    axi_write(ENTRY_W1, QPSK_ENTRY_W1);
    axi_read(CONTROL, HDR_MIN_VALUE);
    axi_read(ENTRY_W0, QPSK_ENTRY_W0 | 32'h8000_0000);
  endtask

  // Drop rst_n alone now, hold it and release it at a clk falling edge
  task automatic core_reset();
    rst_n = 1'b0;
    stop_stream = 1'b1;
    resets++;
    $display("reset_edges: %s: rst_n low at %t", phase, $realtime);
    repeat (CORE_RESET_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_edges: %s: rst_n high at %t", phase, $realtime);
  endtask

  // Drop axi_rst_n alone now, hold it and release it at a clk falling edge
  task automatic axi_reset();
    axi_rst_n = 1'b0;
    resets++;
    $display("reset_edges: %s: axi_rst_n low at %t", phase, $realtime);
    repeat (AXI_RESET_CYCLES) begin
      @(posedge axi_clk);
    end
    @(negedge clk);
    axi_rst_n = 1'b1;
    s_axi_bready = 1'b0;
    $display("reset_edges: %s: axi_rst_n high at %t", phase, $realtime);
  endtask

  // Wait for factor 0 to leave 1.0
  task automatic wait_until_factor_moves();
    int waited = 0;
    while (dut.u_status_registers.factor_mirror[0] === FACTOR_ONE && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 3, " ns", 12);
    $display("reset_edges: clk 12.5 ns, axi_clk 25 ns with aligned rising edges");

    // Reset both domains from power-up
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    idle(20);
    checking = 1'b1;
    $display("reset_edges: both resets released, watching %0d registers from %t", reset_edges_counts::watched,
             $realtime);

    // Configure
    phase = "configure";
    configure();

    // Demap one frame so that the counters, the report and factor 0 move
    phase = "frame 1, demapped";
    send_frame(1'b1, FRAME_LENGTH);
    wait_until_factor_moves();
    $display("reset_edges: %s: frames_demapped %0d, factor 0 0x%03h", phase,
             dut.u_status_registers.frames_demapped, dut.u_status_registers.factor_mirror[0]);

    // Complete a frame with a blank header, then abort the next one
    phase = "frame 2, header error";
    send_frame(1'b0, FRAME_LENGTH);
    idle(60);
    phase = "frame 3, aborted";
    send_frame(1'b1, 200);

    // A1: core reset in the second fetch beat, with a word 1 commit held
    phase = "A1, rst_n during fetch_word";
    presented = -1;
    stop_stream = 1'b0;
    fork
      send_frame(1'b1, FRAME_LENGTH);
      begin
        wait (presented >= 317);
        axi_write(ENTRY_W1, QPSK_ENTRY_W1);
      end
      begin
        @(posedge dut.u_frame_control.fetch_word);
        #CORE_DROP_EARLY;
        require(dut.u_frame_control.fetch_hold === 1'b1, "fetch_hold high at the reset");
        require(dut.u_frame_control.fetch_word === 1'b1, "fetch_word high at the reset");
        require(dut.u_ring_table.tw_valid === 1'b1 && dut.u_ring_table.tw_addr[2] === 1'b1,
                "ENTRY_W1 commit held by the fetch");
        require(dut.u_status_registers.frames_demapped !== '0, "frames_demapped not 0");
        require(dut.u_status_registers.frames_aborted !== '0, "frames_aborted not 0");
        require(dut.u_status_registers.header_errors !== '0, "header_errors not 0");
        require(dut.u_status_registers.last_report !== '0, "last_report not 0");
        require(dut.u_status_registers.factor_mirror[0] !== FACTOR_ONE, "factor 0 not 0x800");
        core_reset();
      end
    join
    require(dut.u_frame_control.fetch_hold === 1'b0 && dut.u_frame_control.fetch_word === 1'b0,
            "fetch flags clear after the reset");
    require(dut.u_status_registers.frames_demapped === '0 && dut.u_status_registers.last_report === '0
            && dut.u_status_registers.factor_mirror[0] === FACTOR_ONE, "core readback at reset values");
    idle(20);

    // A2: core reset in the first fetch beat, after the clk falling edge
    phase = "A2, rst_n during fetch_hold";
    presented = -1;
    stop_stream = 1'b0;
    fork
      send_frame(1'b1, FRAME_LENGTH);
      begin
        @(posedge dut.u_frame_control.fetch_hold);
        #CORE_DROP_LATE;
        require(dut.u_frame_control.fetch_hold === 1'b1, "fetch_hold high at the reset");
        require(dut.u_frame_control.fetch_word === 1'b0, "fetch_word low at the reset");
        core_reset();
      end
    join
    require(dut.u_frame_control.fetch_hold === 1'b0, "fetch_hold clear after the reset");
    idle(20);

    // B1: AXI reset in mid-frame, with CONTROL and the fetched entry loaded
    phase = "B1, axi_rst_n in mid-frame";
    presented = -1;
    stop_stream = 1'b0;
    fork
      send_frame(1'b1, FRAME_LENGTH);
      begin
        wait (presented >= 250);
        @(posedge axi_clk);
        #AXI_DROP_EARLY;
        require(dut.u_axi_slave.hdr_min !== HDR_MIN_RESET, "hdr_min not 0x0400 at the reset");
        require(dut.u_ring_table.fetched_valid === 1'b1, "fetched_valid high at the reset");
        require(dut.u_ring_table.g_entry[MODCOD].valid === 1'b1, "entry valid at the reset");
        axi_reset();
        require(dut.u_axi_slave.hdr_min === HDR_MIN_RESET, "hdr_min 0x0400 after the reset");
        require(dut.u_ring_table.fetched_valid === 1'b0 && dut.u_ring_table.g_entry[MODCOD].valid === 1'b0,
                "entry and fetched copy invalid after the reset");
      end
    join
    idle(60);

    // B2: AXI reset while a counter write request is high
    phase = "B2, axi_rst_n during a counter write";
    configure();
    fork
      write_handshake(FRAMES_ABORTED, 32'h0000_0000);
      begin
        @(posedge dut.u_axi_slave.counter_request);
        #AXI_DROP_LATE;
        require(dut.u_axi_slave.counter_request === 1'b1, "counter_request high at the reset");
        require(dut.u_axi_slave.hdr_min !== HDR_MIN_RESET, "hdr_min not 0x0400 at the reset");
        axi_reset();
      end
    join
    idle(20);
    axi_read(CONTROL, {16'h0000, HDR_MIN_RESET});
    idle(40);

    // Summary
    checking = 1'b0;
    $display("reset_edges: %0d resets, %0d registers watched, %0d value changes checked, %0d of %0d conditions met, %0d AXI errors",
             resets, reset_edges_counts::watched, reset_edges_counts::changes, conditions - unmet, conditions, axi_errors);
    if (reset_edges_counts::violations == 0 && unmet == 0 && axi_errors == 0) begin
      $display("RESET EDGES PASS: %0d changes, none between clock edges", reset_edges_counts::changes);
      $finish;
    end
    $display("RESET EDGES FAIL: %0d changes between clock edges, %0d conditions not met, %0d AXI errors",
             reset_edges_counts::violations, unmet, axi_errors);
    $fatal(1, "reset edge check failed");
  end

  // Watchdog
  initial begin
    #200us;
    $display("RESET EDGES FAIL: no end by %t (%s)", $realtime, phase);
    $fatal(1, "reset edge check timed out");
  end

endmodule
