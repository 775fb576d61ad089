// Completion intake, header checks, line computation and distribution to the slices.
module crb_cpl_steer #(
  parameter int NUM_TAGS = 512
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // COMPLETIONS IN
  input  logic                  cpl_valid,
  output logic                  cpl_ready,
  input  logic                  cpl_sop,
  input  logic                  cpl_eop,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]           cpl_hdr,           // fields listed in the pin register
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0]          cpl_data,

  // TAG TABLE READ
  output logic                  table_read_valid,
  output logic [8:0]            table_read_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]           table_read_data,   // spare bits unused
  /* verilator lint_on UNUSEDSIGNAL */

  // TAG POOL
  output logic                  lookup_valid,
  output logic [8:0]            lookup_tag,
  input  logic                  lookup_outstanding,
  output logic                  free_valid,
  output logic [8:0]            free_tag,
  input  logic                  timeout_valid,
  input  logic [8:0]            timeout_tag,
  output logic                  timeout_take,

  // SLICE BEAT WRITES
  output logic [3:0]            cw_wr_valid,
  output logic [3:0][6:0]       cw_wr_line,
  output logic [3:0]            cw_wr_err,
  output logic [3:0][511:0]     cw_wr_data,

  // SLICE FOLDS
  output logic [3:0]            cw_fold_valid,
  output logic [3:0][5:0]       cw_fold_slot,
  output logic [3:0][6:0]       cw_fold_first,
  output logic [3:0][2:0]       cw_fold_count,
  output logic [3:0][6:0]       cw_fold_line,
  output logic [3:0]            cw_fold_err,

  // DROP COUNTER PULSES
  output logic                  unexpected,
  output logic                  timeout
);

  // PIN REGISTER
  logic         pin_valid;
  logic         pin_sop;
  logic         pin_eop;
  logic [2:0]   pin_fmt;
  logic [4:0]   pin_type;
  logic [9:0]   pin_tag_value;
  logic         pin_ep;
  logic [2:0]   pin_status;
  logic [11:0]  pin_byte_count;
  logic [511:0] pin_data;
  logic         accept;

  assign accept = cpl_valid && cpl_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= accept;
    end
  end

  // The pin register loads in every cycle, since pin_valid qualifies it. Its data take no clock gate,
  // because no pin may reach a gate enable.
  always_ff @(posedge clk) begin
    pin_sop        <= cpl_sop;
    pin_eop        <= cpl_eop;
    pin_fmt        <= cpl_hdr[31:29];
    pin_type       <= cpl_hdr[28:24];
    pin_tag_value  <= {cpl_hdr[23], cpl_hdr[19], cpl_hdr[79:72]};
    pin_ep         <= cpl_hdr[14];
    pin_status     <= cpl_hdr[47:45];
    pin_byte_count <= cpl_hdr[43:32];
    pin_data       <= cpl_data;
  end

  // HEADER DECODE
  logic       synced;                      // a start of packet was seen since reset
  logic       beat;
  logic       start;
  logic       kind_ok;
  logic [8:0] tag_index;
  logic       tag_in_range;
  logic       lookup;
  logic       inject;
  logic       current_active;
  logic [8:0] current_tag;

  assign beat         = pin_valid && (synced || pin_sop);
  assign start        = pin_valid && pin_sop;
  assign kind_ok      = pin_type == 5'b01010 && (pin_fmt == 3'b000 || pin_fmt == 3'b010);
  assign tag_index    = {pin_tag_value[9], pin_tag_value[7:0]};
  assign tag_in_range = (pin_tag_value[9:8] == 2'b01 || pin_tag_value[9:8] == 2'b10) &&
                        32'(tag_index) < NUM_TAGS;
  assign lookup       = start && kind_ok && tag_in_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      synced         <= 1'b0;
      current_active <= 1'b0;
    end else begin
      if (start) synced <= 1'b1;
      if (start) begin
        current_active <= lookup && !pin_eop;
      end else if (pin_valid && pin_eop) begin
        current_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) current_tag <= tag_index;
  end

  // The tag of a completion between its first and last beat is held, so
  // that no tick times it out while its beats are still coming.
  assign lookup_valid = lookup || current_active;
  assign lookup_tag   = lookup ? tag_index : current_tag;

  // TIMEOUT INJECTION
  // A timed-out read is folded in a cycle with no beat in the pin register.
  // The ready output stays low while a fold is offered, for at most 16
  // cycles in a row, which leaves 16 fold cycles in 17 on a busy link.
  logic [4:0] low_run;

  assign inject       = !pin_valid && timeout_valid;
  assign timeout_take = inject;

  assign table_read_valid = lookup || inject;
  assign table_read_tag   = inject ? timeout_tag : tag_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_ready <= 1'b0;
      low_run   <= '0;
    end else begin
      cpl_ready <= !timeout_valid || (!cpl_ready && low_run == 5'd15);
      low_run   <= cpl_ready ? 5'd0 : low_run + 5'd1;
    end
  end

  // TAG TABLE READ STAGE
  logic         read_valid;
  logic         read_sop;
  logic         read_eop;
  logic         read_lookup;
  logic         read_inject;
  logic         read_with_data;
  logic         read_ep;
  logic         read_status_ok;
  logic         read_count_zero;
  logic [11:0]  read_count_less;             // byte count minus one
  logic [8:0]   read_tag;
  logic [511:0] read_data_n;                 // inverted, see the slice registers
  logic         read_gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid  <= 1'b0;
      read_inject <= 1'b0;
    end else begin
      read_valid  <= beat;
      read_inject <= inject;
    end
  end

  always_ff @(posedge clk) begin
    read_sop        <= pin_sop;
    read_eop        <= pin_eop;
    read_lookup     <= lookup;
    read_with_data  <= pin_fmt[1];
    read_ep         <= pin_ep;
    read_status_ok  <= pin_status == 3'b000;
    read_count_zero <= pin_byte_count == '0;
    read_count_less <= pin_byte_count - 12'd1;
    read_tag        <= inject ? timeout_tag : tag_index;
  end

  crb_clock_gate u_read_gate (.clk, .enable(beat || rst), .test_enable(scan_en), .gated_clk(read_gated_clk));

  always_ff @(posedge read_gated_clk) begin
    read_data_n <= ~pin_data;
  end

  // ENTRY DECODE
  logic [1:0] entry_slice;
  logic [5:0] entry_slot;
  logic [6:0] entry_line;
  logic       entry_first_read;
  logic [5:0] entry_start;
  logic [6:0] entry_desc_line;
  logic [8:0] entry_last;
  logic [2:0] entry_last_line;

  assign entry_slice      = table_read_data[31:30];
  assign entry_slot       = table_read_data[29:24];
  assign entry_line       = table_read_data[23:17];
  assign entry_first_read = table_read_data[16];
  assign entry_start      = entry_first_read ? table_read_data[15:10] : 6'd0;
  assign entry_desc_line  = entry_first_read ? 7'd0 : {table_read_data[15:10] == 6'd0, table_read_data[15:10]};
  assign entry_last       = table_read_data[8:0];
  assign entry_last_line  = entry_last[8:6];

  // COMPLETION CHECKS
  // The completion's first byte lies end - byte_count after the base of
  // the read's first line, and must not lie before the read's first byte.
  // A status other than SC ends the read whatever its byte count.
  logic [12:0] first_offset;
  logic        count_ok;
  logic        expected;
  logic        ends_read;
  logic [2:0]  first_line;

  assign first_offset = {4'd0, entry_last} - {1'b0, read_count_less};
  assign count_ok     = !read_count_zero && first_offset[12:9] == '0 && first_offset[8:0] >= {3'd0, entry_start};
  assign expected     = read_valid && read_sop && read_lookup && lookup_outstanding && (count_ok || !read_status_ok);
  assign ends_read    = !read_with_data || !read_status_ok;
  assign first_line   = first_offset[8:6];

  // COMPLETION CONTEXT
  logic       context_active;              // beats of the current completion are taken
  logic [1:0] context_slice;
  logic [5:0] context_slot;
  logic [8:0] context_tag;
  logic       context_ep;
  logic [2:0] context_line;                // line of the next beat within the read
  logic [2:0] context_last_line;
  logic [6:0] context_base_line;           // reorder line of the read's first line
  logic [6:0] context_base_first;          // descriptor line of the read's first line
  logic [6:0] context_fold_first;
  logic [6:0] context_fold_line;
  logic [2:0] context_count;

  // BEAT LINE
  logic       beat_taken;
  logic [2:0] beat_line;
  logic [2:0] beat_last_line;
  logic [6:0] beat_base_line;
  logic       beat_write;
  logic       beat_last;
  logic       beat_ep;
  logic [2:0] beat_count;
  logic [6:0] beat_fold_first;
  logic [6:0] beat_fold_line;
  logic       beat_fold;
  logic       end_fold;
  logic       whole_fold;
  logic       from_entry;

  assign beat_taken      = read_sop ? (expected && !ends_read) : (read_valid && context_active);
  assign beat_line       = read_sop ? first_line : context_line;
  assign beat_last_line  = read_sop ? entry_last_line : context_last_line;
  assign beat_base_line  = read_sop ? entry_line : context_base_line;
  assign beat_ep         = read_sop ? read_ep : context_ep;
  assign beat_write      = read_valid && beat_taken;
  assign beat_last       = beat_line == beat_last_line;
  assign beat_count      = read_sop ? 3'd0 : context_count;
  assign beat_fold_first = read_sop ? entry_desc_line + 7'(first_line) : context_fold_first;
  assign beat_fold_line  = read_sop ? entry_line + 7'(first_line) : context_fold_line;
  assign beat_fold       = beat_write && (read_eop || beat_last);
  assign end_fold        = (expected && ends_read) || read_inject;

  // The beat with the read's last line folds the whole read with an error,
  // so lines lost in an earlier completion end the descriptor.
  assign whole_fold      = end_fold || beat_last;
  assign from_entry      = read_sop || read_inject;

  // After the read's last line the rest of the completion is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      context_active <= 1'b0;
    end else if (read_valid) begin
      context_active <= beat_taken && !read_eop && !beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_sop) begin
      context_slice      <= entry_slice;
      context_slot       <= entry_slot;
      context_tag        <= read_tag;
      context_ep         <= read_ep;
      context_last_line  <= entry_last_line;
      context_base_line  <= entry_line;
      context_base_first <= entry_desc_line;
      context_fold_first <= beat_fold_first;
      context_fold_line  <= beat_fold_line;
    end
    if (read_valid) begin
      context_line  <= beat_line + 3'd1;
      context_count <= beat_count + 3'd1;
    end
  end

  // TAG FREE
  assign free_valid = (beat_write && beat_last) || (expected && ends_read);
  assign free_tag   = read_sop ? read_tag : context_tag;

  // LINE COMPUTE STAGE
  logic         line_write;
  logic         line_fold;
  logic [1:0]   line_slice;
  logic [6:0]   line_reorder;
  logic         line_write_err;
  logic [5:0]   line_fold_slot;
  logic [6:0]   line_fold_first;
  logic [2:0]   line_fold_count;
  logic [6:0]   line_fold_line;
  logic         line_fold_err;
  logic [511:0] line_data;
  logic         line_gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_write <= 1'b0;
      line_fold  <= 1'b0;
      unexpected <= 1'b0;
      timeout    <= 1'b0;
    end else begin
      line_write <= beat_write;
      line_fold  <= beat_fold || end_fold;
      unexpected <= read_valid && read_sop && !expected;
      timeout    <= read_inject;
    end
  end

  // FOLD RANGE
  always_ff @(posedge clk) begin
    line_slice     <= from_entry ? entry_slice : context_slice;
    line_reorder   <= beat_base_line + 7'(beat_line);
    line_write_err <= beat_ep;
    line_fold_slot <= from_entry ? entry_slot : context_slot;
    line_fold_err  <= whole_fold;
    if (whole_fold) begin
      line_fold_first <= from_entry ? entry_desc_line : context_base_first;
      line_fold_count <= from_entry ? entry_last_line : context_last_line;
      line_fold_line  <= from_entry ? entry_line : context_base_line;
    end else begin
      line_fold_first <= beat_fold_first;
      line_fold_count <= beat_count;
      line_fold_line  <= beat_fold_line;
    end
  end

  crb_clock_gate u_line_gate (.clk, .enable(beat_write || rst), .test_enable(scan_en), .gated_clk(line_gated_clk));

  always_ff @(posedge line_gated_clk) begin
    line_data <= ~read_data_n;
  end

  // FIRST DISTRIBUTION STAGE
  logic         spread_write;
  logic         spread_fold;
  logic [1:0]   spread_slice;
  logic [6:0]   spread_reorder;
  logic         spread_write_err;
  logic [5:0]   spread_fold_slot;
  logic [6:0]   spread_fold_first;
  logic [2:0]   spread_fold_count;
  logic [6:0]   spread_fold_line;
  logic         spread_fold_err;
  logic [511:0] spread_data;
  logic         spread_gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      spread_write <= 1'b0;
      spread_fold  <= 1'b0;
    end else begin
      spread_write <= line_write;
      spread_fold  <= line_fold;
    end
  end

  always_ff @(posedge clk) begin
    spread_slice      <= line_slice;
    spread_reorder    <= line_reorder;
    spread_write_err  <= line_write_err;
    spread_fold_slot  <= line_fold_slot;
    spread_fold_first <= line_fold_first;
    spread_fold_count <= line_fold_count;
    spread_fold_line  <= line_fold_line;
    spread_fold_err   <= line_fold_err;
  end

  crb_clock_gate u_spread_gate (.clk, .enable(line_write || rst), .test_enable(scan_en), .gated_clk(spread_gated_clk));

  always_ff @(posedge spread_gated_clk) begin
    spread_data <= line_data;
  end

  // SLICE REGISTERS
  // The beat data alternates polarity from stage to stage (read and slice
  // registers hold it inverted). The kit's flops have a QN output only, so
  // each stage then feeds the next without an inverter.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic selected;
    logic slice_gated_clk;

    assign selected = spread_slice == 2'(s);

    always_ff @(posedge clk) begin
      if (rst) begin
        cw_wr_valid[s]   <= 1'b0;
        cw_fold_valid[s] <= 1'b0;
      end else begin
        cw_wr_valid[s]   <= spread_write && selected;
        cw_fold_valid[s] <= spread_fold && selected;
      end
    end

    always_ff @(posedge clk) begin
      cw_wr_line[s]    <= spread_reorder;
      cw_wr_err[s]     <= spread_write_err;
      cw_fold_slot[s]  <= spread_fold_slot;
      cw_fold_first[s] <= spread_fold_first;
      cw_fold_count[s] <= spread_fold_count;
      cw_fold_line[s]  <= spread_fold_line;
      cw_fold_err[s]   <= spread_fold_err;
    end

    crb_clock_gate u_slice_gate (.clk, .enable((spread_write && selected) || rst), .test_enable(scan_en),
                                 .gated_clk(slice_gated_clk));

    logic [511:0] slice_data_n;

    always_ff @(posedge slice_gated_clk) begin
      slice_data_n <= ~spread_data;
    end

    assign cw_wr_data[s] = ~slice_data_n;
  end

endmodule
