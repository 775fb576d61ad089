`timescale 1ns/1ps

module crb_reset_ports_tb;
  import crb_model_pkg::*;

  localparam int READY_DELAY   = 8;    // cycles from the first high sample of core_rst_n to the ready outputs
  localparam int PULSE_POINTS  = 28;
  localparam int HELD_POINTS   = 28;

  // REGISTER INDICES
  localparam int REG_ID          = 16'h0000;
  localparam int REG_CONTROL     = 16'h0001;
  localparam int REG_CPL_TIMEOUT = 16'h0002;
  localparam int REG_COMMAND     = 16'h0003;
  localparam int REG_FLUSH_TICK  = 16'h0004;
  localparam int REG_RING_ENABLE = 16'h0005;
  localparam int REG_RING_BASE   = 16'h0100;
  localparam int REG_RING_SIZE   = 16'h0140;

  // CLOCK AND RESET
  // The peers take their own reset, low from the falling edge before E0 until the block's ready outputs rise, so
  // that they neither take a transfer nor check a withdrawn one while the block is in reset.
  logic   core_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   peer_rst_n = 1'b0;
  longint cycle;
  longint watchdog_limit = 400000;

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
    .rst_n       (peer_rst_n),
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
    .rst_n      (peer_rst_n),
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
    .rst_n       (peer_rst_n),
    .cycle       (cycle),
    .rq_wr_valid (rq_wr_valid),
    .rq_wr_ready (rq_wr_ready),
    .rq_wr_hdr   (rq_wr_hdr),
    .rq_wr_data  (rq_wr_data)
  );

  crb_dsc_driver u_dsc (
    .clk        (core_clk),
    .rst_n      (peer_rst_n),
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
    .rst_n         (peer_rst_n),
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

  // PORT OUTPUTS AS THE PEERS SAMPLE THEM
  localparam int OUTPUTS = 7;

  function automatic string output_name(int i);
    case (i)
      0:       return "dsc_ready";
      1:       return "cpl_ready";
      2:       return "cfg_in_ready";
      3:       return "rq_rd_valid";
      4:       return "rq_wr_valid";
      5:       return "rel_valid";
      default: return "cfg_out_valid";
    endcase
  endfunction

  function automatic logic [OUTPUTS-1:0] outputs_now();
    return {cfg_out_valid, rel_valid, rq_wr_valid, rq_rd_valid, cfg_in_ready, cpl_ready, dsc_ready};
  endfunction

  function automatic string names(logic [OUTPUTS-1:0] mask);
    string text;
    text = "";
    for (int i = 0; i < OUTPUTS; i++) if (mask[i] !== 1'b0) text = {text, (text == "") ? "" : " ", output_name(i)};
    return text;
  endfunction

  // RESET MONITOR
  // E0 is the first edge that samples core_rst_n low. The block sees the reset at E0 and can first change its port
  // registers at E0 + 1, so its peers sample the result from E0 + 2 on. Every output must be low at every edge from
  // E0 + 2 until the block leaves reset, which is the first edge after the first high sample of core_rst_n at which
  // a ready output is high. At that edge all three ready outputs must be high, every valid output low, and the edge
  // no more than READY_DELAY + 1 edges after the first high sample.
  bit               armed;
  bit               in_reset;
  longint           reset_edge;
  longint           high_edge;
  longint           ready_edge;
  logic [OUTPUTS-1:0] at_reset_edge;
  int               seen_high [OUTPUTS];
  int               high_in_reset [OUTPUTS];    // edges with the output high when it must be low
  int               points;
  int               failed_points;
  bit               point_failed;

  always @(posedge core_clk) begin
    logic [OUTPUTS-1:0] sample;
    sample = outputs_now();
    if (armed && !in_reset && core_rst_n === 1'b0) begin
      in_reset      = 1;
      reset_edge    = cycle;
      high_edge     = -1;
      ready_edge    = -1;
      at_reset_edge = sample;
      point_failed  = 0;
      for (int i = 0; i < OUTPUTS; i++) if (sample[i] === 1'b1) seen_high[i]++;
    end else if (in_reset) begin
      if (core_rst_n === 1'b1 && high_edge < 0) high_edge = cycle;
      if (cycle >= reset_edge + 2) begin
        if (high_edge >= 0 && cycle > high_edge && cycle >= reset_edge + 3 && sample[2:0] !== 3'b000) begin
          ready_edge = cycle;
          in_reset   = 0;
          if (sample[2:0] !== 3'b111) begin
            model.fail($sformatf("E0 %0d: ready outputs rise apart at E0 + %0d (high: %s)", reset_edge,
                                 cycle - reset_edge, names(sample[2:0])));
            point_failed = 1;
          end
          if (sample[6:3] !== 4'b0000) begin
            model.fail($sformatf("E0 %0d: valid output high as the ready outputs rise at E0 + %0d (high: %s)",
                                 reset_edge, cycle - reset_edge, names(sample[6:3])));
            point_failed = 1;
          end
          if (cycle - 1 - high_edge > READY_DELAY) begin
            model.fail($sformatf("E0 %0d: ready outputs rise %0d cycles after the first high sample of core_rst_n",
                                 reset_edge, cycle - 1 - high_edge));
            point_failed = 1;
          end
        end else if (sample !== '0) begin
          model.fail($sformatf("E0 %0d: output high at E0 + %0d, %0d low edges of core_rst_n (high: %s)", reset_edge,
                               cycle - reset_edge, (high_edge < 0) ? cycle - reset_edge : high_edge - reset_edge,
                               names(sample)));
          for (int i = 0; i < OUTPUTS; i++) if (sample[i] !== 1'b0) high_in_reset[i]++;
          point_failed = 1;
        end
        if (in_reset && high_edge >= 0 && cycle - high_edge > READY_DELAY + 32) begin
          model.fail($sformatf("E0 %0d: ready outputs still low %0d cycles after the first high sample of core_rst_n",
                               reset_edge, cycle - high_edge));
          ready_edge   = cycle;
          in_reset     = 0;
          point_failed = 1;
        end
      end
      if (!in_reset) begin
        points++;
        if (point_failed) failed_points++;
      end
    end
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    if (cycle == watchdog_limit) begin
      model.fail($sformatf("watchdog: run still going after %0d cycles;%s", cycle, model.traffic_summary()));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // TRAFFIC
  // Stimulus is queued on the falling edge, away from the drivers' rising-edge work.
  bit          traffic;
  logic [63:0] cursor = 64'h0000_0000_1000_0000;

  function automatic crb_cfg_request cfg_send(int opcode, int index, logic [63:0] value = '0);
    logic [63:0] words[$];
    words.push_back({4'(opcode), 12'd0, 16'(model.random.range(0, 65535)), 16'd0, 16'(index)});
    if (opcode == 1) words.push_back(value);
    return u_cfg.send(words);
  endfunction

  function automatic void post_one();
    crb_descriptor d;
    int            length, offset, queue, cookie;
    length = model.random.range(1, 1024);
    offset = model.random.range(0, 63);
    queue  = model.random.range(0, 15);
    cookie = model.random.range(0, 65535);
    cursor = ((cursor + 64'd63) & ~64'd63) + 64'(offset);
    d = new(cursor, length, queue, 16'(cookie));
    cursor = cursor + 64'(length) + 64'd64;
    u_dsc.to_send.push_back(d);
  endfunction

  // Reads of registers whose value stays put, so that every response can be checked.
  function automatic void read_one();
    int pick;
    pick = model.random.range(0, 4);
    case (pick)
      0:       void'(cfg_send(2, REG_ID));
      1:       void'(cfg_send(2, REG_CONTROL));
      2:       void'(cfg_send(2, REG_CPL_TIMEOUT));
      3:       void'(cfg_send(2, REG_FLUSH_TICK));
      default: void'(cfg_send(2, REG_RING_SIZE + model.random.range(0, 63)));
    endcase
  endfunction

  always @(negedge core_clk) begin
    if (traffic) begin
      while (u_dsc.to_send.size() < 4) post_one();
      while (u_cfg.to_send.size() < 2) read_one();
    end
  end

  task automatic cfg_wait(crb_cfg_request r, int limit = 20000);
    int waited;
    waited = 0;
    while (!r.done && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!r.done) model.fail($sformatf("no response to configuration request %016h", r.words[0]));
  endtask

  // Rings 0 to 7 at their own 1 MB; descriptors to queues 8 to 15 find their rings disabled.
  task automatic start_block();
    crb_cfg_request r;
    int waited;
    waited = 0;
    while (!u_host.idle() && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!u_host.idle()) model.fail("completions from before the reset still queued after 5000 cycles");
    @(negedge core_clk);
    for (int q = 0; q < 8; q++) begin
      r = cfg_send(1, REG_RING_BASE + q, 64'h0000_0000_8000_0000 + 64'(q) * 64'h0010_0000);
      r = cfg_send(1, REG_RING_SIZE + q, 64'd8);
    end
    r = cfg_send(1, REG_RING_ENABLE, 64'hFF);
    r = cfg_send(1, REG_FLUSH_TICK, 64'd4);
    r = cfg_send(1, REG_COMMAND, 64'h1);
    cfg_wait(r);
  endtask

  // ONE RESET
  // Traffic runs for a while, then the reset falls once the output chosen for this point is seen high, so that it
  // is high in the cycle before E0 unless a transfer takes it down at that edge. The drivers drop what they were
  // sending on the falling edge after E0, and the model starts again once the block has left reset.
  task automatic reset_point(int point, int low_edges, int target);
    int                 waited;
    logic [OUTPUTS-1:0] sample;
    @(negedge core_clk);
    traffic = 1;
    repeat (80 + (point * 37) % 400) @(posedge core_clk);
    waited = 0;
    do begin
      @(posedge core_clk);
      sample = outputs_now();
      waited++;
    end while (sample[target] !== 1'b1 && waited < 4000);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    peer_rst_n = 1'b0;
    @(negedge core_clk);
    traffic = 0;
    u_host.reset_begin();
    u_dsc.abort();
    u_cfg.abort();
    repeat (low_edges - 1) @(negedge core_clk);
    core_rst_n = 1'b1;
    while (in_reset || ready_edge < reset_edge) @(posedge core_clk);
    @(negedge core_clk);
    model.reset();
    peer_rst_n = 1'b1;
    $display("NOTE point %0d: E0 %0d, %0d low edges, high at E0: %s; ready outputs sampled high at E0 + %0d",
             point, reset_edge, low_edges, names(at_reset_edge), ready_edge - reset_edge);
    start_block();
  endtask

  initial begin
    model = new(1);
    model.error_limit = 60;
    u_host.delay_min = 20;
    u_host.delay_max = 40;
    u_host.window    = 8;
    u_host.ready_pattern.set(70, 20, 4);
    u_release.ready_pattern.set(60, 20, 4);
    u_ring.ready_pattern.set(40, 20, 6);
    u_cfg.ready_pattern.set(40, 20, 6);

    // cold start
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    model.reset();
    do @(posedge core_clk); while ({dsc_ready, cpl_ready, cfg_in_ready} !== 3'b111);
    @(negedge core_clk);
    peer_rst_n = 1'b1;
    armed = 1;
    start_block();

    for (int point = 0; point < PULSE_POINTS; point++) reset_point(point, 1, point % OUTPUTS);
    for (int point = 0; point < HELD_POINTS; point++)
      reset_point(PULSE_POINTS + point, 2 + point % 6, (point + 3) % OUTPUTS);

    // every output seen high at some E0
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("NOTE %s high at E0 at %0d of %0d points, high in reset at %0d edges", output_name(i), seen_high[i],
               points, high_in_reset[i]);
      if (seen_high[i] == 0) model.fail($sformatf("%s never high at E0", output_name(i)));
    end
    $display("FIGURE reset_points %0d", points);
    $display("FIGURE reset_points_failed %0d", failed_points);
    if (model.errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
