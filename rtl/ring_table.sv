// Ring table storage

module ring_table (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        rst_read_n,
  input  logic        scan_en,

  // Write from the AXI slave
  input  logic        tw_valid,
  input  logic [9:0]  tw_addr,
  input  logic [31:0] tw_data,
  output logic        tw_done,

  // AXI read
  input  logic [9:0]  tr_addr,
  input  logic        tr_take,
  output logic [31:0] tr_data,

  // Core fetch
  input  logic [6:0]  fetch_modcod,
  input  logic        fetch_word,
  input  logic        fetch_hold,
  output logic [31:0] fetch_data
);

  localparam int Entries = 128;

  logic        write_word1;
  logic        commit;
  logic        staging_clk;
  logic [26:0] staging;

  logic [26:0] entry_word0 [Entries];
  logic [23:0] entry_word1 [Entries];
  logic        entry_valid [Entries];

  // Hold a commit while the core fetches
  assign write_word1 = tw_addr[2];
  assign commit = tw_valid & write_word1 & ~fetch_hold;
  assign tw_done = tw_valid & (~write_word1 | ~fetch_hold);

  // Stage word 0
  clock_gate u_staging_gate (
    .clk         (axi_clk),
    .enable      (tw_valid & ~write_word1),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      staging <= tw_data[26:0];
    end
  end

  // Commit whole entries
  for (genvar entry = 0; entry < Entries; entry++) begin : g_entry
    logic        entry_clk;
    logic [26:0] word0;
    logic [23:0] word1;
    logic        valid;

    clock_gate u_gate (
      .clk         (axi_clk),
      .enable      (commit & (tw_addr[9:3] == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word0 <= staging;
      word1 <= tw_data[23:0];
    end

    always_ff @(posedge entry_clk or negedge rst_read_n) begin
      if (!rst_read_n) begin
        valid <= 1'b0;
      end else begin
        valid <= 1'b1;
      end
    end

    assign entry_word0[entry] = word0;
    assign entry_word1[entry] = word1;
    assign entry_valid[entry] = valid;
  end

  // Register the fetched entry number
  // fetch_modcod settles long before the fetch, so it can be registered here.
  logic [6:0] fetch_entry;

  always_ff @(posedge axi_clk) begin
    fetch_entry <= fetch_modcod;
  end

  // Share one entry select between AXI reads and the fetch
  // The select serves an AXI read in the cycle that the slave takes its data,
  // and the fetched copy below in every other cycle.
  logic [6:0]  selected_entry;
  logic [26:0] selected_word0;
  logic [23:0] selected_word1;
  logic        selected_valid;

  assign selected_entry = tr_take ? tr_addr[9:3] : fetch_entry;
  assign selected_word0 = entry_word0[selected_entry];
  assign selected_word1 = entry_word1[selected_entry];
  assign selected_valid = entry_valid[selected_entry];

  // Format the AXI read word
  always_comb begin
    tr_data = '0;
    if (selected_valid) begin
      if (tr_addr[2]) begin
        tr_data = {8'h00, selected_word1};
      end else begin
        tr_data = {1'b1, 4'h0, selected_word0};
      end
    end
  end

  // Keep a copy of the fetched entry
  // A commit to that entry loads the copy on the same edge, so the copy
  // always equals the committed entry and the core reads it in one cycle
  // without the 128-way select on the path. In a cycle that the select serves
  // an AXI read the copy holds, which is safe because the entry number has
  // settled many cycles before the fetch and reads leave the select free at
  // least every other cycle.
  logic        fetch_commit;
  logic [26:0] fetched_word0;
  logic [23:0] fetched_word1;
  logic        fetched_valid;

  assign fetch_commit = commit & (tw_addr[9:3] == fetch_entry);

  always_ff @(posedge axi_clk) begin
    if (fetch_commit) begin
      fetched_word0 <= staging;
      fetched_word1 <= tw_data[23:0];
    end else if (!tr_take) begin
      fetched_word0 <= selected_word0;
      fetched_word1 <= selected_word1;
    end
  end

  always_ff @(posedge axi_clk or negedge rst_read_n) begin
    if (!rst_read_n) begin
      fetched_valid <= 1'b0;
    end else if (fetch_commit) begin
      fetched_valid <= 1'b1;
    end else if (!tr_take) begin
      fetched_valid <= selected_valid;
    end
  end

  // Core fetch mux
  always_comb begin
    if (fetch_word) begin
      fetch_data = {8'h00, fetched_word1};
    end else begin
      fetch_data = {fetched_valid, 4'h0, fetched_word0};
    end
  end

endmodule
