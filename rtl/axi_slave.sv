// AXI4-Lite register slave

module axi_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        rst_read_n,

  // AXI4-Lite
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

  // Ring table
  output logic        tw_valid,
  output logic [9:0]  tw_addr,
  output logic [31:0] tw_data,
  input  logic        tw_done,
  output logic [9:0]  tr_addr,
  output logic        tr_take,
  input  logic [31:0] tr_data,

  // Control register
  output logic [15:0] hdr_min,

  // Counter write-back
  output logic        counter_request,
  output logic [1:0]  counter_select,
  output logic [15:0] counter_value,

  // Status readback
  input  logic [15:0] frames_demapped,
  input  logic [15:0] frames_aborted,
  input  logic [15:0] header_errors,
  input  logic [31:0] last_report,
  input  logic [11:0] factor_mirror [11]
);

  logic        write_accept;
  logic        idle;
  logic        start_write;
  logic        start_read;
  logic [9:0]  word_address;
  logic [31:0] write_data;
  logic        table_address;
  logic        control_address;
  logic        counter_address;
  logic [31:0] read_value;

  // Take one transaction at a time, writes first
  assign idle = ~(write_accept | counter_request | tw_valid | s_axi_bvalid | s_axi_arready | s_axi_rvalid);
  assign start_write = idle & s_axi_awvalid & s_axi_wvalid;
  assign start_read = idle & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);

  // Decode the word address
  assign table_address = (word_address[9:8] == 2'b00);
  assign control_address = (word_address == 10'h100);
  assign counter_address = (word_address[9:2] == 8'h40) & (word_address[1:0] != 2'd0);

  // Handshakes
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_accept <= 1'b0;
      tw_valid <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      write_accept <= start_write;
      tw_valid <= (write_accept & table_address) | (tw_valid & ~tw_done);
      s_axi_bvalid <= (write_accept & ~table_address & ~counter_address) | counter_request | (tw_valid & tw_done) | (s_axi_bvalid & ~s_axi_bready);
      s_axi_arready <= start_read;
      s_axi_rvalid <= s_axi_arready | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  assign s_axi_awready = write_accept;
  assign s_axi_wready = write_accept;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Request registers
  always_ff @(posedge axi_clk) begin
    if (start_write) begin
      word_address <= s_axi_awaddr[11:2];
      write_data <= s_axi_wdata;
    end else if (start_read) begin
      word_address <= s_axi_araddr[11:2];
    end
  end

  assign tw_addr = {word_address[7:0], 2'b00};
  assign tw_data = write_data;
  assign tr_addr = {word_address[7:0], 2'b00};
  assign tr_take = s_axi_arready & table_address;

  // Control register
  // The header decoder reads it on clk, so it resets from the delayed AXI
  // reset and changes only on an axi_clk edge.
  always_ff @(posedge axi_clk or negedge rst_read_n) begin
    if (!rst_read_n) begin
      hdr_min <= 16'h0400;
    end else if (write_accept & control_address) begin
      hdr_min <= write_data[15:0];
    end
  end

  // Counter write request
  // The request is set only once the write handshake is complete, and the
  // response waits one cycle for it, so the clk domain deducts before
  // s_axi_bvalid rises. It resets from the delayed AXI reset so that clk
  // never sees it fall between two axi_clk edges.
  always_ff @(posedge axi_clk or negedge rst_read_n) begin
    if (!rst_read_n) begin
      counter_request <= 1'b0;
    end else begin
      counter_request <= write_accept & counter_address;
    end
  end

  assign counter_select = word_address[1:0];
  assign counter_value = write_data[15:0];

  // Readback mux
  always_comb begin
    read_value = '0;
    if (table_address) begin
      read_value = tr_data;
    end else if (word_address[9:8] == 2'b01) begin
      case (word_address[7:0])
        8'h00: read_value = {16'h0000, hdr_min};
        8'h01: read_value = {16'h0000, frames_demapped};
        8'h02: read_value = {16'h0000, frames_aborted};
        8'h03: read_value = {16'h0000, header_errors};
        8'h04: read_value = last_report;
        default: begin
          for (int index = 0; index < 11; index++) begin
            if (word_address[7:0] == 8'h10 + 8'(index)) begin
              read_value = {20'h00000, factor_mirror[index]};
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arready) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
