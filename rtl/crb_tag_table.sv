// Tag entries in two single-port banks with a write buffer per bank.
module crb_tag_table (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en = 1'b0,  // low where left unconnected

  // ALLOCATION WRITE
  input  logic                  write_valid,
  input  logic [8:0]            write_tag,
  input  logic [33:0]           write_data,
  output logic [1:0]            bank_room,         // a write issued now will fit

  // LOOKUP
  input  logic                  read_valid,
  input  logic [8:0]            read_tag,
  output logic [33:0]           read_data          // cycle after read_valid
);

  // Entry packing, bit 33 down to bit 0:
  //   [33:32] spare (zero)
  //   [31:30] slice
  //   [29:24] slot
  //   [23:17] reorder line of the read's first line
  //   [16:10] first field: {1, start offset in the line} for a descriptor's
  //           first read, else {0, descriptor line of the read's first line
  //           modulo 64}, where 0 stands for line 64
  //   [9]     spare (zero)
  //   [8:0]   offset of the read's last byte from the base of its first line

  logic [1:0]       buffer_valid [2];    // entry 0 is the older
  logic [1:0][7:0]  buffer_addr  [2];
  logic [1:0][30:0] buffer_data  [2];    // entries without their spare bits
  logic [33:0]      bank_read_data [2];
  logic             hit_q;
  logic [30:0]      hit_data_q;
  logic [30:0]      write_fields;
  logic             read_bank_q;

  assign write_fields = {write_data[31:10], write_data[8:0]};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       lookup;
    logic       incoming;
    logic       drain;
    logic       direct;
    logic       push;
    logic       sram_enable;
    logic       sram_write;
    logic [7:0] sram_addr;
    logic [33:0] sram_write_data;

    assign lookup   = read_valid && (read_tag[0] == b[0]);
    assign incoming = write_valid && (write_tag[0] == b[0]);

    // PORT ARBITRATION
    // A lookup takes the port; otherwise the oldest buffered write goes,
    // and an incoming write goes straight through when the buffer is empty.
    assign drain  = !lookup && buffer_valid[b][0];
    assign direct = !lookup && !buffer_valid[b][0] && incoming;
    assign push   = incoming && !direct;

    assign sram_enable     = lookup || drain || direct;
    assign sram_write      = !lookup;
    assign sram_addr       = lookup ? read_tag[8:1] : (drain ? buffer_addr[b][0] : write_tag[8:1]);
    assign sram_write_data = drain ? {2'b00, buffer_data[b][0][30:9], 1'b0, buffer_data[b][0][8:0]} : write_data;

    crb_sram_256x34 u_bank (
      .clk,
      .enable(sram_enable),
      .write_enable(sram_write),
      .test_enable(scan_en),
      .addr(sram_addr),
      .write_data(sram_write_data),
      .read_data(bank_read_data[b])
    );

    // WRITE BUFFER
    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_valid[b] <= '0;
      end else begin
        case ({drain, push})
          2'b10: buffer_valid[b] <= {1'b0, buffer_valid[b][1]};
          2'b01: buffer_valid[b] <= buffer_valid[b][0] ? 2'b11 : 2'b01;
          default: ;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (drain) begin
        buffer_addr[b][0] <= buffer_valid[b][1] ? buffer_addr[b][1] : write_tag[8:1];
        buffer_data[b][0] <= buffer_valid[b][1] ? buffer_data[b][1] : write_fields;
      end else if (push && !buffer_valid[b][0]) begin
        buffer_addr[b][0] <= write_tag[8:1];
        buffer_data[b][0] <= write_fields;
      end
      if (push && (drain ? buffer_valid[b][1] : buffer_valid[b][0])) begin
        buffer_addr[b][1] <= write_tag[8:1];
        buffer_data[b][1] <= write_fields;
      end
    end

    // ROOM FOR A WRITE ONE CYCLE AWAY
    assign bank_room[b] = (32'(buffer_valid[b][0]) + 32'(buffer_valid[b][1]) + 32'(incoming)) <= 1;
  end

  // BUFFER SEARCH
  // The newer buffered write wins, because a tag can be freed and issued
  // again while lookups hold its bank.
  logic        hit_old;
  logic        hit_new;
  logic [1:0]  search_valid;
  logic [1:0][7:0]  search_addr;
  logic [1:0][30:0] search_data;

  assign search_valid = buffer_valid[read_tag[0]];
  assign search_addr  = buffer_addr[read_tag[0]];
  assign search_data  = buffer_data[read_tag[0]];
  assign hit_old = search_valid[0] && (search_addr[0] == read_tag[8:1]);
  assign hit_new = search_valid[1] && (search_addr[1] == read_tag[8:1]);

  always_ff @(posedge clk) begin
    if (read_valid) begin
      hit_q       <= hit_old || hit_new;
      hit_data_q  <= hit_new ? search_data[1] : search_data[0];
      read_bank_q <= read_tag[0];
    end
  end

  assign read_data = hit_q ? {2'b00, hit_data_q[30:9], 1'b0, hit_data_q[8:0]} : bank_read_data[read_bank_q];

endmodule
