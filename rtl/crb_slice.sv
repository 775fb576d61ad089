// One reorder slice: reorder buffer, arrival bitmaps and in-order release for 16 queues.
module crb_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,         // chains are stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  // BEAT WRITE
  input  logic         cw_wr_valid,
  input  logic [6:0]   cw_wr_line,      // reorder line
  input  logic         cw_wr_err,       // poisoned completion
  input  logic [511:0] cw_wr_data,

  // FOLD
  input  logic         cw_fold_valid,
  input  logic [5:0]   cw_fold_slot,
  input  logic [6:0]   cw_fold_first,   // descriptor line, 0 to 64
  input  logic [2:0]   cw_fold_count,   // lines minus one
  input  logic [6:0]   cw_fold_line,    // reorder line of the first line
  input  logic         cw_fold_err,

  // SLOT ALLOCATION
  input  logic         da_valid,
  input  logic [5:0]   da_slot,
  input  logic [5:0]   da_queue,
  input  logic [15:0]  da_cookie,
  input  logic [5:0]   da_offset,       // start byte within the first line
  input  logic [12:0]  da_length,

  // CREDITS
  output logic         cr_line,
  output logic         cr_slot,

  // RELEASE STREAM
  output logic         rl_avail,
  input  logic         rl_ready,        // grant of one beat
  output logic         rl_valid,
  output logic         rl_sop,
  output logic         rl_eop,
  output logic         rl_err,
  output logic [5:0]   rl_queue,
  output logic [15:0]  rl_cookie,
  output logic [511:0] rl_data,
  output logic [6:0]   rl_bytes,        // valid bytes, 1 to 64

  // COMPLETION ENTRY
  output logic         ce_valid,
  input  logic         ce_ready,        // credit return
  output logic [5:0]   ce_queue,
  output logic [15:0]  ce_cookie,
  output logic [12:0]  ce_length,
  output logic [1:0]   ce_status
);

  // RESET
  // Two stages, so that the slices leave reset on the same edge as the top.
  logic reset_n_q;
  logic rst;

  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
    rst       <= ~reset_n_q;
  end

  assign scan_out = '0;

  // UNIT CONNECTIONS
  logic         fold_valid_q;
  logic         fold_err_q;
  logic [6:0]   fold_line_q;
  logic [2:0]   fold_count_q;
  logic         error_head;
  logic [7:0]   error_missing;

  logic         alloc_valid;
  logic [5:0]   alloc_slot;
  logic         fetch;
  logic [5:0]   fetch_slot;
  logic         next_loading;
  logic         next_valid;
  logic [5:0]   next_slot;
  logic         head_valid;
  logic [5:0]   head_slot;
  logic         advance;
  logic [5:0]   head_queue;
  logic [15:0]  head_cookie;
  logic [5:0]   head_offset;
  logic [6:0]   head_last_bytes;
  logic         head_unaligned;
  logic [6:0]   head_lines;
  logic [6:0]   head_beats;
  logic         head_bad;
  logic         retire;
  logic         entry_credit;
  logic         sent_last;
  logic         sent_err;

  logic [6:0]   line_index;
  logic [1:0]   line_ready;

  logic         reorder_write;
  logic [6:0]   reorder_write_line;
  logic [511:0] reorder_write_data;
  logic         reorder_read;
  logic [6:0]   reorder_read_line;
  logic [511:0] reorder_read_data;
  logic         read_err;

  logic         bitmap_write;
  logic [5:0]   bitmap_write_slot;
  logic [63:0]  bitmap_write_data;
  logic [63:0]  bitmap_write_mask;
  logic         bitmap_read;
  logic [5:0]   bitmap_read_slot;
  logic [63:0]  bitmap_read_data;

  logic         state_write;
  logic [5:0]   state_write_slot;
  logic [63:0]  state_write_data;
  logic         state_read;
  logic [5:0]   state_read_slot;
  logic [63:0]  state_read_data;

  // BEAT WRITE
  slc_write u_write (
    .clk              (core_clk),
    .rst              (rst),
    .cw_wr_valid      (cw_wr_valid),
    .cw_wr_line       (cw_wr_line),
    .cw_wr_err        (cw_wr_err),
    .cw_wr_data       (cw_wr_data),
    .fold_valid_q     (fold_valid_q),
    .fold_err_q       (fold_err_q),
    .fold_line_q      (fold_line_q),
    .fold_count_q     (fold_count_q),
    .error_head       (error_head),
    .error_missing    (error_missing),
    .read_valid       (reorder_read),
    .read_line        (reorder_read_line),
    .read_err         (read_err),
    .mem_write_enable (reorder_write),
    .mem_write_line   (reorder_write_line),
    .mem_write_data   (reorder_write_data)
  );

  // ARRIVAL BITMAPS
  slc_bitmap u_bitmap (
    .clk              (core_clk),
    .rst              (rst),
    .cw_fold_valid    (cw_fold_valid),
    .cw_fold_slot     (cw_fold_slot),
    .cw_fold_first    (cw_fold_first),
    .cw_fold_count    (cw_fold_count),
    .cw_fold_line     (cw_fold_line),
    .cw_fold_err      (cw_fold_err),
    .fold_valid_q     (fold_valid_q),
    .fold_err_q       (fold_err_q),
    .fold_line_q      (fold_line_q),
    .fold_count_q     (fold_count_q),
    .error_head       (error_head),
    .error_missing    (error_missing),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .fetch            (fetch),
    .fetch_slot       (fetch_slot),
    .next_loading     (next_loading),
    .next_valid       (next_valid),
    .next_slot        (next_slot),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .advance          (advance),
    .line_index       (line_index),
    .line_ready       (line_ready),
    .mem_write_enable (bitmap_write),
    .mem_write_slot   (bitmap_write_slot),
    .mem_write_data   (bitmap_write_data),
    .mem_write_mask   (bitmap_write_mask),
    .mem_read_enable  (bitmap_read),
    .mem_read_slot    (bitmap_read_slot),
    .mem_read_data    (bitmap_read_data)
  );

  // DESCRIPTOR SLOTS
  slc_desc u_desc (
    .clk              (core_clk),
    .rst              (rst),
    .da_valid         (da_valid),
    .da_slot          (da_slot),
    .da_queue         (da_queue),
    .da_cookie        (da_cookie),
    .da_offset        (da_offset),
    .da_length        (da_length),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .fetch            (fetch),
    .fetch_slot       (fetch_slot),
    .next_loading     (next_loading),
    .next_valid       (next_valid),
    .next_slot        (next_slot),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .advance          (advance),
    .head_queue       (head_queue),
    .head_cookie      (head_cookie),
    .head_offset      (head_offset),
    .head_last_bytes  (head_last_bytes),
    .head_unaligned   (head_unaligned),
    .head_lines       (head_lines),
    .head_beats       (head_beats),
    .head_bad         (head_bad),
    .retire           (retire),
    .entry_credit     (entry_credit),
    .sent_last        (sent_last),
    .sent_err         (sent_err),
    .mem_write_enable (state_write),
    .mem_write_slot   (state_write_slot),
    .mem_write_data   (state_write_data),
    .mem_read_enable  (state_read),
    .mem_read_slot    (state_read_slot),
    .mem_read_data    (state_read_data),
    .cr_slot          (cr_slot),
    .ce_valid         (ce_valid),
    .ce_ready         (ce_ready),
    .ce_queue         (ce_queue),
    .ce_cookie        (ce_cookie),
    .ce_length        (ce_length),
    .ce_status        (ce_status)
  );

  // RELEASE
  slc_release u_release (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_queue       (head_queue),
    .head_cookie      (head_cookie),
    .head_offset      (head_offset),
    .head_last_bytes  (head_last_bytes),
    .head_unaligned   (head_unaligned),
    .head_lines       (head_lines),
    .head_beats       (head_beats),
    .head_bad         (head_bad),
    .advance          (advance),
    .entry_credit     (entry_credit),
    .retire           (retire),
    .line_index       (line_index),
    .line_ready       (line_ready),
    .mem_read_enable  (reorder_read),
    .mem_read_line    (reorder_read_line),
    .mem_read_data    (reorder_read_data),
    .read_err         (read_err),
    .rl_avail         (rl_avail),
    .rl_ready         (rl_ready),
    .rl_valid         (rl_valid),
    .rl_sop           (rl_sop),
    .rl_eop           (rl_eop),
    .rl_err           (rl_err),
    .rl_queue         (rl_queue),
    .rl_cookie        (rl_cookie),
    .rl_data          (rl_data),
    .rl_bytes         (rl_bytes),
    .cr_line          (cr_line),
    .sent_last        (sent_last),
    .sent_err         (sent_err)
  );

  // REORDER MEMORIES
  // Memory m holds bytes 8m to 8m+7 of every line.
  for (genvar m = 0; m < 8; m++) begin : gen_reorder
    crb_sram_rf128x64 u_reorder (
      .clk          (core_clk),
      .test_enable  (scan_en),
      .write_enable (reorder_write),
      .write_addr   (reorder_write_line),
      .write_data   (reorder_write_data[64*m +: 64]),
      .read_enable  (reorder_read),
      .read_addr    (reorder_read_line),
      .read_data    (reorder_read_data[64*m +: 64])
    );
  end

  // BITMAP MEMORY
  crb_sram_rf64x64 u_bitmap_mem (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .write_enable (bitmap_write),
    .write_addr   (bitmap_write_slot),
    .write_data   (bitmap_write_data),
    .write_mask   (bitmap_write_mask),
    .read_enable  (bitmap_read),
    .read_addr    (bitmap_read_slot),
    .read_data    (bitmap_read_data)
  );

  // STATE MEMORY
  crb_sram_rf64x64 u_state_mem (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .write_enable (state_write),
    .write_addr   (state_write_slot),
    .write_data   (state_write_data),
    .write_mask   ({64{1'b1}}),
    .read_enable  (state_read),
    .read_addr    (state_read_slot),
    .read_data    (state_read_data)
  );

endmodule
