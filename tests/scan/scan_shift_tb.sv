// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int PROGRESS_CYCLES = 100;

  // Cycles shifted beyond the longest chain
  // A delay counts only with at least half of them compared after it.
  localparam int MARGIN = 200;

  // Shift mode with resets held inactive
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Functional inputs held at 0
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

  // Functional outputs, unread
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

  // Shift clocks
  // The tester drives both clock ports with one 50 ns waveform, rising at 25 ns.
  always #25 begin
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  // Chain lengths from the netlist, then its scan flop, spare flop and spare fault counts
  // A length of 0 marks a chain that the netlist does not link from scan_in to scan_out.
  // Spare flops are counted apart from the scan flops and belong on no chain.
  localparam int TABLE_ENTRIES = CHAINS + 3;
  logic [31:0] table_entry [TABLE_ENTRIES];
  int          length [CHAINS];
  int          scan_flops;
  int          spare_flops;
  int          spare_faults;

  // Bits driven and seen, by chain and cycle
  logic        sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];
  int          cycles;

  // Draw the next word of the bit sequences
  // Each chain takes its own bit of a 32-bit xorshift word, so no chain's
  // sequence is a delayed copy of another's.
  logic [31:0] random_word = 32'h2545_f491;

  function automatic logic [31:0] next_word(logic [31:0] word);
    word = word ^ (word << 13);
    word = word ^ (word >> 17);
    word = word ^ (word << 5);
    return word;
  endfunction

  // Check that scan_out[chain] shows scan_in[source] delayed by delay cycles
  function automatic bit delivers(int chain, int source, int delay);
    if (delay < 0 || delay > cycles - MARGIN / 2) begin
      return 1'b0;
    end
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== sent[source][cycle - delay]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Find the delay after which a chain shows a given input's sequence, or -1
  function automatic int find_delay(int chain, int source);
    for (int delay = 0; delay <= cycles - MARGIN / 2; delay++) begin
      if (delivers(chain, source, delay)) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    string table_file;
    int    longest;
    int    failures;
    int    on_chains;
    string failed;

    // Read the chain table
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift: give the chain table as +chains=FILE");
    end
    $readmemh(table_file, table_entry);
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      if ($isunknown(table_entry[entry])) begin
        $fatal(1, "SCAN SHIFT FAIL: the chain table %s holds %0d of its %0d entries", table_file, entry, TABLE_ENTRIES);
      end
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(table_entry[chain]);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    scan_flops = int'(table_entry[CHAINS]);
    spare_flops = int'(table_entry[CHAINS + 1]);
    spare_faults = int'(table_entry[CHAINS + 2]);
    if (longest == 0) begin
      longest = scan_flops;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    end
    $display("scan_shift: %0d scan flops and %0d spare flops, longest chain %0d, shifting %0d cycles of 50 ns",
             scan_flops, spare_flops, longest, cycles);

    // Shift the sequences in and record the outputs
    // Inputs change and outputs are sampled at the falling edge, half a
    // period from the rising edges that shift.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      random_word = next_word(random_word);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = random_word[chain];
      end
      scan_in = random_word[CHAINS-1:0];
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Check each chain's delay against its length in the netlist
    failures = 0;
    on_chains = 0;
    failed = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      if (length[chain] > 0 && delivers(chain, chain, length[chain])) begin
        $display("scan_shift: chain %0d passes, %0d cycles", chain, length[chain]);
        on_chains += length[chain];
        continue;
      end
      failures++;
      failed = {failed, $sformatf(" %0d", chain)};
      delay = find_delay(chain, chain);
      if (delay >= 0 && length[chain] > 0) begin
        $display("scan_shift: FAIL chain %0d is %s: its sequence takes %0d cycles, the netlist has %0d flops",
                 chain, (delay > length[chain]) ? "too long" : "too short", delay, length[chain]);
      end else if (delay >= 0) begin
        $display("scan_shift: FAIL chain %0d delivers its sequence after %0d cycles, but the netlist does not link its ports",
                 chain, delay);
      end else begin
        $display("scan_shift: FAIL chain %0d is broken: scan_out[%0d] never shows the sequence of scan_in[%0d]",
                 chain, chain, chain);
        for (int source = 0; source < CHAINS; source++) begin
          int other;
          other = (source == chain) ? -1 : find_delay(chain, source);
          if (other >= 0) begin
            $display("scan_shift:      scan_out[%0d] shows the sequence of scan_in[%0d] after %0d cycles",
                     chain, source, other);
          end
        end
      end
    end

    // Check that the chains hold every scan flop and no spare flop
    // A spare flop stitched into a chain shifts with it, so the count shows it.
    $display("scan_shift: %0d scan flops + %0d spare flops = %0d flops with a scan input, %0d of them shifted on the chains",
             scan_flops, spare_flops, scan_flops + spare_flops, on_chains);
    if (spare_faults > 0) begin
      $display("scan_shift: FAIL %0d spare flops on a chain or with SCE or SCD off their tie, named by the chain tracer",
               spare_faults);
    end
    if (failures == 0 && on_chains != scan_flops) begin
      $fatal(1, "SCAN SHIFT FAIL: the chains hold %0d flops, the netlist has %0d scan flops besides its %0d spare flops",
             on_chains, scan_flops, spare_flops);
    end
    if (failures > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: chains%s", failed);
    end
    if (spare_faults > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d spare flops on a chain or with SCE or SCD off their tie", spare_faults);
    end
    $display("SCAN SHIFT PASS: 16 chains, %0d flops, %0d cycles, %0d spare flops off the chains",
             on_chains, cycles, spare_flops);
    $finish;
  end

endmodule
