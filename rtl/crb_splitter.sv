// Descriptor intake, slot and line credits, read scheduling and read request headers.
module crb_splitter (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // DESCRIPTORS IN
  input  logic                  dsc_valid,
  output logic                  dsc_ready,
  input  logic [63:0]           dsc_addr,
  input  logic [12:0]           dsc_len,
  input  logic [5:0]            dsc_queue,
  input  logic [15:0]           dsc_cookie,

  // READ REQUESTS OUT
  output logic                  rq_rd_valid,
  input  logic                  rq_rd_ready,
  output logic [127:0]          rq_rd_hdr,

  // SLOT ALLOCATION
  output logic [3:0]            da_valid,
  output logic [3:0][5:0]       da_slot,
  output logic [3:0][5:0]       da_queue,
  output logic [3:0][15:0]      da_cookie,
  output logic [3:0][5:0]       da_offset,
  output logic [3:0][12:0]      da_length,

  // CREDITS FROM THE SLICES
  input  logic [3:0]            cr_line,
  input  logic [3:0]            cr_slot,

  // CONFIGURATION
  input  logic [1:0]            read_size,
  input  logic [15:0]           requester_id,

  // TAG ISSUE
  input  logic                  tag_ready,         // a tag can be taken this cycle
  input  logic [8:0]            tag_index,
  output logic                  tag_take,

  // HEADER ACCEPTED AT THE PINS
  output logic                  accept_valid,
  output logic [8:0]            accept_tag,

  // TAG TABLE WRITE
  output logic                  entry_valid,
  output logic [8:0]            entry_tag,
  output logic [33:0]           entry_data
);

  localparam int QUEUE_DEPTH = 3;                  // plus the descriptor being split
  localparam int ELIGIBLE_DELAY = 3;               // keeps allocation ahead of the first fold

  // INPUT REGISTER AND SKID
  // The pins are registered before any logic. dsc_ready is a register, so it is computed as though a
  // descriptor will be taken in every cycle in which it is high, and two skid entries behind the input
  // register keep one descriptor per cycle.
  typedef struct packed {
    logic [63:0] addr;
    logic [12:0] len;
    logic [5:0]  queue_number;
    logic [15:0] cookie;
  } descriptor_t;

  logic        pin_valid;
  descriptor_t pin_dsc;
  logic        main_valid;
  descriptor_t main_dsc;
  logic [1:0]  skid_count;
  descriptor_t skid_dsc [2];
  logic        place;
  logic        main_load;
  logic        consume;
  logic        stash;

  assign main_load = !main_valid || place;
  assign consume   = main_load && skid_count != 2'd0;
  assign stash     = pin_valid && !(main_load && skid_count == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid  <= 1'b0;
      main_valid <= 1'b0;
      skid_count <= '0;
      dsc_ready  <= 1'b0;
    end else begin
      pin_valid  <= dsc_valid && dsc_ready;
      if (main_load) begin
        main_valid <= skid_count != 2'd0 || pin_valid;
      end
      skid_count <= skid_count - 2'(consume) + 2'(stash);
      dsc_ready  <= 3'(main_valid) + 3'(skid_count) + 3'(pin_valid) + 3'(dsc_ready) - 3'(place) < 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    pin_dsc <= '{addr: dsc_addr, len: dsc_len, queue_number: dsc_queue, cookie: dsc_cookie};
  end

  logic main_gated_clk;
  logic skid_gated_clk;

  crb_clock_gate u_main_gate (.clk, .enable(main_load || rst), .test_enable(scan_en), .gated_clk(main_gated_clk));
  crb_clock_gate u_skid_gate (.clk, .enable(consume || stash || rst), .test_enable(scan_en),
                              .gated_clk(skid_gated_clk));

  always_ff @(posedge main_gated_clk) begin
    main_dsc <= skid_count != 2'd0 ? skid_dsc[0] : pin_dsc;
  end

  always_ff @(posedge skid_gated_clk) begin
    if (consume) begin
      skid_dsc[0] <= stash && skid_count == 2'd1 ? pin_dsc : skid_dsc[1];
    end else if (stash && skid_count == 2'd0) begin
      skid_dsc[0] <= pin_dsc;
    end
    if (stash && skid_count - 2'(consume) == 2'd1) begin
      skid_dsc[1] <= pin_dsc;
    end
  end

  // CREDITS
  // Both returns are registered beside each slice by the top. Line returns take one more register here and
  // slot returns two. Every cycle of line return keeps one more line out of the host's backlog.
  logic [3:0]      slot_return_near;
  logic [3:0]      line_return;
  logic [3:0]      slot_return;
  logic [3:0][6:0] slot_credit;
  logic [3:0][5:0] slot_next;
  logic [3:0][7:0] line_credit;
  logic [3:0][6:0] line_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_return_near <= '0;
      line_return      <= '0;
      slot_return      <= '0;
    end else begin
      slot_return_near <= cr_slot;
      line_return      <= cr_line;
      slot_return      <= slot_return_near;
    end
  end

  // INTAKE
  logic [1:0]  intake_slice;
  logic        bad_length;
  logic [3:0]  queue_full;
  logic [3:0]  push;
  logic [12:0] intake_last;

  assign intake_slice = main_dsc.queue_number[1:0];
  assign bad_length   = main_dsc.len == '0 || main_dsc.len > 13'd4096;
  assign place        = main_valid && slot_credit[intake_slice] != '0 && (bad_length || !queue_full[intake_slice]);
  assign intake_last  = {1'b0, main_dsc.addr[11:0]} + main_dsc.len - 13'd1;

  // ALLOCATION PIPELINE
  // Two stages here and one register next to each slice.
  typedef struct packed {
    logic [5:0]  slot;
    logic [5:0]  queue_number;
    logic [15:0] cookie;
    logic [5:0]  offset;
    logic [12:0] length;
  } allocation_t;

  logic        alloc_valid;
  logic [1:0]  alloc_slice;
  allocation_t alloc_n;                            // inverted, as is near
  logic        alloc_far_valid;
  logic [1:0]  alloc_far_slice;
  allocation_t alloc_far;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid     <= 1'b0;
      alloc_far_valid <= 1'b0;
    end else begin
      alloc_valid     <= place;
      alloc_far_valid <= alloc_valid;
    end
  end

  logic alloc_gated_clk;
  logic alloc_far_gated_clk;

  crb_clock_gate u_alloc_gate (.clk, .enable(place || rst), .test_enable(scan_en), .gated_clk(alloc_gated_clk));
  crb_clock_gate u_alloc_far_gate (.clk, .enable(alloc_valid || rst), .test_enable(scan_en),
                                   .gated_clk(alloc_far_gated_clk));

  allocation_t allocation;

  assign allocation = '{slot: slot_next[intake_slice], queue_number: main_dsc.queue_number,
                        cookie: main_dsc.cookie, offset: main_dsc.addr[5:0], length: main_dsc.len};

  always_ff @(posedge alloc_gated_clk) begin
    alloc_slice <= intake_slice;
    alloc_n <= ~allocation;
  end

  // The allocation stages alternate polarity, so that each QN output feeds
  // the next stage or the slice pin without an inverter.
  always_ff @(posedge alloc_far_gated_clk) begin
    alloc_far_slice <= alloc_slice;
    alloc_far       <= ~alloc_n;
  end

  for (genvar s = 0; s < 4; s++) begin : g_alloc
    logic selected;

    assign selected = alloc_far_valid && alloc_far_slice == 2'(s);

    always_ff @(posedge clk) begin
      if (rst) begin
        da_valid[s] <= 1'b0;
      end else begin
        da_valid[s] <= selected;
      end
    end

    logic        da_gated_clk;
    allocation_t near_n;

    crb_clock_gate u_da_gate (.clk, .enable(selected || rst), .test_enable(scan_en), .gated_clk(da_gated_clk));

    always_ff @(posedge da_gated_clk) begin
      near_n <= ~alloc_far;
    end

    assign da_slot[s]   = ~near_n.slot;
    assign da_queue[s]  = ~near_n.queue_number;
    assign da_cookie[s] = ~near_n.cookie;
    assign da_offset[s] = ~near_n.offset;
    assign da_length[s] = ~near_n.length;
  end

  // READ GENERATION PER SLICE
  // Positions are byte offsets from the 4 KB page of the descriptor's first
  // byte, so a descriptor covers positions 0 to 8190 in 13 bits.
  typedef struct packed {
    logic [51:0] page;
    logic [11:0] start;
    logic [12:0] last;                             // position of the last byte
    logic [5:0]  slot;
  } queued_t;

  typedef struct packed {
    logic [51:0] page;
    logic [12:0] start;                            // position of the read's first byte
    logic [12:0] last;
    logic [12:6] next;                             // start of the following read, line aligned
    logic [5:0]  slot;
    logic [6:0]  desc_line;                        // descriptor line of the read's first line
    logic        first;
    logic        final_read;
    logic [2:0]  lines_less;                       // lines minus one
    logic [8:0]  end_less;                         // last byte offset from the first line's base
    logic [6:0]  dw_less;                          // DW count minus one
  } read_t;

  logic [12:0] block_mask;
  logic [2:0]  line_mask;
  logic [3:0]  candidate;
  logic [3:0]  pick;
  logic        picked;
  logic [1:0]  pick_slice;
  read_t       current [4];
  logic [3:0]  active;

  logic [1:0] size_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      size_code <= 2'd3;
    end else begin
      size_code <= read_size;
    end
  end

  assign block_mask = 13'((64 << size_code) - 1);
  assign line_mask  = 3'((1 << size_code) - 1);

  for (genvar s = 0; s < 4; s++) begin : g_gen
    queued_t    waiting [QUEUE_DEPTH];
    logic [1:0] count;
    logic [1:0] eligible;
    logic [ELIGIBLE_DELAY-1:0] recent;
    logic       pop;
    logic       matured;
    logic       carry_on;
    logic       load;
    logic [12:0] start;
    logic [12:0] last;
    logic        same_block;
    logic [2:0]  lines_to_end;
    logic [2:0]  lines_to_cut;
    read_t       following;

    assign push[s]       = place && !bad_length && intake_slice == 2'(s);
    assign queue_full[s] = count == 2'(QUEUE_DEPTH);
    assign matured       = recent[ELIGIBLE_DELAY-1];
    assign carry_on      = active[s] && !current[s].final_read;
    assign load          = pick[s] || !active[s];
    assign pop           = load && !carry_on && eligible != 2'd0;

    // INTAKE QUEUE
    always_ff @(posedge clk) begin
      if (rst) begin
        count    <= '0;
        eligible <= '0;
        recent   <= '0;
      end else begin
        count    <= count + 2'(push[s]) - 2'(pop);
        eligible <= eligible + 2'(matured) - 2'(pop);
        recent   <= {recent[ELIGIBLE_DELAY-2:0], push[s]};
      end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic    write_here;
      logic    entry_gated_clk;
      queued_t entry;

      assign write_here = push[s] && 32'(count) - 32'(pop) == i;

      crb_clock_gate u_entry_gate (.clk, .enable(write_here || pop || rst), .test_enable(scan_en),
                                   .gated_clk(entry_gated_clk));

      if (i < QUEUE_DEPTH - 1) begin : g_shift
        always_ff @(posedge entry_gated_clk) begin
          entry <= write_here ? '{page: main_dsc.addr[63:12], start: main_dsc.addr[11:0],
                                  last: intake_last, slot: slot_next[s]} : waiting[i + 1];
        end
      end else begin : g_tail
        always_ff @(posedge entry_gated_clk) begin
          entry <= '{page: main_dsc.addr[63:12], start: main_dsc.addr[11:0], last: intake_last, slot: slot_next[s]};
        end
      end

      assign waiting[i] = entry;
    end

    // NEXT READ
    // A read ends at the descriptor's last byte or at the read-size block
    // boundary, whichever comes first.
    assign start        = carry_on ? {current[s].next, 6'b0} : {1'b0, waiting[0].start};
    assign last         = carry_on ? current[s].last : waiting[0].last;
    assign same_block   = ((start ^ last) & ~block_mask) == '0;
    assign lines_to_end = last[8:6] - start[8:6];
    assign lines_to_cut = ~start[8:6] & line_mask;

    always_comb begin
      following.page       = carry_on ? current[s].page : waiting[0].page;
      following.start      = start;
      following.last       = last;
      following.next       = (start[12:6] | block_mask[12:6]) + 7'd1;
      following.slot       = carry_on ? current[s].slot : waiting[0].slot;
      following.desc_line  = carry_on ? current[s].desc_line + 7'(current[s].lines_less) + 7'd1 : 7'd0;
      following.first      = !carry_on;
      following.final_read = same_block;
      following.lines_less = same_block ? lines_to_end : lines_to_cut;
      following.end_less   = same_block ? {lines_to_end, last[5:0]} : {lines_to_cut, 6'h3f};
      following.dw_less    = following.end_less[8:2] - 7'(start[5:2]);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        active[s] <= 1'b0;
      end else if (load) begin
        active[s] <= carry_on || eligible != 2'd0;
      end
    end

    logic  current_gated_clk;
    read_t current_read;

    crb_clock_gate u_current_gate (.clk, .enable(load || rst), .test_enable(scan_en), .gated_clk(current_gated_clk));

    always_ff @(posedge current_gated_clk) begin
      current_read <= following;
    end

    assign current[s] = current_read;

    // LINE CREDIT CHECK
    // A line returned in this cycle counts at once, since its line has already been read out.
    assign candidate[s] = active[s] && (line_credit[s] > 8'(current[s].lines_less)
                                        || line_return[s] && line_credit[s] == 8'(current[s].lines_less));
  end

  // SLOT AND LINE ACCOUNTS
  for (genvar s = 0; s < 4; s++) begin : g_account
    logic take_slot;

    assign take_slot = place && intake_slice == 2'(s);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_credit[s] <= 7'd64;
        slot_next[s]   <= '0;
        line_credit[s] <= 8'd128;
        line_next[s]   <= '0;
      end else begin
        slot_credit[s] <= slot_credit[s] + 7'(slot_return[s]) - 7'(take_slot);
        if (take_slot) slot_next[s] <= slot_next[s] + 6'd1;
        line_credit[s] <= line_credit[s] + 8'(line_return[s]) - (pick[s] ? 8'(current[s].lines_less) + 8'd1 : 8'd0);
        if (pick[s]) line_next[s] <= line_next[s] + 7'(current[s].lines_less) + 7'd1;
      end
    end
  end

  // ROUND-ROBIN SCHEDULER
  // One read per cycle, taken while the header queue can hold it.
  logic [1:0] header_count;
  logic [1:0] pace_wait;
  logic       header_taken;                        // the output register loaded a header at the last edge
  logic [1:0] last_slice;

  always_comb begin
    pick_slice = last_slice;
    for (int i = 4; i >= 1; i--) begin
      if (candidate[2'(last_slice + 2'(i))]) pick_slice = last_slice + 2'(i);
    end
  end

  assign picked   = candidate != '0 && tag_ready && header_count - 2'(header_taken) <= 2'd1 && pace_wait == '0;
  assign pick     = picked ? 4'(1 << pick_slice) : 4'd0;
  assign tag_take = picked;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_slice <= '0;
    end else if (picked) begin
      last_slice <= pick_slice;
    end
  end

  // POSTING RATE
  // After a read of L lines the next pick waits ceil(L/2) cycles, so reads leave at two lines a cycle at most.
  // Posted at the header rate, a cold start's first wave of 512 lines returns far out of posting order, and
  // the lines that then queue for rel_ stay queued for the rest of the run, each costing a completion cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      pace_wait <= '0;
    end else if (picked) begin
      pace_wait <= chosen.lines_less[2:1];
    end else if (pace_wait != '0) begin
      pace_wait <= pace_wait - 2'd1;
    end
  end

  // TAG TABLE ENTRY
  /* verilator lint_off UNUSEDSIGNAL */
  read_t chosen;                                   // the bookkeeping fields stay in the slice's state
  /* verilator lint_on UNUSEDSIGNAL */

  assign chosen = current[pick_slice];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= picked;
    end
  end

  // The entry's spare bits are tied to zero, not registered.
  logic [31:10] entry_fields;
  logic [8:0]   entry_end;

  always_ff @(posedge clk) begin
    if (picked) begin
      entry_tag    <= tag_index;
      entry_fields <= {pick_slice, chosen.slot, line_next[pick_slice],
                       chosen.first, chosen.first ? chosen.start[5:0] : chosen.desc_line[5:0]};
      entry_end    <= chosen.end_less;
    end
  end

  assign entry_data = {2'b00, entry_fields, 1'b0, entry_end};

  // HEADER QUEUE
  typedef struct packed {
    logic [51:0] page;
    logic [12:0] start;
    logic [6:0]  dw_less;
    logic [1:0]  end_byte;
    logic [8:0]  tag;
  } header_t;

  // Entries are written and read by pointer. The ready pin drives only the output register's load, and
  // the read pointer and count follow the loads one cycle later, through header_taken.
  header_t    header [2];
  header_t    head;
  header_t    incoming;
  logic       output_load;
  logic       header_stored;
  logic       write_slot;
  logic       read_slot;

  assign output_load   = !rq_rd_valid || rq_rd_ready;
  assign header_stored = header_count != 2'(header_taken);
  assign head          = header[read_slot ^ header_taken];
  assign incoming    = '{page: chosen.page, start: chosen.start, dw_less: chosen.dw_less,
                         end_byte: chosen.end_less[1:0], tag: tag_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      header_count <= '0;
      write_slot   <= 1'b0;
      read_slot    <= 1'b0;
    end else begin
      header_count <= header_count + 2'(picked) - 2'(header_taken);
      if (picked) write_slot <= !write_slot;
      if (header_taken) read_slot <= !read_slot;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_header
    logic    header_gated_clk;
    header_t stored;

    crb_clock_gate u_header_gate (.clk, .enable((picked && write_slot == i[0]) || rst), .test_enable(scan_en),
                                  .gated_clk(header_gated_clk));

    always_ff @(posedge header_gated_clk) begin
      stored <= incoming;
    end

    assign header[i] = stored;
  end

  // HEADER FORMAT
  logic [63:2] address;
  logic        four_dw;
  logic [3:0]  first_enable;
  logic [3:0]  last_enable;

  assign address = {head.page + 52'(head.start[12]), head.start[11:2]};
  assign four_dw = address[63:32] != '0;

  always_comb begin
    case (head.start[1:0])
      2'd0: first_enable = 4'b1111;
      2'd1: first_enable = 4'b1110;
      2'd2: first_enable = 4'b1100;
      default: first_enable = 4'b1000;
    endcase
    case (head.end_byte)
      2'd0: last_enable = 4'b0001;
      2'd1: last_enable = 4'b0011;
      2'd2: last_enable = 4'b0111;
      default: last_enable = 4'b1111;
    endcase
    if (head.dw_less == '0) begin
      first_enable = first_enable & last_enable;
      last_enable  = 4'b0000;
    end
  end

  // OUTPUT REGISTER
  // The header register holds its fields inverted, so that its QN outputs
  // drive the pins directly.
  logic        out_four_dw_n;
  logic        out_tag_high_n;
  logic [7:0]  out_length_n;
  logic [15:0] out_requester_n;
  logic [7:0]  out_tag_n;
  logic [3:0]  out_last_enable_n;
  logic [3:0]  out_first_enable_n;
  logic [31:0] out_dw2_n;
  logic [31:2] out_dw3_n;                 // address bits 1:0 are zero

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_rd_valid  <= 1'b0;
      accept_valid <= 1'b0;
      header_taken <= 1'b0;
    end else begin
      if (output_load) rq_rd_valid <= header_stored;
      accept_valid <= rq_rd_valid && rq_rd_ready;
      header_taken <= output_load && header_stored;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      out_four_dw_n      <= !four_dw;
      out_tag_high_n     <= !head.tag[8];
      out_length_n       <= ~(8'(head.dw_less) + 8'd1);
      out_requester_n    <= ~requester_id;
      out_tag_n          <= ~head.tag[7:0];
      out_last_enable_n  <= ~last_enable;
      out_first_enable_n <= ~first_enable;
      out_dw2_n          <= ~(four_dw ? address[63:32] : {address[31:2], 2'b00});
      out_dw3_n          <= ~(four_dw ? address[31:2] : 30'd0);
    end
    accept_tag <= ~{out_tag_high_n, out_tag_n};
  end

  // Tag value = index + 256, so T9 is index bit 8 and T8 its complement.
  assign rq_rd_hdr = ~{out_dw3_n, 2'b11, out_dw2_n,
                       out_requester_n, out_tag_n, out_last_enable_n, out_first_enable_n,
                       2'b11, out_four_dw_n, 5'b11111, out_tag_high_n, 3'b111, !out_tag_high_n,
                       9'h1ff, 2'b11, out_length_n};

endmodule
