`timescale 1ns/1ps

module crb_timeout_fold_tb #(
  parameter int NUM_TAGS = 256
);
  import crb_model_pkg::*;

  // FOLD BOUND
  // Cycles from a read's timeout tick to its fold, on a link with no completion beat and on one that offers a beat
  // in every cycle.
  function automatic int fold_bound_idle(int period);
    return 3 * period + 16;
  endfunction

  function automatic int fold_bound_busy(int period);
    return 13 * period / 4 + 16;
  endfunction

  localparam int RELEASE_LATENCY = 16;
  localparam int CPL_READY_LOW   = 16;   // longest run of cpl_ready low

  // REGISTER INDICES
  localparam int REG_CONTROL     = 16'h0001;
  localparam int REG_CPL_TIMEOUT = 16'h0002;
  localparam int REG_COMMAND     = 16'h0003;
  localparam int REG_FLUSH_TICK  = 16'h0004;
  localparam int REG_RING_ENABLE = 16'h0005;
  localparam int REG_DROP_COUNTS = 16'h0006;
  localparam int REG_RING_BASE   = 16'h0100;
  localparam int REG_RING_SIZE   = 16'h0140;

  // CLOCK AND RESET
  logic   core_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  longint cycle;
  longint watchdog_limit = 1000000;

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

  crb_top #(.NUM_TAGS(NUM_TAGS)) dut (.*);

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

  // CPL_READY AND THE BUSY LINK
  bit     watch_ready;
  int     ready_low_run;
  int     ready_low_longest;
  longint ready_low_edges;
  longint watched_edges;
  bit     feeding;
  bit     link_busy;
  longint link_idle_edges;
  longint fed_completions;

  always @(posedge core_clk) begin
    if (watch_ready) begin
      watched_edges++;
      if (cpl_ready !== 1'b1) begin
        ready_low_edges++;
        ready_low_run++;
        if (ready_low_run > ready_low_longest) ready_low_longest = ready_low_run;
        if (ready_low_run == CPL_READY_LOW + 1)
          model.fail($sformatf("cpl_ready low for more than %0d cycles in a row", CPL_READY_LOW));
      end else begin
        ready_low_run = 0;
      end
    end
    if (link_busy && cpl_valid !== 1'b1) link_idle_edges++;
  end

  // One unexpected completion of one to four beats: a tag value below 256, a tag value past the block's tags, or a
  // tag value in range with a locked completion type.
  function automatic void feed_one();
    crb_completion c;
    logic [63:0]   address;
    int            kind, tag;
    kind    = int'(fed_completions % 3);
    address = 64'h0000_0060_0000_0000 + 64'(64 * (fed_completions % 4096));
    case (kind)
      0:       tag = model.random.range(0, 255);
      1:       tag = model.random.range(256 + NUM_TAGS, 1023);
      default: tag = model.random.range(256, 256 + NUM_TAGS - 1);
    endcase
    c = u_host.inject(tag, address, model.random.range(1, 4), cycle);
    if (kind == 2) c.header[28:24] = 5'b01011;
    fed_completions++;
  endfunction

  always @(negedge core_clk) begin
    if (feeding) while (u_host.pending.size() < 8) feed_one();
  end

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

  task automatic cfg_read(int index, output logic [63:0] value);
    crb_cfg_request r;
    r = cfg_send(2, index);
    cfg_wait(r);
    value = (r.response.size() > 1) ? r.response[1] : 'x;
  endtask

  // Ring q at its own 1 MB, even rings below 4 GB and odd rings above.
  task automatic setup_rings(int size);
    crb_cfg_request r;
    for (int q = 0; q < 64; q++) begin
      logic [63:0] base;
      base = (q % 2 == 0) ? 64'h0000_0000_8000_0000 : 64'h0000_0007_4000_0000;
      r = cfg_send(1, REG_RING_BASE + q, base + 64'(q) * 64'h0010_0000);
      r = cfg_send(1, REG_RING_SIZE + q, 64'(size));
    end
    cfg_wait(cfg_send(1, REG_RING_ENABLE, '1));
  endtask

  // RESET AND DRAIN
  task automatic cold_start();
    watch_ready = 0;
    core_rst_n <= 1'b0;
    u_host.reset_begin();
    u_dsc.abort();
    u_cfg.abort();
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    model.reset();
    do @(posedge core_clk); while ({dsc_ready, cpl_ready, cfg_in_ready} !== 3'b111 && cycle < watchdog_limit);
    watch_ready = 1;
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

  // ONE CASE
  // Every read of every descriptor is lost. The case runs once for each delay from 0 to P - 1 cycles between the
  // release of the tags, which restarts the prescaler, and the first descriptor, so the reads meet every phase of
  // the tick. The figure of a read is counted in edges of core_clk, from the edge at which rq_rd_ takes its header
  // (rq_rd_valid and rq_rd_ready high) to the edge at which rel_ takes the beat of its line (rel_valid and rel_ready
  // high). rel_ready is held high, so that edge is the first at which the beat is valid. Descriptors are 4 KB and
  // line-aligned and reads are 64 bytes, so read k carries line k and beat k.
  typedef struct {
    int     cycles;
    int     phase;
    int     tag;
    longint header;
  } worst_t;

  task automatic run_phase(string name, int timeout_units, int count, bit busy, bit back_to_back, int phase,
                           int bound, inout worst_t worst, output int late);
    crb_descriptor list[$];
    logic [63:0]   value;
    int            reads;
    worst_t        here;

    cold_start();
    cfg_write(REG_CPL_TIMEOUT, 64'(timeout_units));
    cfg_write(REG_CONTROL, 64'h0);
    cfg_write(REG_FLUSH_TICK, 64'h1);
    setup_rings(4);
    cfg_write(REG_COMMAND, 64'h1);
    repeat (phase) @(posedge core_clk);

    if (busy) begin
      @(negedge core_clk);
      feeding = 1;
      repeat (40) @(posedge core_clk);
      link_busy = 1;
    end

    for (int i = 0; i < count; i++) begin
      crb_descriptor d;
      d = new(64'h0000_0050_0000_0000 + 64'h1000 * i, 4096, i, 16'(model.random.range(0, 65535)));
      for (int r = 0; r < 64; r++) d.set_fault(r, FAULT_LOST);
      u_dsc.to_send.push_back(d);
      list.push_back(d);
    end

    // completions go on until the last line has left
    if (busy) begin
      int waited;
      bit all;
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
        all = 1;
        foreach (list[i]) if (list[i].beats_released != list[i].beats()) all = 0;
      end while (!all && waited < 40000);
      link_busy = 0;
      @(negedge core_clk);
      feeding = 0;
    end
    wait_drained();

    // every line released with an error, and every entry written
    reads       = 0;
    late        = 0;
    here.cycles = -1;
    foreach (list[i]) begin
      crb_descriptor d;
      d = list[i];
      if (back_to_back && d.accept_cycle != list[0].accept_cycle + i)
        model.fail($sformatf("%s phase %0d: descriptor %0d taken at cycle %0d, the first at %0d", name, phase, i,
                             d.accept_cycle, list[0].accept_cycle));
      if (d.beats_released != d.beats())
        model.fail($sformatf("%s phase %0d: descriptor %0d released %0d of %0d beats", name, phase, i,
                             d.beats_released, d.beats()));
      if (!d.entry_seen) model.fail($sformatf("%s phase %0d: no completion entry for descriptor %0d", name, phase, i));
      foreach (d.reads[k]) begin
        crb_read r;
        int      cycles;
        r = d.reads[k];
        if (r.tag == 0 || r.first_line >= d.beat_cycle.size()) continue;
        reads++;
        cycles = int'(d.beat_cycle[r.first_line] - r.accept_cycle);
        if (cycles > bound) late++;
        if (cycles > here.cycles) here = '{cycles, phase, r.tag, r.accept_cycle};
      end
    end
    if (reads != 64 * count)
      model.fail($sformatf("%s phase %0d: %0d of %0d reads posted and released", name, phase, reads, 64 * count));
    if (here.cycles > worst.cycles) worst = here;

    // counts of timeouts and dropped completions, checked by the model
    cfg_read(REG_DROP_COUNTS, value);
    $display("NOTE %s phase %0d: worst %0d cycles (tag %0d, header at cycle %0d), %0d of %0d lines late, drop counts %016h",
             name, phase, here.cycles, here.tag, here.header, late, reads, value);
  endtask

  task automatic run_case(string name, int timeout_units, int count, bit busy, bit back_to_back = 0);
    int     period, fold, bound, late, late_phases;
    longint low_before, edges_before, fed_before;
    worst_t worst;

    period = 16 * timeout_units;
    fold   = busy ? fold_bound_busy(period) : fold_bound_idle(period);
    bound  = 3 * period + fold + RELEASE_LATENCY;
    worst.cycles      = -1;
    late_phases       = 0;
    ready_low_longest = 0;
    low_before        = ready_low_edges;
    edges_before      = watched_edges;
    fed_before        = fed_completions;
    link_idle_edges   = 0;

    for (int phase = 0; phase < period; phase++) begin
      run_phase(name, timeout_units, count, busy, back_to_back, phase, bound, worst, late);
      if (late != 0) late_phases++;
    end

    if (late_phases != 0)
      model.fail($sformatf("%s: error lines left rel_ over %0d cycles after their header at %0d of %0d phases, worst %0d (phase %0d, tag %0d, header at cycle %0d)",
                           name, bound, late_phases, period, worst.cycles, worst.phase, worst.tag, worst.header));
    if (busy && link_idle_edges != 0)
      model.fail($sformatf("%s: the link offered no beat at %0d edges", name, link_idle_edges));
    $display("NOTE %s: NUM_TAGS %0d, P %0d, F %0d, bound %0d, %0d phases", name, NUM_TAGS, period, fold, bound, period);
    $display("NOTE %s: cpl_ready low at %0d of %0d edges, longest run %0d, %0d unexpected completions fed", name,
             ready_low_edges - low_before, watched_edges - edges_before, ready_low_longest, fed_completions - fed_before);
    $display("FIGURE error_line_cycles_%s %0d", name, worst.cycles);
  endtask

  initial begin
    model = new(1);
    model.error_limit = 100;
    $display("NOTE NUM_TAGS %0d", NUM_TAGS);
    run_case("idle_p16", 1, 4, 0, 1);
    run_case("idle_p64", 4, 16, 0);
    run_case("busy_p32", 2, 8, 1);

    // The other periods on each link; about as long again as the three above.
    if ($test$plusargs("all")) begin
      run_case("idle_p32", 2, 8, 0, 1);
      run_case("busy_p16", 1, 4, 1);
      run_case("busy_p16_eight", 1, 8, 1, 1);
      run_case("busy_p64", 4, 16, 1);
    end
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
