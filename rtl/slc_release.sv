// Release of one slice: in-order line reads, byte realigner, output queue and the announce and grant handshake.
module slc_release (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // HEAD DESCRIPTOR
  input  logic         head_valid,
  input  logic [5:0]   head_queue,
  input  logic [15:0]  head_cookie,
  input  logic [5:0]   head_offset,
  input  logic [6:0]   head_last_bytes,
  input  logic         head_unaligned,
  input  logic [6:0]   head_lines,
  input  logic [6:0]   head_beats,
  input  logic         head_bad,
  input  logic         advance,
  input  logic         entry_credit,
  output logic         retire,

  // ARRIVAL
  output logic [6:0]   line_index,
  input  logic [1:0]   line_ready,

  // REORDER MEMORIES
  output logic         mem_read_enable,
  output logic [6:0]   mem_read_line,
  input  logic [511:0] mem_read_data,
  input  logic         read_err,

  // RELEASE PORT
  output logic         rl_avail,
  input  logic         rl_ready,
  output logic         rl_valid,
  output logic         rl_sop,
  output logic         rl_eop,
  output logic         rl_err,
  output logic [5:0]   rl_queue,
  output logic [15:0]  rl_cookie,
  output logic [511:0] rl_data,
  output logic [6:0]   rl_bytes,

  // CREDITS AND ENTRIES
  output logic         cr_line,
  output logic         sent_last,
  output logic         sent_err
);

  localparam int QUEUE_BEATS = 4;     // announced beats not yet sent

  // Where the two lines of a beat come from when it is merged: the line read with the beat (or the one held
  // from before), the line read just before it, or the line read in the cycle after the announce.
  typedef enum logic [1:0] {
    SOURCE_ONE,                       // low line held, no high line
    SOURCE_HELD,                      // low and high lines held
    SOURCE_NEXT                       // low line held, high line from the memory
  } source_t;

  // SCHEDULER STATE
  logic [6:0] read_count;             // lines of the head read out
  logic [6:0] beat_count;             // beats of the head announced
  logic       ahead;                  // the line of the next beat has been read
  logic       owe;                    // the next line must be read in this cycle
  logic       drain;                  // as owe, for a descriptor that has retired
  logic [5:0] drain_offset;
  logic [6:0] ring_line;
  logic [2:0] outstanding;
  logic       grant;

  assign line_index = read_count;

  // SCHEDULER
  // A beat is announced in the cycle in which its last line becomes visible, whatever the start offset, so that
  // the latency is the same for every descriptor. The first beat of an unaligned descriptor then reads its second
  // line one cycle later, which the merge takes straight from the memory.
  logic    last;
  logic    more;
  logic    at_end;
  logic    credit;
  logic    beat_ok;
  logic    do_read;
  logic    do_beat;
  logic    follow;
  source_t source;

  assign last      = (beat_count + 7'd1 == head_beats);
  assign more      = (read_count + 7'd1 < head_lines);
  assign at_end    = (read_count == head_lines);
  assign credit    = (outstanding != 3'(QUEUE_BEATS)) || grant;
  assign beat_ok   = credit && (!last || entry_credit);

  always_comb begin
    do_read = 1'b0;
    do_beat = 1'b0;
    retire  = 1'b0;
    source  = SOURCE_ONE;
    if (drain) begin
      do_read = 1'b1;
      retire  = head_valid && head_bad && entry_credit;
    end else if (head_valid) begin
      if (head_bad) begin
        retire = entry_credit;
      end else if (!head_unaligned) begin
        if (line_ready[0] && beat_ok) begin
          do_read = 1'b1;
          do_beat = 1'b1;
          retire  = last;
        end
      end else if (ahead) begin
        if (at_end) begin
          if (beat_ok) begin
            do_beat = 1'b1;
            retire  = 1'b1;
          end
        end else if (line_ready[0] && beat_ok) begin
          do_read = 1'b1;
          do_beat = 1'b1;
          source  = SOURCE_HELD;
          retire  = last;
        end
      end else if (owe || line_ready[0]) begin
        do_read = 1'b1;
        if (beat_ok && (!more || line_ready[1])) begin
          do_beat = 1'b1;
          source  = more ? SOURCE_NEXT : SOURCE_ONE;
          retire  = last;
        end
      end
    end
  end

  assign follow = do_beat && (source == SOURCE_NEXT);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count  <= 7'd0;
      beat_count  <= 7'd0;
      ahead       <= 1'b0;
      owe         <= 1'b0;
      drain       <= 1'b0;
      ring_line   <= 7'd0;
      outstanding <= 3'd0;
      grant       <= 1'b0;
    end else begin
      grant       <= rl_ready;
      outstanding <= outstanding + 3'(do_beat) - 3'(grant);
      ring_line   <= ring_line + 7'(do_read);
      owe         <= follow && !retire;
      drain       <= follow && retire;
      if (advance) begin
        read_count <= 7'd0;
        beat_count <= 7'd0;
        ahead      <= 1'b0;
      end else begin
        read_count <= read_count + 7'(do_read && !drain);
        beat_count <= beat_count + 7'(do_beat);
        ahead      <= ahead || (do_read && !do_beat && !drain);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      drain_offset <= head_offset;
    end
  end

  // OPERATION REGISTER
  logic        op_read;
  logic        op_beat;
  logic [6:0]  op_line;
  source_t     op_source;
  logic [5:0]  op_offset;
  logic        op_sop;
  logic        op_eop;
  logic [6:0]  op_bytes;
  logic [5:0]  op_queue;
  logic [15:0] op_cookie;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_read <= 1'b0;
      op_beat <= 1'b0;
    end else begin
      op_read <= do_read;
      op_beat <= do_beat;
    end
    op_line   <= ring_line;
    op_source <= source;
    op_offset <= drain ? drain_offset : head_offset;
    op_sop    <= (beat_count == 7'd0);
    op_eop    <= last;
    op_bytes  <= last ? head_last_bytes : 7'd64;
    op_queue  <= head_queue;
    op_cookie <= head_cookie;
  end

  assign rl_avail = op_beat;

  // REORDER READ
  assign mem_read_enable = op_read;
  assign mem_read_line   = op_line;

  logic        rd_read;
  logic        rd_beat;
  source_t     rd_source;
  logic [5:0]  rd_offset;
  logic        rd_sop;
  logic        rd_eop;
  logic [6:0]  rd_bytes;
  logic [5:0]  rd_queue;
  logic [15:0] rd_cookie;

  always_ff @(posedge clk) begin
    if (rst) begin
      cr_line <= 1'b0;
      rd_read <= 1'b0;
      rd_beat <= 1'b0;
    end else begin
      cr_line <= do_read;
      rd_read <= op_read;
      rd_beat <= op_beat;
    end
    rd_source <= op_source;
    rd_offset <= op_offset;
    rd_sop    <= op_sop;
    rd_eop    <= op_eop;
    rd_bytes  <= op_bytes;
    rd_queue  <= op_queue;
    rd_cookie <= op_cookie;
  end

  // REALIGNER STAGE 1
  // Every line is rotated by its descriptor's start offset as it leaves the memory, so that a beat is a per-byte
  // choice between two rotated lines.
  logic [511:0] rotated;

  always_comb begin
    rotated = mem_read_data;
    for (int k = 0; k < 6; k++) begin
      if (rd_offset[k]) begin
        rotated = (rotated >> (8 << k)) | (rotated << (512 - (8 << k)));
      end
    end
  end

  logic [511:0] held_last;            // last line read
  logic [511:0] held_before;          // line read before it
  logic         held_last_err;
  logic         held_before_err;
  logic         held_clk;

  crb_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (rd_read | rst),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_last       <= rotated;
    held_before     <= held_last;
    held_last_err   <= read_err;
    held_before_err <= held_last_err;
  end

  logic        al_beat;
  source_t     al_source;
  logic [63:1] al_low;                // byte comes from the low line, as byte 0 always does
  logic [63:0] al_keep;
  logic        al_sop;
  logic        al_eop;
  logic [6:0]  al_bytes;
  logic [5:0]  al_queue;
  logic [15:0] al_cookie;

  always_ff @(posedge clk) begin
    if (rst) begin
      al_beat <= 1'b0;
    end else begin
      al_beat <= rd_beat;
    end
    for (int i = 1; i < 64; i++) begin
      al_low[i] <= (7'(i) + 7'(rd_offset) < 7'd64);
    end
    for (int i = 0; i < 64; i++) begin
      al_keep[i] <= (7'(i) < rd_bytes);
    end
    al_source <= rd_source;
    al_sop    <= rd_sop;
    al_eop    <= rd_eop;
    al_bytes  <= rd_bytes;
    al_queue  <= rd_queue;
    al_cookie <= rd_cookie;
  end

  // REALIGNER STAGE 2
  logic [511:0] low_line;
  logic [511:0] high_line;
  logic         low_err;
  logic         high_err;
  logic [63:0]  take_low;
  logic [63:0]  take_high;
  logic [511:0] merged;
  logic         merged_err;

  always_comb begin
    low_line  = (al_source == SOURCE_HELD) ? held_before : held_last;
    low_err   = (al_source == SOURCE_HELD) ? held_before_err : held_last_err;
    high_line = (al_source == SOURCE_NEXT) ? rotated : held_last;
    high_err  = (al_source == SOURCE_NEXT) ? read_err : held_last_err;
    take_low  = al_keep & {al_low, 1'b1} & ~{64{low_err}};
    take_high = al_keep & ~{al_low, 1'b1} & ~{64{high_err}};
    for (int i = 0; i < 64; i++) begin
      merged[8*i +: 8] = (low_line[8*i +: 8] & {8{take_low[i]}}) | (high_line[8*i +: 8] & {8{take_high[i]}});
    end
    merged_err = low_err || ((al_source != SOURCE_ONE) && high_err);
  end

  typedef struct packed {
    logic         sop;
    logic         eop;
    logic         err;
    logic [6:0]   bytes;
    logic [5:0]   queue_index;
    logic [15:0]  cookie;
    logic [511:0] data;
  } beat_t;

  logic  beat_valid;
  beat_t beat;
  logic  beat_clk;

  crb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (al_beat | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= al_beat;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat.sop         <= al_sop;
    beat.eop         <= al_eop;
    beat.err         <= merged_err;
    beat.bytes       <= al_bytes;
    beat.queue_index <= al_queue;
    beat.cookie      <= al_cookie;
    beat.data        <= merged;
  end

  // OUTPUT QUEUE
  // Beats wait here for their grant. The announce limit keeps every announced beat that has not been sent either
  // in the pipeline or in the queue, so the queue cannot overflow.
  logic [2:0] queue_count;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic       queue_empty;
  logic       push;
  logic       pop;
  beat_t      stored [QUEUE_BEATS];

  assign queue_empty = (queue_count == 3'd0);
  assign push        = beat_valid && !(grant && queue_empty);
  assign pop         = grant && !queue_empty;

  for (genvar k = 0; k < QUEUE_BEATS; k++) begin : gen_entry
    beat_t entry;
    logic  entry_clk;

    crb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && queue_tail == 2'(k)) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat;
    end

    assign stored[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
      queue_head  <= queue_head + 2'(pop);
      queue_tail  <= queue_tail + 2'(push);
    end
  end

  // OUTPUT REGISTER
  // A grant is sent on the edge after the one that samples it, so the beat leaves two cycles after rl_ready.
  beat_t send;
  logic  descriptor_err;
  logic  out_clk;

  assign send = queue_empty ? beat : stored[queue_head];

  crb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (grant | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rl_valid <= 1'b0;
    end else begin
      rl_valid <= grant;
    end
  end

  always_ff @(posedge out_clk) begin
    rl_sop    <= send.sop;
    rl_eop    <= send.eop;
    rl_err    <= send.err;
    rl_bytes  <= send.bytes;
    rl_queue  <= send.queue_index;
    rl_cookie <= send.cookie;
    rl_data   <= send.data;
  end

  // DESCRIPTOR END
  assign sent_last = grant && send.eop;
  assign sent_err  = (descriptor_err && !send.sop) || send.err;

  always_ff @(posedge clk) begin
    if (grant) begin
      descriptor_err <= sent_err;
    end
  end

  // CHECKS
  // A random start leaves rst and the state undefined for a few cycles, and a random rst pulse there can reset
  // this unit ahead of its inputs, so the checks begin only once rst has been high on eight edges in a row.
  // Synthesis drops the count with the checks, so its start value serves simulation alone.
  /* verilator lint_off PROCASSINIT */
  bit [3:0] reset_edges = 4'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset_edges != 4'd8) begin
      reset_edges <= rst ? reset_edges + 4'd1 : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_edges == 4'd8 && !rst && grant) begin
      assert (beat_valid || !queue_empty) else $error("slc_release: grant with no beat to send");
    end
    if (reset_edges == 4'd8 && !rst && push) begin
      assert (queue_count != 3'(QUEUE_BEATS)) else $error("slc_release: output queue overflow");
    end
    if (reset_edges == 4'd8 && !rst && do_beat && ahead && at_end) begin
      assert (last) else $error("slc_release: flush beat that is not the last");
    end
  end

endmodule
