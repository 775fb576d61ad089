// Descriptor slots of one slice: allocation, state memory, head and next head, retire and completion entries.
module slc_desc (
  input  logic         clk,
  input  logic         rst,

  // ALLOCATION PORT
  input  logic         da_valid,
  input  logic [5:0]   da_slot,
  input  logic [5:0]   da_queue,
  input  logic [15:0]  da_cookie,
  input  logic [5:0]   da_offset,
  input  logic [12:0]  da_length,

  // SLOT CONTROL
  output logic         alloc_valid,
  output logic [5:0]   alloc_slot,
  output logic         fetch,
  output logic [5:0]   fetch_slot,
  output logic         next_loading,
  output logic         next_valid,
  output logic [5:0]   next_slot,
  output logic         head_valid,
  output logic [5:0]   head_slot,
  output logic         advance,

  // HEAD DESCRIPTOR
  output logic [5:0]   head_queue,
  output logic [15:0]  head_cookie,
  output logic [5:0]   head_offset,
  output logic [6:0]   head_last_bytes,
  output logic         head_unaligned,
  output logic [6:0]   head_lines,
  output logic [6:0]   head_beats,
  output logic         head_bad,
  input  logic         retire,
  output logic         entry_credit,

  // RELEASE END
  input  logic         sent_last,      // last beat of a descriptor sent
  input  logic         sent_err,       // some beat of it carried an error

  // STATE MEMORY
  output logic         mem_write_enable,
  output logic [5:0]   mem_write_slot,
  output logic [63:0]  mem_write_data,
  output logic         mem_read_enable,
  output logic [5:0]   mem_read_slot,
  input  logic [63:0]  mem_read_data,

  // CREDITS AND COMPLETION ENTRIES
  output logic         cr_slot,
  output logic         ce_valid,
  input  logic         ce_ready,
  output logic [5:0]   ce_queue,
  output logic [15:0]  ce_cookie,
  output logic [12:0]  ce_length,
  output logic [1:0]   ce_status
);

  localparam int ENTRIES = 4;       // completion entry credits after reset

  typedef struct packed {
    logic        unaligned;
    logic [6:0]  last_bytes;       // bytes of the last beat, 1 to 64
    logic        bad;
    logic [6:0]  beats;
    logic [6:0]  lines;
    logic [12:0] length;
    logic [5:0]  offset;
    logic [15:0] cookie;
    logic [5:0]  queue_index;
  } desc_t;

  // INPUT REGISTER
  desc_t       alloc_desc;
  logic [5:0]  alloc_queue;
  logic [15:0] alloc_cookie;
  logic [5:0]  alloc_offset;
  logic [12:0] alloc_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= da_valid;
    end
    alloc_slot   <= da_slot;
    alloc_queue  <= da_queue;
    alloc_cookie <= da_cookie;
    alloc_offset <= da_offset;
    alloc_length <= da_length;
  end

  // STATE WORD
  // Line and beat counts are worked out once here and stored with the descriptor.
  always_comb begin
    alloc_desc.queue_index = alloc_queue;
    alloc_desc.cookie      = alloc_cookie;
    alloc_desc.offset      = alloc_offset;
    alloc_desc.length      = alloc_length;
    alloc_desc.bad         = (alloc_length == 13'd0) || (alloc_length > 13'd4096);
    alloc_desc.lines       = alloc_desc.bad ? 7'd0 : 7'((14'(alloc_length) + 14'(alloc_offset) + 14'd63) >> 6);
    alloc_desc.beats       = alloc_desc.bad ? 7'd0 : 7'((alloc_length + 13'd63) >> 6);
    alloc_desc.last_bytes  = {alloc_length[5:0] == 6'd0, alloc_length[5:0]};
    alloc_desc.unaligned   = (alloc_offset != 6'd0);
  end

  assign mem_write_enable = alloc_valid;
  assign mem_write_slot   = alloc_slot;
  assign mem_write_data   = alloc_desc;

  // NEXT HEAD
  typedef enum logic [1:0] {
    NEXT_EMPTY,
    NEXT_LOADING,
    NEXT_FULL
  } next_state_t;

  next_state_t next_state;
  logic [6:0]  queued;              // allocated slots not yet fetched
  desc_t       next_desc;
  desc_t       next_now;
  desc_t       head_desc;

  assign fetch        = (next_state == NEXT_EMPTY) && (queued != 7'd0);
  assign next_loading = (next_state == NEXT_LOADING);
  assign next_valid   = (next_state != NEXT_EMPTY);
  assign advance      = next_valid && (!head_valid || retire);
  assign next_now     = next_loading ? desc_t'(mem_read_data) : next_desc;

  assign mem_read_enable = fetch;
  assign mem_read_slot   = fetch_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_state <= NEXT_EMPTY;
      queued     <= 7'd0;
      fetch_slot <= 6'd0;
      head_valid <= 1'b0;
    end else begin
      case ({alloc_valid, fetch})
        2'b10:   queued <= queued + 7'd1;
        2'b01:   queued <= queued - 7'd1;
        default: queued <= queued;
      endcase
      if (fetch) begin
        fetch_slot <= fetch_slot + 6'd1;
      end

      case (next_state)
        NEXT_EMPTY:   next_state <= fetch ? NEXT_LOADING : NEXT_EMPTY;
        NEXT_LOADING: next_state <= advance ? NEXT_EMPTY : NEXT_FULL;
        default:      next_state <= advance ? NEXT_EMPTY : NEXT_FULL;
      endcase

      if (advance) begin
        head_valid <= 1'b1;
      end else if (retire) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      next_slot <= fetch_slot;
    end
    next_desc <= next_now;
    if (advance) begin
      head_slot <= next_slot;
      head_desc <= next_now;
    end
  end

  assign head_queue  = head_desc.queue_index;
  assign head_cookie = head_desc.cookie;
  assign head_offset = head_desc.offset;
  assign head_last_bytes = head_desc.last_bytes;
  assign head_unaligned  = head_desc.unaligned;
  assign head_lines  = head_desc.lines;
  assign head_beats  = head_desc.beats;
  assign head_bad    = head_desc.bad;

  // ENTRY CREDITS
  logic       entry_return;
  logic [2:0] credits;

  assign entry_credit = (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_return <= 1'b0;
      credits      <= 3'(ENTRIES);
    end else begin
      entry_return <= ce_ready;
      case ({retire, entry_return})
        2'b10:   credits <= credits - 3'd1;
        2'b01:   credits <= credits + 3'd1;
        default: credits <= credits;
      endcase
    end
  end

  // ENTRY QUEUE
  // An entry is pushed just after retire, which comes before the last beat leaves. It waits until that beat has been sent,
  // which also gives its error status. Entries of bad-length descriptors are done at once.
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_done;
  logic [ENTRIES-1:0] entry_err;
  logic [ENTRIES-1:0] entry_bad;
  logic [5:0]         entry_queue  [ENTRIES];
  logic [15:0]        entry_cookie [ENTRIES];
  logic [12:0]        entry_length [ENTRIES];
  logic [1:0]         push_index;
  logic [1:0]         pop_index;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] mark;
  logic               pop;

  assign waiting = entry_valid & ~entry_done;
  assign pop     = entry_valid[pop_index] & entry_done[pop_index];

  // Oldest waiting entry, searched from the pop index.
  always_comb begin
    logic found;
    found = 1'b0;
    mark  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!found && waiting[2'(pop_index + 2'(i))]) begin
        mark[2'(pop_index + 2'(i))] = sent_last;
        found = 1'b1;
      end
    end
  end

  // The push is registered to keep the retire decision off the queue's write enables.
  logic        push;
  logic        retired_bad;
  logic [5:0]  retired_queue;
  logic [15:0] retired_cookie;
  logic [12:0] retired_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      push <= 1'b0;
    end else begin
      push <= retire;
    end
    if (retire) begin
      retired_bad    <= head_desc.bad;
      retired_queue  <= head_desc.queue_index;
      retired_cookie <= head_desc.cookie;
      retired_length <= head_desc.length;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      push_index  <= 2'd0;
      pop_index   <= 2'd0;
    end else begin
      if (pop) begin
        entry_valid[pop_index] <= 1'b0;
        pop_index              <= pop_index + 2'd1;
      end
      if (push) begin
        entry_valid[push_index] <= 1'b1;
        push_index              <= push_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (mark[i]) begin
        entry_done[i] <= 1'b1;
        entry_err[i]  <= sent_err;
      end
    end
    if (push) begin
      entry_done[push_index]   <= retired_bad;
      entry_err[push_index]    <= 1'b0;
      entry_bad[push_index]    <= retired_bad;
      entry_queue[push_index]  <= retired_queue;
      entry_cookie[push_index] <= retired_cookie;
      entry_length[push_index] <= retired_length;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      cr_slot  <= 1'b0;
      ce_valid <= 1'b0;
    end else begin
      cr_slot  <= retire;
      ce_valid <= pop;
    end
    if (pop) begin
      ce_queue  <= entry_queue[pop_index];
      ce_cookie <= entry_cookie[pop_index];
      ce_length <= entry_length[pop_index];
      ce_status <= {entry_bad[pop_index], entry_err[pop_index]};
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
    if (reset_edges == 4'd8 && !rst && alloc_valid) begin
      assert (queued != 7'd64) else $error("slc_desc: allocation with every slot taken");
    end
    if (reset_edges == 4'd8 && !rst && retire) begin
      assert (entry_credit) else $error("slc_desc: retire without an entry credit");
    end
  end

endmodule
