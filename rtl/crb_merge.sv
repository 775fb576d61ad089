// Release merge: four slice streams onto one release stream.
module crb_merge #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // SLICE RELEASE PORTS
  input  logic [3:0]        rl_avail,
  output logic [3:0]        rl_ready,
  input  logic [3:0]        rl_valid,
  input  logic [3:0]        rl_sop,
  input  logic [3:0]        rl_eop,
  input  logic [3:0]        rl_err,
  input  logic [3:0][5:0]   rl_queue,
  input  logic [3:0][15:0]  rl_cookie,
  input  logic [3:0][511:0] rl_data,
  input  logic [3:0][6:0]   rl_bytes,

  // RELEASE STREAM
  output logic              rel_valid,
  input  logic              rel_ready,
  output logic              rel_sop,
  output logic              rel_eop,
  output logic              rel_err,
  output logic [5:0]        rel_queue,
  output logic [15:0]       rel_cookie,
  output logic [511:0]      rel_data,
  output logic [63:0]       rel_keep
);

  typedef struct packed {
    logic         sop;
    logic         eop;
    logic         err;
    logic [5:0]   queue_id;
    logic [15:0]  cookie;
    logic [6:0]   bytes;
    logic [511:0] data;
  } beat_t;

  localparam int PTR_BITS   = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // SLICE-SIDE REGISTERS
  logic [3:0]       slice_avail;
  logic [3:0]       slice_valid;
  beat_t            slice_beat [4];
  logic [3:0]       slice_clk;

  always_ff @(posedge clk) begin
    slice_avail <= rst ? 4'b0 : rl_avail;
    slice_valid <= rst ? 4'b0 : rl_valid;
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    crb_clock_gate u_gate (
      .clk         (clk),
      .enable      (rl_valid[s] | rst),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[s])
    );

    beat_t beat;

    always_ff @(posedge slice_clk[s]) begin
      beat <= '{sop: rl_sop[s], eop: rl_eop[s], err: rl_err[s], queue_id: rl_queue[s],
                cookie: rl_cookie[s], bytes: rl_bytes[s], data: rl_data[s]};
    end

    assign slice_beat[s] = beat;
  end

  // ANNOUNCED BEATS
  // A slice announces at most 128 beats ahead, one per reorder line.
  logic [3:0][7:0] announced;
  logic [3:0]      has_beat;
  logic [3:0]      grant;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        announced[s] <= '0;
      end else begin
        announced[s] <= announced[s] + 8'(slice_avail[s]) - 8'(grant[s]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      has_beat[s] = (announced[s] != 0) | slice_avail[s];
    end
  end

  // ROOM FOR BEATS IN FLIGHT
  // Every granted beat that has not yet entered the output register holds a queue slot, so a stalled
  // rel_ready never finds the queue full. The grant-to-queue delay is five cycles, so six slots keep the
  // full rate. The output register's loads reach this count one cycle late, so the last load is
  // subtracted here.
  logic [COUNT_BITS-1:0] reserved;
  logic                  room;
  logic                  took;

  assign room = reserved - COUNT_BITS'(took) < COUNT_BITS'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(|grant) - COUNT_BITS'(took);
    end
  end

  // ROUND-ROBIN GRANT
  logic [1:0] last_grant;
  logic [3:0] rotated;
  logic [1:0] pick;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rotated[k] = has_beat[2'(last_grant + 2'(k) + 2'd1)];
    end
    pick = last_grant;
    for (int k = 3; k >= 0; k--) begin
      if (rotated[k]) begin
        pick = 2'(last_grant + 2'(k) + 2'd1);
      end
    end
    grant = '0;
    if (room && has_beat != 4'b0) begin
      grant[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= 2'd3;
    end else if (grant != 4'b0) begin
      last_grant <= pick;
    end
  end

  always_ff @(posedge clk) begin
    rl_ready <= rst ? 4'b0 : grant;
  end

  // SHARED MERGE REGISTER
  // At most one beat lands in any cycle, because grants are one a cycle and
  // every slice answers exactly two cycles after its grant. One register
  // therefore serves both pairs of slices.
  logic  arrive_valid;
  beat_t arrive_beat;
  beat_t landed;
  logic  merge_clk;

  always_comb begin
    landed = '0;
    for (int s = 0; s < 4; s++) begin
      landed = landed | (slice_valid[s] ? slice_beat[s] : '0);
    end
  end

  always_ff @(posedge clk) begin
    arrive_valid <= ~rst & (slice_valid != 4'b0);
  end

  crb_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      ((slice_valid != 4'b0) | rst),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    arrive_beat <= landed;
  end

  // OUTPUT QUEUE
  // Every arriving beat is written into the queue, even one that goes straight on to the output register,
  // so the entry gates depend on registers only. The head and count follow the output register's loads
  // one cycle late, through took. Entries hold their beats inverted, so that the kit's QN-only flops need
  // no inverter between the merge register, an entry and the pins.
  beat_t                  entries_n [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [PTR_BITS-1:0]    head;
  logic [PTR_BITS-1:0]    head_next;
  logic [PTR_BITS-1:0]    read_pointer;
  logic [PTR_BITS-1:0]    tail;
  logic [COUNT_BITS-1:0]  count;
  logic                   stored;
  logic                   have;

  assign head_next    = (head == PTR_BITS'(QUEUE_DEPTH - 1)) ? '0 : head + 1'b1;
  assign read_pointer = took ? head_next : head;
  assign stored       = count != COUNT_BITS'(took);
  assign have         = stored | arrive_valid;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    crb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((arrive_valid & (tail == PTR_BITS'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    beat_t beat_n;

    always_ff @(posedge queue_clk[i]) begin
      beat_n <= ~arrive_beat;
    end

    assign entries_n[i] = beat_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (arrive_valid) begin
        tail <= (tail == PTR_BITS'(QUEUE_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (took) begin
        head <= head_next;
      end
      count <= count + COUNT_BITS'(arrive_valid) - COUNT_BITS'(took);
    end
  end

  // OUTPUT REGISTER
  // rel_ready drives only this register's load. Its clock gate opens on registered state whenever a
  // beat is at hand, and the load itself is a plain enable.
  beat_t        next_beat;
  logic [63:0]  next_keep;
  logic         out_load;
  logic         out_clk;
  logic         out_sop_n;
  logic         out_eop_n;
  logic         out_err_n;
  logic [5:0]   out_queue_n;
  logic [15:0]  out_cookie_n;
  logic [511:0] out_data_n;
  logic [63:0]  out_keep_n;

  assign out_load  = ~rel_valid | rel_ready;
  assign next_beat = stored ? ~entries_n[read_pointer] : arrive_beat;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      next_keep[j] = 7'(j) < next_beat.bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      took      <= 1'b0;
    end else begin
      if (out_load) begin
        rel_valid <= have;
      end
      took <= out_load & have;
    end
  end

  crb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (have | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_sop_n <= 1'b1;
      out_eop_n <= 1'b1;
      out_err_n <= 1'b1;
    end else if (out_load) begin
      out_sop_n <= ~next_beat.sop;
      out_eop_n <= ~next_beat.eop;
      out_err_n <= ~next_beat.err;
    end
  end

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      out_queue_n  <= ~next_beat.queue_id;
      out_cookie_n <= ~next_beat.cookie;
      out_data_n   <= ~next_beat.data;
      out_keep_n   <= ~next_keep;
    end
  end

  assign rel_sop    = ~out_sop_n;
  assign rel_eop    = ~out_eop_n;
  assign rel_err    = ~out_err_n;
  assign rel_queue  = ~out_queue_n;
  assign rel_cookie = ~out_cookie_n;
  assign rel_data   = ~out_data_n;
  assign rel_keep   = ~out_keep_n;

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
    if (reset_edges == 4'd8 && !rst) begin
      assert (!(arrive_valid && count == COUNT_BITS'(QUEUE_DEPTH)))
        else $error("release queue overflow");
      assert (!(rl_valid != 4'b0 && (rl_valid & (rl_valid - 4'b1)) != 4'b0))
        else $error("two release beats in one cycle");
    end
  end

endmodule
