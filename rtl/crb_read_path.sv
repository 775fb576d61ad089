// Read half of the top: descriptor intake, read requests, tags and completion steering.
module crb_read_path #(
  parameter int NUM_TAGS = 512
) (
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

  // COMPLETIONS IN
  input  logic                  cpl_valid,
  output logic                  cpl_ready,
  input  logic                  cpl_sop,
  input  logic                  cpl_eop,
  input  logic [95:0]           cpl_hdr,
  input  logic [511:0]          cpl_data,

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
  input  logic [1:0]            read_size,         // 64, 128, 256, 512 bytes
  input  logic [15:0]           requester_id,
  input  logic [15:0]           cpl_timeout,
  input  logic                  quarantine_release, // one-cycle pulse

  // DROP COUNTER PULSES
  output logic                  unexpected,        // one unexpected completion
  output logic                  timeout            // one read timed out
);

  logic        tag_ready;
  logic [8:0]  tag_index;
  logic        tag_take;
  logic        accept_valid;
  logic [8:0]  accept_tag;
  logic        entry_valid;
  logic [8:0]  entry_tag;
  logic [33:0] entry_data;
  logic [1:0]  bank_room;
  logic        table_read_valid;
  logic [8:0]  table_read_tag;
  logic [33:0] table_read_data;
  logic        lookup_valid;
  logic [8:0]  lookup_tag;
  logic        lookup_outstanding;
  logic        free_valid;
  logic [8:0]  free_tag;
  logic        timeout_valid;
  logic [8:0]  timeout_tag;
  logic        timeout_take;

  crb_splitter u_splitter (
    .clk, .rst, .scan_en,
    .dsc_valid, .dsc_ready, .dsc_addr, .dsc_len, .dsc_queue, .dsc_cookie,
    .rq_rd_valid, .rq_rd_ready, .rq_rd_hdr,
    .da_valid, .da_slot, .da_queue, .da_cookie, .da_offset, .da_length,
    .cr_line, .cr_slot,
    .read_size, .requester_id,
    .tag_ready, .tag_index, .tag_take,
    .accept_valid, .accept_tag,
    .entry_valid, .entry_tag, .entry_data
  );

  crb_tag_pool #(.NUM_TAGS(NUM_TAGS)) u_tag_pool (
    .clk, .rst,
    .cpl_timeout, .quarantine_release,
    .bank_room, .tag_ready, .tag_index, .tag_take,
    .accept_valid, .accept_tag,
    .lookup_valid, .lookup_tag, .lookup_outstanding,
    .free_valid, .free_tag,
    .timeout_valid, .timeout_tag, .timeout_take
  );

  crb_tag_table u_tag_table (
    .clk, .rst, .scan_en,
    .write_valid(entry_valid), .write_tag(entry_tag), .write_data(entry_data),
    .bank_room,
    .read_valid(table_read_valid), .read_tag(table_read_tag), .read_data(table_read_data)
  );

  crb_cpl_steer #(.NUM_TAGS(NUM_TAGS)) u_cpl_steer (
    .clk, .rst, .scan_en,
    .cpl_valid, .cpl_ready, .cpl_sop, .cpl_eop, .cpl_hdr, .cpl_data,
    .table_read_valid, .table_read_tag, .table_read_data,
    .lookup_valid, .lookup_tag, .lookup_outstanding,
    .free_valid, .free_tag,
    .timeout_valid, .timeout_tag, .timeout_take,
    .cw_wr_valid, .cw_wr_line, .cw_wr_err, .cw_wr_data,
    .cw_fold_valid, .cw_fold_slot, .cw_fold_first, .cw_fold_count, .cw_fold_line, .cw_fold_err,
    .unexpected, .timeout
  );

endmodule
