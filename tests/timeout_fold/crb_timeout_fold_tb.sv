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
  longint watchdog_limit = 200000;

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
      model.fail($sformatf("watchdog: phase still going at cycle %0d;%s", cycle, model.traffic_summary()));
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
    watchdog_limit = cycle + 200000;
    watch_ready    = 0;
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

  // STIMULUS TIMING
  // The tag pool's tick and the configuration outputs are read by hierarchical reference only to time the stimulus
  // against the tick. No check uses them.
  longint      tick_edges[$];
  longint      release_edge;
  longint      timeout_edge;
  logic [15:0] timeout_value;
  int          write_latency;                      // edges from a write sent at a falling edge to its effect

  always @(posedge core_clk) begin
    if (dut.u_read_path.u_tag_pool.tick === 1'b1) tick_edges.push_back(cycle);
    if (dut.quarantine_release === 1'b1) release_edge = cycle;
    if (dut.cpl_timeout !== timeout_value) begin
      timeout_value = dut.cpl_timeout;
      timeout_edge  = cycle;
    end
  end

  // First tick at or after a cycle, seen or to come.
  function automatic longint tick_from(longint start, int period);
    longint t;
    foreach (tick_edges[i]) if (tick_edges[i] >= start) return tick_edges[i];
    t = tick_edges[$];
    while (t < start) t += period;
    return t;
  endfunction

  task automatic timed_write(int index, logic [63:0] value, output longint sent);
    @(negedge core_clk);
    sent = cycle;
    cfg_wait(cfg_send(1, index, value));
  endtask

  // Reset, the period, the read size (CONTROL.READ_SIZE code), the rings and the release.
  task automatic prepare(int timeout_units, int size_code);
    longint sent;
    cold_start();
    timed_write(REG_CPL_TIMEOUT, 64'(timeout_units), sent);
    write_latency = int'(timeout_edge - sent);
    cfg_write(REG_CONTROL, 64'(size_code));
    cfg_write(REG_FLUSH_TICK, 64'h1);
    setup_rings(4);
    timed_write(REG_COMMAND, 64'h1, sent);
    tick_edges.delete();
    u_host.reads_seen.delete();
    u_host.keep_reads = 1;
  endtask

  function automatic crb_descriptor lost_descriptor(int i, int offset, int length);
    crb_descriptor d;
    d = new(64'h0000_0050_0000_0000 + 64'h1000 * i + 64'(offset), length, i % 64, 16'(model.random.range(0, 65535)));
    for (int r = 0; r < 64; r++) d.set_fault(r, FAULT_LOST);
    return d;
  endfunction

  function automatic void post_lost(int count, ref crb_descriptor list[$]);
    for (int i = 0; i < count; i++) begin
      list.push_back(lost_descriptor(i, 0, 4096));
      u_dsc.to_send.push_back(list[$]);
    end
  endfunction

  // Groups of one 1 KB descriptor and fourteen of 128 bytes across a 256-byte boundary. At 256-byte reads that is
  // four reads of four lines and 28 of one line, few enough lines that the tags run out before the reorder lines.
  function automatic void post_mixed(int groups, ref crb_descriptor list[$]);
    for (int i = 0; i < 15 * groups; i++) begin
      list.push_back((i % 15 == 0) ? lost_descriptor(i, 0, 1024) : lost_descriptor(i, 192, 128));
      u_dsc.to_send.push_back(list[$]);
    end
  endfunction

  function automatic void check_released(string name, crb_descriptor list[$]);
    int reads, posted;
    reads  = 0;
    posted = 0;
    foreach (list[i]) begin
      crb_descriptor d;
      d = list[i];
      if (d.beats_released != d.beats())
        model.fail($sformatf("%s: descriptor %0d released %0d of %0d beats", name, i, d.beats_released, d.beats()));
      if (!d.entry_seen) model.fail($sformatf("%s: no completion entry for descriptor %0d", name, i));
      foreach (d.reads[k]) begin
        reads++;
        if (d.reads[k].tag != 0) posted++;
      end
    end
    if (posted != reads) model.fail($sformatf("%s: %0d of %0d reads posted", name, posted, reads));
  endfunction

  // DEADLINES
  // A slice releases its descriptors in posting order and their lines in order, and the merge grants every slice
  // with a beat at least one cycle in four. An error line's deadline is therefore the later of its read's bound after
  // the header and four cycles after the line ahead of it in its slice left. A read is held when the second decides.
  // Reads with a negative bound have none. The results follow the reads of the list in order.
  int judged_cycles[$];                            // header to the read's last error line
  bit judged_held[$];
  bit judged_late[$];

  function automatic void judge(crb_descriptor list[$], int bounds[$]);
    int base[$];
    int n;
    n = 0;
    foreach (list[i]) begin
      base.push_back(n);
      n += list[i].reads.size();
    end
    judged_cycles.delete();
    judged_held.delete();
    judged_late.delete();
    for (int j = 0; j < n; j++) begin
      judged_cycles.push_back(-1);
      judged_held.push_back(0);
      judged_late.push_back(0);
    end

    for (int s = 0; s < 4; s++) begin
      longint ahead;
      ahead = -1;
      foreach (list[i]) if (list[i].slice == s) begin
        crb_descriptor d;
        d = list[i];
        foreach (d.reads[k]) begin
          crb_read r;
          int      j;
          r = d.reads[k];
          j = base[i] + k;
          for (int l = r.first_line; l < r.first_line + r.line_count && l < d.beat_cycle.size(); l++) begin
            if (model.line_value(d, l) == LINE_ERROR) begin
              longint deadline;
              if (d.beat_cycle[l] - r.accept_cycle > judged_cycles[j]) judged_cycles[j] = int'(d.beat_cycle[l] - r.accept_cycle);
              if (bounds[j] >= 0) begin
                deadline = r.accept_cycle + bounds[j];
                if (ahead >= 0 && ahead + 4 > deadline) begin
                  deadline       = ahead + 4;
                  judged_held[j] = 1;
                end
                if (d.beat_cycle[l] > deadline) judged_late[j] = 1;
              end
            end
            ahead = d.beat_cycle[l];
          end
        end
      end
    end
  endfunction

  function automatic string late_line(crb_read r, int j, int bound);
    string text;
    text = $sformatf("tag %0d, header at %0d, error lines out after %0d cycles, bound %0d", r.tag, r.accept_cycle,
                     judged_cycles[j], bound);
    if (judged_held[j]) text = {text, " or 4 cycles after the line ahead"};
    return text;
  endfunction

  // SKIPPED READS
  // A picked read gets one completion of its first two or three lines of four. The first beat is taken before the
  // tick that would time the read out and the others after it, so that tick finds the completion in progress. The
  // rest of the read never comes.
  localparam int STRADDLE_LEAD    = 22;            // edges from the offer of the first beat to the tick
  localparam int STRADDLE_SPACING = 32;            // least distance between the ticks of two picked reads

  class straddle_c;
    crb_read       read;
    crb_completion completion;
    longint        tick;
    int            resume;                         // edges from the tick to the offer of the second beat
    int            position;
    bit            sent;
  endclass

  straddle_c straddles[$];
  bit        picking;
  int        seen_reads;
  int        picked[3];                            // a window's last tag, its first, any other
  int        pick_limit[3];
  int        pick_period;
  int        highest_position;

  function automatic int position_kind(int position);
    return (position == 31) ? 0 : (position == 0) ? 1 : 2;
  endfunction

  function automatic void consider(crb_read r);
    straddle_c s;
    longint    tick;
    int        position, lines;
    position = (r.tag - 256) % 32;
    if (position > highest_position) highest_position = position;
    if (tick_edges.size() == 0 || r.line_count < 4) return;
    tick = tick_from(r.accept_cycle + 2, pick_period) + 2 * pick_period;
    if (picked[position_kind(position)] >= pick_limit[position_kind(position)]) return;
    if (straddles.size() != 0 && tick < straddles[$].tick + STRADDLE_SPACING) return;
    if (tick - STRADDLE_LEAD <= cycle) return;

    lines        = 2 + straddles.size() % 2;
    s            = new;
    s.read       = r;
    s.tick       = tick;
    // From P = 32 every other second beat waits half a period, so that a tag wrongly timed out at the tick would be
    // folded before the completion ends.
    s.resume     = (pick_period >= 32 && straddles.size() % 2 == 1) ? pick_period / 2 - 4 : 1;
    s.position   = position;
    s.completion = u_host.make_completion(r, 0, lines, 0);
    for (int l = 0; l < lines; l++) r.desc.line_state[r.first_line + l] = LINE_DATA;
    // it times out a period later, so its quarantine ends a period later too
    u_host.busy_until[r.tag] = r.accept_cycle + 6 * pick_period - 8;
    picked[position_kind(position)]++;
    straddles.push_back(s);
  endfunction

  // The gap after the first beat is set at each falling edge until that beat is taken, so that the second beat is
  // offered at its chosen edge after the tick whatever cpl_ready did.
  function automatic void steer(straddle_c s);
    if (!s.sent && cycle >= s.tick - STRADDLE_LEAD) begin
      s.completion.due = cycle;
      u_host.schedule(s.completion);
      s.sent = 1;
    end
    if (s.sent && s.completion.sop_cycle == 0) s.completion.beat_gap = int'(s.tick + s.resume - cycle);
    else s.completion.beat_gap = 0;
  endfunction

  always @(negedge core_clk) begin
    if (picking) begin
      while (seen_reads < u_host.reads_seen.size()) begin
        consider(u_host.reads_seen[seen_reads]);
        seen_reads++;
      end
      foreach (straddles[i]) steer(straddles[i]);
    end
  end

  typedef struct {
    worst_t own;                                   // reads on their own bound
    worst_t skipped;
    worst_t held;
    int     positions[3];
    int     late_phases;
    int     highest_position;
  } skip_figures_t;

  function automatic void note_worst(inout worst_t worst, int cycles, int phase, crb_read r);
    if (cycles > worst.cycles) worst = '{cycles, phase, r.tag, r.accept_cycle};
  endfunction

  // mixed: the descriptor groups of post_mixed, otherwise 4 KB descriptors
  task automatic run_skip_phase(string name, int timeout_units, int count, bit mixed, int phase,
                                inout skip_figures_t figures);
    crb_descriptor list[$];
    crb_read       reads[$];
    int            bounds[$];
    logic [63:0]   value;
    int            period, bound, skipped_bound, late, held;

    period        = 16 * timeout_units;
    bound         = 3 * period + fold_bound_idle(period) + RELEASE_LATENCY;
    skipped_bound = 4 * period + fold_bound_idle(period) + RELEASE_LATENCY;
    prepare(timeout_units, 2);
    straddles.delete();
    picked           = '{0, 0, 0};
    seen_reads       = 0;
    highest_position = 0;
    pick_period      = period;
    picking          = 1;
    repeat (phase) @(posedge core_clk);
    if (mixed) begin
      post_mixed(count, list);
    end else begin
      // one 4 KB descriptor each 64 cycles, so that the lost lines come no faster than rel_ takes them
      for (int i = 0; i < count; i++) begin
        list.push_back(lost_descriptor(i, 0, 4096));
        u_dsc.to_send.push_back(list[$]);
        repeat (64) @(posedge core_clk);
      end
    end
    wait_drained(60000);
    picking = 0;
    check_released(name, list);

    // the stimulus met its ticks
    foreach (straddles[i]) begin
      straddle_c     s;
      crb_completion c;
      int            first_error;
      s = straddles[i];
      c = s.completion;
      if (!c.done || c.sop_cycle + 1 > s.tick - 3 || c.eop_cycle + 1 < s.tick + 3 || c.eop_cycle + 1 > s.tick + period - 3)
        model.fail($sformatf("%s phase %0d stimulus: tag %0d completion taken from %0d to %0d, not across the tick at %0d",
                             name, phase, s.read.tag, c.sop_cycle, c.eop_cycle, s.tick));
      first_error = s.read.first_line + c.beats;
      if (first_error < s.read.desc.beat_cycle.size() && s.read.desc.beat_cycle[first_error] < s.tick + period)
        model.fail($sformatf("%s phase %0d: tag %0d, skipped at the tick at %0d, left its first error line at %0d, before the next tick",
                             name, phase, s.read.tag, s.tick, s.read.desc.beat_cycle[first_error]));
      figures.positions[position_kind(s.position)]++;
    end
    if (highest_position > figures.highest_position) figures.highest_position = highest_position;

    // error lines against their deadlines
    foreach (list[i]) foreach (list[i].reads[k]) begin
      bit skipped;
      skipped = 0;
      foreach (straddles[j]) if (straddles[j].read == list[i].reads[k]) skipped = 1;
      reads.push_back(list[i].reads[k]);
      bounds.push_back(skipped ? skipped_bound : bound);
    end
    judge(list, bounds);
    late = 0;
    held = 0;
    foreach (reads[j]) begin
      if (judged_late[j]) begin
        late++;
        if (late <= 4)
          model.fail($sformatf("%s phase %0d: %s", name, phase, late_line(reads[j], j, bounds[j])));
      end
      if (judged_held[j]) held++;
      if (bounds[j] == skipped_bound) note_worst(figures.skipped, judged_cycles[j], phase, reads[j]);
      else if (judged_held[j]) note_worst(figures.held, judged_cycles[j], phase, reads[j]);
      else note_worst(figures.own, judged_cycles[j], phase, reads[j]);
    end
    if (late != 0) figures.late_phases++;

    cfg_read(REG_DROP_COUNTS, value);
    $display("NOTE %s phase %0d: %0d reads skipped at a tick (tags, and reads timed out with them:%s), %0d held behind them, %0d of %0d late, drop counts %016h",
             name, phase, straddles.size(), tag_list(), held, late, reads.size(), value);
  endtask

  // Each picked tag with the number of other reads that time out at its later tick.
  function automatic string tag_list();
    string text;
    text = "";
    foreach (straddles[i]) begin
      int others;
      others = 0;
      foreach (u_host.reads_seen[j]) begin
        longint header;
        header = u_host.reads_seen[j].accept_cycle;
        if (u_host.reads_seen[j] != straddles[i].read &&
            tick_from(header + 2, pick_period) + 2 * pick_period == straddles[i].tick + pick_period) others++;
      end
      text = {text, $sformatf(" %0d (%0d)", straddles[i].read.tag, others)};
    end
    return text;
  endfunction

  // The case runs at phases 0 to P - 1 in steps of step. Each position kind must be met at least need[kind] times.
  task automatic run_skip_case(string name, int timeout_units, int count, bit mixed, int step, int limit[3],
                               int need[3]);
    int            period;
    longint        low_before, edges_before;
    skip_figures_t figures;

    period            = 16 * timeout_units;
    figures.own       = '{-1, 0, 0, 0};
    figures.skipped   = '{-1, 0, 0, 0};
    figures.held      = '{-1, 0, 0, 0};
    figures.positions = '{0, 0, 0};
    figures.late_phases      = 0;
    figures.highest_position = 0;
    pick_limit        = limit;
    ready_low_longest = 0;
    low_before        = ready_low_edges;
    edges_before      = watched_edges;

    for (int phase = 0; phase < period; phase += step) run_skip_phase(name, timeout_units, count, mixed, phase, figures);

    if (figures.late_phases != 0)
      model.fail($sformatf("%s: error lines late at %0d of %0d phases", name, figures.late_phases, period / step));
    if (figures.positions[0] < need[0] || figures.positions[1] < need[1] || figures.positions[2] < need[2])
      model.fail($sformatf("%s stimulus: %0d skipped reads at a window's last tag, %0d at its first, %0d at others",
                           name, figures.positions[0], figures.positions[1], figures.positions[2]));
    $display("NOTE %s: NUM_TAGS %0d, P %0d, F %0d, bound %0d, skipped bound %0d, %0d phases", name, NUM_TAGS, period,
             fold_bound_idle(period), 3 * period + fold_bound_idle(period) + RELEASE_LATENCY,
             4 * period + fold_bound_idle(period) + RELEASE_LATENCY, period / step);
    $display("NOTE %s: skipped reads at a window's last tag %0d, at its first %0d, at others %0d; highest window position issued %0d",
             name, figures.positions[0], figures.positions[1], figures.positions[2], figures.highest_position);
    $display("NOTE %s: worst %0d (phase %0d, tag %0d), skipped worst %0d (phase %0d, tag %0d), held worst %0d (phase %0d, tag %0d)",
             name, figures.own.cycles, figures.own.phase, figures.own.tag, figures.skipped.cycles, figures.skipped.phase,
             figures.skipped.tag, figures.held.cycles, figures.held.phase, figures.held.tag);
    $display("NOTE %s: cpl_ready low at %0d of %0d edges, longest run %0d", name, ready_low_edges - low_before,
             watched_edges - edges_before, ready_low_longest);
    $display("FIGURE error_line_cycles_%s %0d", name, figures.own.cycles);
    $display("FIGURE skipped_read_cycles_%s %0d", name, figures.skipped.cycles);
    $display("FIGURE held_read_cycles_%s %0d", name, figures.held.cycles);
  endtask

  // CHANGES WITH READS OUTSTANDING
  // The host checks tag reuse against the header's period. Around a change that bound no longer holds, so it is
  // relaxed to what still holds at the pins: ticks never come closer than the shorter period, and a release may
  // free any tag whose read was old enough to have timed out before it.
  bit      relaxing;
  bit      relax_release;
  int      relax_period;
  longint  relax_until;
  longint  relax_free_at;
  int      relaxed_reads;
  crb_read latest_read[int];

  function automatic void relax(crb_read r);
    longint limit;
    latest_read[r.tag] = r;
    if (!relaxing || !u_host.busy_until.exists(r.tag)) return;
    limit = u_host.busy_until[r.tag];
    if (relax_release) begin
      if (r.accept_cycle + 2 * relax_period <= relax_until && relax_free_at < limit) limit = relax_free_at;
    end else if (r.accept_cycle < relax_until && r.accept_cycle + 5 * relax_period - 8 < limit) begin
      limit = r.accept_cycle + 5 * relax_period - 8;
    end
    u_host.busy_until[r.tag] = limit;
  endfunction

  always @(negedge core_clk) begin
    while (relaxed_reads < u_host.reads_seen.size()) begin
      relax(u_host.reads_seen[relaxed_reads]);
      relaxed_reads++;
    end
  end

  typedef struct {
    int bounded;
    int caught;
    int held;
    int caught_reads;
  } change_figures_t;

  // by_release: COMMAND.QUARANTINE_RELEASE at from_units; otherwise CPL_TIMEOUT from from_units to to_units. The
  // change lands offset edges after the first tick that comes once anchor old periods of headers have been taken.
  task automatic run_change(string name, bit by_release, int from_units, int to_units, int count, int anchor,
                            int offset, inout change_figures_t figures);
    crb_descriptor  list[$];
    crb_read        reads[$];
    int             bounds[$];
    crb_cfg_request request;
    logic [63:0]    value;
    int             old_period, new_period, old_bound, new_bound, late, caught, bounded, held, shared, expiring;
    int             worst_caught, worst_bounded, worst_held;
    longint         first_header, tick, wanted, effect, accepted, done, next_tick;

    old_period = 16 * from_units;
    new_period = 16 * to_units;
    old_bound  = 3 * old_period + fold_bound_idle(old_period) + RELEASE_LATENCY;
    new_bound  = 3 * new_period + fold_bound_idle(new_period) + RELEASE_LATENCY;
    prepare(from_units, 0);
    latest_read.delete();
    relaxed_reads = 0;
    relaxing      = 0;
    post_lost(count, list);

    // time the change against a tick
    while (u_host.reads_seen.size() == 0) @(posedge core_clk);
    first_header = u_host.reads_seen[0].accept_cycle;
    while (cycle < first_header + anchor * old_period || tick_edges.size() == 0) @(posedge core_clk);
    tick = tick_from(first_header + anchor * old_period, old_period);
    while (tick + offset - write_latency <= cycle + 1) tick += old_period;
    wanted = tick + offset - write_latency;
    do @(negedge core_clk); while (cycle < wanted);

    relax_release = by_release;
    relax_period  = (new_period < old_period) ? new_period : old_period;
    relax_until   = by_release ? wanted + 64 : wanted + 64 + 2 * ((new_period > old_period) ? new_period : old_period);
    relax_free_at = wanted;
    relaxing      = 1;
    foreach (latest_read[tag]) relax(latest_read[tag]);
    request = by_release ? cfg_send(1, REG_COMMAND, 64'h1) : cfg_send(1, REG_CPL_TIMEOUT, 64'(to_units));
    cfg_wait(request);
    accepted = request.accept_cycle;
    done     = cycle;
    effect   = by_release ? release_edge : timeout_edge;
    if (effect - tick != offset || done > wanted + 64)
      model.fail($sformatf("%s anchor %0d offset %0d stimulus: change sent at %0d landed at %0d, %0d edges after the tick at %0d, answered at %0d",
                           name, anchor, offset, wanted, effect, effect - tick, tick, done));

    wait_drained(40000);
    relaxing = 0;
    check_released(name, list);

    // reads met by the change have no stated bound
    foreach (list[i]) foreach (list[i].reads[k]) begin
      crb_read r;
      r = list[i].reads[k];
      reads.push_back(r);
      if (r.accept_cycle + old_bound < accepted) bounds.push_back(old_bound);
      else if (r.accept_cycle >= done + 3 * new_period) bounds.push_back(new_bound);
      else bounds.push_back(-1);
    end
    judge(list, bounds);
    late          = 0;
    caught        = 0;
    bounded       = 0;
    held          = 0;
    worst_caught  = -1;
    worst_bounded = -1;
    worst_held    = -1;
    foreach (reads[j]) begin
      if (bounds[j] < 0) begin
        caught++;
        if (judged_cycles[j] > worst_caught) worst_caught = judged_cycles[j];
      end else if (judged_held[j]) begin
        held++;
        if (judged_cycles[j] > worst_held) worst_held = judged_cycles[j];
      end else begin
        bounded++;
        if (judged_cycles[j] > worst_bounded) worst_bounded = judged_cycles[j];
      end
      if (judged_late[j]) begin
        late++;
        if (late <= 4)
          model.fail($sformatf("%s anchor %0d offset %0d: %s", name, anchor, offset, late_line(reads[j], j, bounds[j])));
      end
    end
    if (worst_bounded > figures.bounded) figures.bounded = worst_bounded;
    if (worst_caught > figures.caught) figures.caught = worst_caught;
    if (worst_held > figures.held) figures.held = worst_held;
    figures.caught_reads += caught;

    // headers between the ticks either side of the change, and reads whose timeout falls on the tick before it
    next_tick = tick_from(effect + 1, new_period);
    shared    = 0;
    expiring  = 0;
    foreach (u_host.reads_seen[i]) begin
      longint header;
      header = u_host.reads_seen[i].accept_cycle;
      if (header > tick && header <= next_tick) shared++;
      if (header + 2 <= tick && tick_from(header + 2, old_period) + 2 * old_period == tick) expiring++;
    end

    cfg_read(REG_DROP_COUNTS, value);
    $display("NOTE %s anchor %0d offset %0d: change at %0d, %0d after the tick at %0d (%0d reads time out there), next tick at %0d, %0d headers between; caught %0d, worst %0d; bounded %0d, worst %0d; held %0d, worst %0d; %0d late; drop counts %016h",
             name, anchor, offset, effect, effect - tick, tick, expiring, next_tick, shared, caught, worst_caught, bounded,
             worst_bounded, held, worst_held, late, value);
  endtask

  // One run for each pair of anchors[i] and offsets[i].
  task automatic run_change_case(string name, bit by_release, int from_units, int to_units, int count, int anchors[$],
                                 int offsets[$]);
    change_figures_t figures;
    longint          low_before, edges_before;
    figures           = '{-1, -1, -1, 0};
    ready_low_longest = 0;
    low_before        = ready_low_edges;
    edges_before      = watched_edges;
    foreach (offsets[i]) run_change(name, by_release, from_units, to_units, count, anchors[i], offsets[i], figures);
    $display("NOTE %s: NUM_TAGS %0d, P %0d to %0d, bounds %0d and %0d, %0d runs, %0d reads caught by the change, held worst %0d",
             name, NUM_TAGS, 16 * from_units, 16 * to_units,
             3 * 16 * from_units + fold_bound_idle(16 * from_units) + RELEASE_LATENCY,
             3 * 16 * to_units + fold_bound_idle(16 * to_units) + RELEASE_LATENCY, offsets.size(), figures.caught_reads,
             figures.held);
    $display("NOTE %s: cpl_ready low at %0d of %0d edges, longest run %0d", name, ready_low_edges - low_before,
             watched_edges - edges_before, ready_low_longest);
    $display("FIGURE error_line_cycles_%s %0d", name, figures.bounded);
    $display("FIGURE caught_read_cycles_%s %0d", name, figures.caught);
  endtask

  // Runs at one anchor for the offsets 0, step, 2 step and so on below period, and period - 1.
  function automatic void spread(int anchor, int period, int step, ref int anchors[$], ref int offsets[$]);
    for (int offset = 0; offset < period; offset += step) begin
      anchors.push_back(anchor);
      offsets.push_back(offset);
    end
    if ((period - 1) % step != 0) begin
      anchors.push_back(anchor);
      offsets.push_back(period - 1);
    end
  endfunction

  initial begin
    model = new(1);
    model.error_limit = 100;
    $display("NOTE NUM_TAGS %0d", NUM_TAGS);
    run_case("idle_p16", 1, 4, 0, 1);
    run_case("idle_p64", 4, 16, 0);
    run_case("busy_p32", 2, 8, 1);
    run_skip_case("skip_chain_p32", 2, 8, 0, 1, '{3, 3, 3}, '{0, 1, 1});
    run_skip_case("skip_chain_full", NUM_TAGS / 32, NUM_TAGS / 8, 1, NUM_TAGS / 8, '{3, 1, 1}, '{1, 0, 0});
    run_change_case("release_restart", 1, 2, 2, 8, '{0, 4}, '{30, 16});
    run_change_case("period_change_4_to_1", 0, 4, 1, 8, '{3}, '{63});
    run_change_case("period_change_1_to_4", 0, 1, 4, 8, '{3}, '{15});

    // The other periods on each link, skips at P = 16, and the changes at more offsets from their tick.
    if ($test$plusargs("all")) begin
      int anchors[$], offsets[$];
      run_case("idle_p32", 2, 8, 0, 1);
      run_case("busy_p16", 1, 4, 1);
      run_case("busy_p16_eight", 1, 8, 1, 1);
      run_case("busy_p64", 4, 16, 1);
      run_skip_case("skip_chain_p16", 1, 8, 0, 1, '{3, 3, 3}, '{0, 1, 1});
      spread(0, 32, 4, anchors, offsets);
      spread(4, 32, 4, anchors, offsets);
      run_change_case("release_restart_offsets", 1, 2, 2, 8, anchors, offsets);
      anchors.delete();
      offsets.delete();
      spread(3, 64, 8, anchors, offsets);
      run_change_case("period_change_4_to_1_offsets", 0, 4, 1, 8, anchors, offsets);
      anchors.delete();
      offsets.delete();
      spread(3, 16, 2, anchors, offsets);
      run_change_case("period_change_1_to_4_offsets", 0, 1, 4, 8, anchors, offsets);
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
