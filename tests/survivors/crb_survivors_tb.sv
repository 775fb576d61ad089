`timescale 1ns/1ps

module crb_survivors_tb;
  import crb_model_pkg::*;

  localparam int SLICES           = 4;
  localparam int PER_SLICE        = 4;     // descriptors a slice, one intake queue's worth
  localparam int HELD_PICKS       = 3;     // headers the block can take while rq_rd_ready is low

  // REGISTER INDICES
  localparam int REG_CONTROL     = 16'h0001;
  localparam int REG_COMMAND     = 16'h0003;
  localparam int REG_FLUSH_TICK  = 16'h0004;
  localparam int REG_RING_ENABLE = 16'h0005;
  localparam int REG_RING_BASE   = 16'h0100;
  localparam int REG_RING_SIZE   = 16'h0140;

  // CLOCK AND RESET
  logic   core_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  longint cycle;
  longint watchdog_limit = 100000;

  always #0.5 core_clk = ~core_clk;

  always @(posedge core_clk) cycle <= cycle + 1;

  // DUT
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         cpl_valid, cpl_ready, cpl_sop, cpl_eop;
  logic [95:0]  cpl_hdr;
  logic [511:0] cpl_data;
  logic [63:0]  cpl_be;
  logic         rq_rd_valid, rq_rd_ready;
  logic [127:0] rq_rd_hdr;
  logic         rq_wr_valid, rq_wr_ready;
  logic [127:0] rq_wr_hdr;
  logic [511:0] rq_wr_data;
  logic         rel_valid, rel_ready, rel_sop, rel_eop, rel_err;
  logic [5:0]   rel_queue;
  logic [15:0]  rel_cookie;
  logic [511:0] rel_data;
  logic [63:0]  rel_keep;
  logic         dsc_valid, dsc_ready;
  logic [63:0]  dsc_addr;
  logic [12:0]  dsc_len;
  logic [5:0]   dsc_queue;
  logic [15:0]  dsc_cookie;
  logic         cfg_in_valid, cfg_in_ready, cfg_in_last;
  logic [63:0]  cfg_in_data;
  logic         cfg_out_valid, cfg_out_ready, cfg_out_last;
  logic [63:0]  cfg_out_data;

  crb_top dut (.*);

  // PEERS
  crb_host u_host (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cycle       (cycle),
    .rq_rd_valid (rq_rd_valid),
    .rq_rd_ready (rq_rd_ready),
    .rq_rd_hdr   (rq_rd_hdr),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_sop     (cpl_sop),
    .cpl_eop     (cpl_eop),
    .cpl_hdr     (cpl_hdr),
    .cpl_data    (cpl_data),
    .cpl_be      (cpl_be)
  );

  crb_release_check u_release (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .cycle      (cycle),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_sop    (rel_sop),
    .rel_eop    (rel_eop),
    .rel_err    (rel_err),
    .rel_queue  (rel_queue),
    .rel_cookie (rel_cookie),
    .rel_data   (rel_data),
    .rel_keep   (rel_keep)
  );

  crb_ring_host u_ring (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cycle       (cycle),
    .rq_wr_valid (rq_wr_valid),
    .rq_wr_ready (rq_wr_ready),
    .rq_wr_hdr   (rq_wr_hdr),
    .rq_wr_data  (rq_wr_data)
  );

  crb_dsc_driver u_dsc (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .cycle      (cycle),
    .dsc_valid  (dsc_valid),
    .dsc_ready  (dsc_ready),
    .dsc_addr   (dsc_addr),
    .dsc_len    (dsc_len),
    .dsc_queue  (dsc_queue),
    .dsc_cookie (dsc_cookie)
  );

  crb_cfg_driver u_cfg (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .cycle         (cycle),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_data  (cfg_out_data)
  );

  // WATCHDOG
  always @(posedge core_clk) begin
    if (cycle == watchdog_limit) begin
      model.fail($sformatf("watchdog: run still going after %0d cycles;%s", cycle, model.traffic_summary()));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // CONFIGURATION ACCESS
  function automatic crb_cfg_request cfg_send(int opcode, int index, logic [63:0] value = '0);
    logic [63:0] words[$];
    words.push_back({4'(opcode), 12'd0, 16'(model.random.range(0, 65535)), 16'd0, 16'(index)});
    if (opcode == 1) words.push_back(value);
    return u_cfg.send(words);
  endfunction

  task automatic cfg_wait(crb_cfg_request r, int limit = 20000);
    int waited;
    waited = 0;
    while (!r.done && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!r.done) model.fail($sformatf("no response to configuration request %016h", r.words[0]));
  endtask

  task automatic cfg_write(int index, logic [63:0] value);
    cfg_wait(cfg_send(1, index, value));
  endtask

  // RESET AND DRAIN
  task automatic cold_start();
    core_rst_n <= 1'b0;
    u_host.reset_begin();
    u_dsc.abort();
    u_cfg.abort();
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    model.reset();
    do @(posedge core_clk); while ({dsc_ready, cpl_ready, cfg_in_ready} !== 3'b111 && cycle < watchdog_limit);
  endtask

  task automatic wait_drained(int limit = 20000);
    int waited;
    waited = 0;
    while (!(u_dsc.idle() && model.traffic_done() && u_host.idle() && u_cfg.idle()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      model.fail($sformatf("traffic not drained after %0d cycles:%s", limit, model.traffic_summary()));
      $display("BENCH FAIL");
      $finish;
    end
    repeat (8) @(posedge core_clk);
  endtask

  // READ HEADERS BY SLICE
  // Slice s posts its descriptors in its own 1 MB, so address bits [21:20] of a header name its slice.
  localparam logic [63:0] AREA = 64'h0000_0000_3000_0000;

  bit     watch_headers;
  int     header_slices[$];
  longint header_cycles[$];

  always @(posedge core_clk) begin
    if (watch_headers && rq_rd_valid === 1'b1 && rq_rd_ready === 1'b1) begin
      logic [63:0] address;
      address = rq_rd_hdr[29] ? {rq_rd_hdr[95:64], rq_rd_hdr[127:98], 2'b00} : {32'd0, rq_rd_hdr[95:66], 2'b00};
      header_slices.push_back(int'(address[21:20]));
      header_cycles.push_back(cycle);
    end
  end

  // ROUND ROBIN
  // rq_rd_ready stays low until every slice holds its descriptors, so no more than HELD_PICKS headers are taken
  // before all four have reads waiting. Each slice's reads fit its reorder lines and the tags, so from then on every
  // slice keeps a read ready until it has posted its last one, and any four consecutive reads come from four slices.
  // Reads of two sizes vary the pause between picks.
  int windows_checked;

  task automatic round_robin(string name, int size_code, int offset, int length);
    int reads_each, lines_each, posted[SLICES], checked;

    cold_start();
    cfg_write(REG_CONTROL, 64'(size_code));
    cfg_write(REG_FLUSH_TICK, 64'd4);
    for (int q = 0; q < SLICES; q++) begin
      cfg_write(REG_RING_BASE + q, 64'h0000_0000_8000_0000 + 64'(q) * 64'h0010_0000);
      cfg_write(REG_RING_SIZE + q, 64'd8);
    end
    cfg_write(REG_RING_ENABLE, 64'(1 << SLICES) - 64'd1);
    cfg_write(REG_COMMAND, 64'h1);

    // descriptors to slices 0 to 3 in turn, while no header is taken
    u_host.ready_pattern.set(0);
    header_slices.delete();
    header_cycles.delete();
    watch_headers = 1;
    @(negedge core_clk);
    for (int i = 0; i < PER_SLICE; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        crb_descriptor d;
        d = new(AREA + 64'(s) * 64'h0010_0000 + 64'(i) * 64'h1000 + 64'(offset), length, s,
                16'(model.random.range(0, 65535)));
        u_dsc.to_send.push_back(d);
      end
    end
    while (!u_dsc.idle() && cycle < watchdog_limit) @(posedge core_clk);
    repeat (40) @(posedge core_clk);
    if (header_slices.size() != 0)
      model.fail($sformatf("%s: %0d read headers taken while rq_rd_ready was low", name, header_slices.size()));
    u_host.ready_pattern.set(100);
    wait_drained();
    watch_headers = 0;

    // reads of a descriptor, worked out from the specification's cut at the read size
    reads_each = ((offset + length - 1) >> (6 + size_code)) - (offset >> (6 + size_code)) + 1;
    lines_each = ((offset + length + 63) >> 6) - (offset >> 6);
    if (lines_each * PER_SLICE > 128)
      model.fail($sformatf("%s: %0d lines a slice, more than its reorder lines", name, lines_each * PER_SLICE));
    if (header_slices.size() != SLICES * PER_SLICE * reads_each)
      model.fail($sformatf("%s: %0d read headers, expected %0d", name, header_slices.size(),
                           SLICES * PER_SLICE * reads_each));

    // every window of four reads while each slice still has reads to post
    checked = 0;
    foreach (posted[s]) posted[s] = 0;
    foreach (header_slices[k]) begin
      bit all_waiting;
      all_waiting = 1;
      foreach (posted[s]) if (posted[s] >= PER_SLICE * reads_each) all_waiting = 0;
      if (!all_waiting) break;
      if (k >= HELD_PICKS + SLICES - 1) begin
        bit [SLICES-1:0] seen;
        string           order;
        seen  = '0;
        order = "";
        for (int j = k - SLICES + 1; j <= k; j++) begin
          seen[header_slices[j]] = 1'b1;
          order = {order, $sformatf(" %0d", header_slices[j])};
        end
        if (seen != '1)
          model.fail($sformatf("%s: reads %0d to %0d (cycles %0d to %0d) come from slices%s, %s", name,
                               k - SLICES + 1, k, header_cycles[k - SLICES + 1], header_cycles[k], order,
                               "while every slice had a read waiting"));
        checked++;
      end
      posted[header_slices[k]]++;
    end
    if (checked == 0) model.fail($sformatf("%s: no window of four reads with every slice waiting", name));
    windows_checked += checked;
    $display("NOTE %s: %0d reads, %0d windows checked, slices in order %p", name, header_slices.size(), checked,
             header_slices);
  endtask

  initial begin
    model = new(1);
    model.error_limit = 40;

    // 576 bytes at a 512-byte boundary: a read of 8 lines, then one of 1 line
    round_robin("reads_8_1", 3, 0, 576);
    // 320 bytes at byte 384: a read of 2 lines, then one of 3 lines
    round_robin("reads_2_3", 3, 384, 320);
    // 448 bytes at byte 192 with 256-byte reads: 1, 4 and 2 lines
    round_robin("reads_1_4_2", 2, 192, 448);

    $display("FIGURE round_robin_windows %0d", windows_checked);
    if (model.errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
