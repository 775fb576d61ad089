// Tag states, completion timeouts and quarantine.
module crb_tag_pool #(
  parameter int NUM_TAGS = 512
) (
  input  logic                  clk,
  input  logic                  rst,

  // CONFIGURATION
  input  logic [15:0]           cpl_timeout,
  input  logic                  quarantine_release,

  // TAG ISSUE
  input  logic [1:0]            bank_room,         // tag table bank can take a write
  output logic                  tag_ready,
  output logic [8:0]            tag_index,
  input  logic                  tag_take,

  // HEADER ACCEPTED AT THE PINS
  input  logic                  accept_valid,
  input  logic [8:0]            accept_tag,

  // COMPLETION LOOKUP
  input  logic                  lookup_valid,      // also holds the tag's timeout this cycle
  input  logic [8:0]            lookup_tag,
  output logic                  lookup_outstanding, // cycle after lookup_valid
  input  logic                  free_valid,
  input  logic [8:0]            free_tag,

  // TIMED-OUT READS TO FOLD
  output logic                  timeout_valid,
  output logic [8:0]            timeout_tag,
  input  logic                  timeout_take
);

  localparam int WINDOW  = 32;                     // tags scanned per cycle
  localparam int WINDOWS = (NUM_TAGS + WINDOW - 1) / WINDOW;
  localparam int WBITS   = $clog2(WINDOWS);
  localparam int TBITS   = $clog2(NUM_TAGS);

  // The scan must see a quarantined tag at age 3 before its stamp wraps. Two
  // bits hold while one sweep fits in the shortest tick period of 16 cycles.
  localparam int SBITS = (WINDOWS <= 16) ? 2 : 3;

  localparam logic [16:0] SLOW_PERIOD = 17'd131070;  // twice the longest register value

  typedef enum logic [1:0] {
    FREE        = 2'd0,
    PENDING     = 2'd1,                            // issued and header not yet accepted, or fold owed
    OUTSTANDING = 2'd2,                            // timed out once its age reaches 3
    QUARANTINE  = 2'd3                             // over once its age reaches 3
  } tag_state_t;

  tag_state_t       state [NUM_TAGS];
  logic [SBITS-1:0] stamp [NUM_TAGS];              // epoch at acceptance or fold; fold owed in PENDING

  // PRESCALER AND EPOCH
  // The first three ticks after reset come at twice the longest period. Until
  // the third one, or a release, no tag is issued.
  logic [3:0]       prescale;
  logic [16:0]      units;
  logic [1:0]       slow_ticks;
  logic [16:0]      period;
  logic             tick;
  logic [SBITS-1:0] epoch;
  logic [SBITS-1:0] epoch_next;
  logic             reset_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale   <= '0;
      units      <= '0;
      slow_ticks <= '0;
      tick       <= 1'b0;
      period     <= SLOW_PERIOD;
      epoch      <= '0;
      reset_hold <= 1'b1;
    end else begin
      period <= (slow_ticks != 2'd3) ? SLOW_PERIOD : ((cpl_timeout == '0) ? 17'd1 : 17'(cpl_timeout));
      prescale <= prescale + 4'd1;
      tick     <= 1'b0;
      if (prescale == 4'hf) begin
        if (units + 17'd1 >= period) begin
          units <= '0;
          tick  <= 1'b1;
          if (slow_ticks != 2'd3) slow_ticks <= slow_ticks + 2'd1;
        end else begin
          units <= units + 17'd1;
        end
      end
      epoch <= epoch_next;
      if (quarantine_release || (tick && epoch == SBITS'(2))) reset_hold <= 1'b0;

      // A release also ends the slow ticks and restarts the prescaler at the programmed period.
      if (quarantine_release) begin
        prescale   <= '0;
        units      <= '0;
        slow_ticks <= 2'd3;
      end
    end
  end

  assign epoch_next = epoch + SBITS'(tick);

  // Outstanding tags time out in parallel, in the first cycle at age 3.
  logic [SBITS-1:0] expiring_stamp;

  assign expiring_stamp = epoch - SBITS'(3);

  // SCANNER
  // One window of tags is read each cycle and searched for free tags the
  // next, so a window's state is never searched while its own update is in
  // flight. The read also frees the quarantined tags of the window that have
  // reached age 3.
  logic [WBITS-1:0]   scan_window;
  logic [WBITS-1:0]   search_window;
  logic [WINDOW-1:0]  free_bits;
  logic               search_valid;
  logic [WINDOW-1:0]  usable;                      // free, or quarantine over
  logic [WINDOW-1:0]  expire_quarantine;
  logic [WINDOWS-1:0] window_hot;
  logic               skip_pending;
  logic [8:0]         skip_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_window  <= '0;
      search_valid <= 1'b0;
    end else begin
      scan_window  <= (32'(scan_window) == WINDOWS - 1) ? '0 : scan_window + 1'b1;
      search_valid <= 1'b1;
    end
  end

  always_comb begin
    for (int p = 0; p < WINDOW; p++) begin
      tag_state_t       position_state;
      logic [SBITS-1:0] position_stamp;
      logic             aged;
      int               index;

      index          = 32'(scan_window) * WINDOW + p;
      position_state = (index < NUM_TAGS) ? state[index] : PENDING;
      position_stamp = (index < NUM_TAGS) ? stamp[index] : '0;
      aged           = (epoch - position_stamp) >= SBITS'(3);

      usable[p]            = position_state == FREE || (position_state == QUARANTINE && aged);
      expire_quarantine[p] = position_state == QUARANTINE && aged;
    end
    for (int w = 0; w < WINDOWS; w++) begin
      window_hot[w] = scan_window == WBITS'(w);
    end
  end

  always_ff @(posedge clk) begin
    search_window <= scan_window;
    free_bits     <= reset_hold ? '0 : usable;
  end

  // ISSUE QUEUES
  // Two tags of each bank are kept ready; a bank is offered only while its
  // tag table write buffer can take the entry.
  logic [1:0]       queue_count [2];
  logic [1:0][8:0]  queue_tag   [2];
  logic [1:0]       reserve;
  logic [1:0][3:0]  reserve_position;
  logic [1:0]       offer;
  logic             prefer_bank;
  logic             issue_bank;
  logic             folds_owed;

  for (genvar b = 0; b < 2; b++) begin : g_issue
    logic [15:0] bank_free;
    logic        pop;

    for (genvar p = 0; p < WINDOW / 2; p++) begin : g_bit
      assign bank_free[p] = free_bits[2 * p + b];
    end

    always_comb begin
      reserve_position[b] = '0;
      for (int p = WINDOW / 2 - 1; p >= 0; p--) begin
        if (bank_free[p]) reserve_position[b] = 4'(p);
      end
    end

    assign reserve[b] = search_valid && (bank_free != '0) && (queue_count[b] != 2'd2);
    assign offer[b]   = (queue_count[b] != 2'd0) && bank_room[b];
    assign pop        = tag_take && (issue_bank == b[0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_count[b] <= '0;
      end else begin
        queue_count[b] <= queue_count[b] + 2'(reserve[b]) - 2'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (pop) queue_tag[b][0] <= queue_tag[b][1];
      if (reserve[b]) begin
        if (queue_count[b] == 2'd0 || (queue_count[b] == 2'd1 && pop)) begin
          queue_tag[b][0] <= 9'({search_window, reserve_position[b], b[0]});
        end else begin
          queue_tag[b][1] <= 9'({search_window, reserve_position[b], b[0]});
        end
      end
    end
  end

  assign issue_bank = offer[prefer_bank] ? prefer_bank : !prefer_bank;
  // No tag is issued while a fold is owed, so that on a link that never
  // idles the timeouts cannot outrun the folds.
  assign tag_ready  = offer != 2'b00 && !folds_owed;
  assign tag_index  = queue_tag[issue_bank][0];

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_bank <= 1'b0;
    end else if (tag_take) begin
      prefer_bank <= !issue_bank;
    end
  end

  // FOLD QUEUE
  // A window with new timeouts is marked current, or later while other
  // windows are current, and the later ones become current once none is, so
  // the folds keep the order of their ticks window by window. The lowest
  // current window is chosen a cycle ahead, or the lowest later one when no
  // other is current. When the drain register runs empty, every owed tag of
  // the chosen window moves into it at once, except those already on their
  // way to the fold, and the drain feeds the timeout register one tag a
  // cycle.
  localparam int PADDED = WINDOWS * WINDOW;

  logic [PADDED-1:0]  owed;                        // timed out, fold not yet done
  logic [PADDED-1:0]  expired;                     // times out in this cycle
  logic [WINDOWS-1:0] window_expired;
  logic [WINDOWS-1:0] window_current;
  logic [WINDOWS-1:0] window_later;
  logic [WINDOWS-1:0] captured;
  logic [WINDOWS-1:0] current_left;
  logic [WINDOWS-1:0] candidate;
  logic [WBITS-1:0]   next_window;
  logic               next_valid;
  logic [WINDOW-1:0]  drain_bits;
  logic [WBITS-1:0]   drain_window;
  logic [4:0]         drain_position;
  logic [WINDOW-1:0]  drain_rest;
  logic [WINDOW-1:0]  held;                        // tags of the chosen window already on their way
  logic               load;
  logic               capture;

  always_comb begin
    drain_position = '0;
    for (int p = WINDOW - 1; p >= 0; p--) begin
      if (drain_bits[p]) drain_position = 5'(p);
    end
  end

  assign load       = timeout_take || !timeout_valid;
  assign drain_rest = load ? drain_bits & ~(WINDOW'(1) << drain_position) : drain_bits;
  assign capture    = next_valid && drain_rest == '0;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      window_expired[w] = expired[w * WINDOW +: WINDOW] != '0;
    end
    captured     = capture ? WINDOWS'(1) << next_window : '0;
    current_left = window_current & ~captured;
    candidate    = (current_left != '0) ? current_left : window_later & ~captured;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_current <= '0;
      window_later   <= '0;
      next_valid     <= 1'b0;
    end else begin
      if (current_left == '0) begin
        window_current <= (window_later & ~captured) | window_expired;
        window_later   <= '0;
      end else begin
        window_current <= current_left;
        window_later   <= (window_later & ~captured) | (window_expired & ~current_left);
      end
      next_valid <= candidate != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (candidate[w]) next_window <= WBITS'(w);
    end
  end

  always_comb begin
    held = (drain_window == next_window) ? drain_bits : '0;
    if (timeout_valid && timeout_tag[8:5] == 4'(next_window)) held[timeout_tag[4:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_bits    <= '0;
      timeout_valid <= 1'b0;
      folds_owed    <= 1'b0;
    end else begin
      drain_bits    <= capture ? owed[32'(next_window) * WINDOW +: WINDOW] & ~held : drain_rest;
      if (load) timeout_valid <= drain_bits != '0;
      folds_owed    <= (window_current | window_later) != '0 || drain_bits != '0 || timeout_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) drain_window <= next_window;
    if (load) timeout_tag <= 9'({drain_window, drain_position});
  end

  // LOOKUP
  // A free in the same cycle is forwarded, so a second completion for a tag
  // that the first one freed is unexpected. A tick that finds the tag held
  // at age 2 skips it: the stamp is moved back in the next cycle, and until
  // then the skip is forwarded here and to the scanner.
  tag_state_t       lookup_state;
  logic [SBITS-1:0] lookup_age;
  logic             lookup_in_range;
  logic             live;

  assign lookup_in_range = 32'(lookup_tag) < NUM_TAGS;
  assign lookup_state    = lookup_in_range ? state[TBITS'(lookup_tag)] : PENDING;
  assign lookup_age      = epoch - (lookup_in_range ? stamp[TBITS'(lookup_tag)] : '0);
  assign live            = lookup_state == OUTSTANDING &&
                           (lookup_age < SBITS'(3) || (skip_pending && skip_tag == lookup_tag));

  always_ff @(posedge clk) begin
    lookup_outstanding <= lookup_valid && live && !(free_valid && free_tag == lookup_tag);
    skip_tag           <= lookup_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skip_pending <= 1'b0;
    end else begin
      skip_pending <= tick && lookup_valid && lookup_state == OUTSTANDING && lookup_age == SBITS'(2);
    end
  end

  // PORT DECODE
  // Each tag port is decoded once into a 32-way and a 16-way one-hot half,
  // and a tag's hit is one AND of the two.
  localparam int GROUPS = (NUM_TAGS + 15) / 16;

  function automatic logic [GROUPS-1:0] upper_hot(input logic valid, input logic [4:0] group);
    upper_hot = valid ? GROUPS'(64'(1) << group) : '0;
  endfunction

  function automatic logic [15:0] lower_hot(input logic [3:0] index);
    lower_hot = 16'(1) << index;
  endfunction

  logic [GROUPS-1:0] accept_upper;
  logic [15:0]       accept_lower;
  logic [GROUPS-1:0] free_upper;
  logic [15:0]       free_lower;
  logic [GROUPS-1:0] skip_upper;
  logic [15:0]       skip_lower;
  logic [GROUPS-1:0] fold_upper;
  logic [15:0]       fold_lower;
  logic [GROUPS-1:0] reserve_upper;
  logic [1:0][7:0] reserve_lower;

  assign accept_upper = upper_hot(accept_valid, accept_tag[8:4]);
  assign accept_lower = lower_hot(accept_tag[3:0]);
  assign free_upper   = upper_hot(free_valid, free_tag[8:4]);
  assign free_lower   = lower_hot(free_tag[3:0]);
  assign skip_upper   = upper_hot(skip_pending, skip_tag[8:4]);
  assign skip_lower   = lower_hot(skip_tag[3:0]);
  assign fold_upper   = upper_hot(timeout_take, timeout_tag[8:4]);
  assign fold_lower   = lower_hot(timeout_tag[3:0]);

  // A window holds two 16-tag groups, and each bank reserves one tag of it.
  always_comb begin
    reserve_upper = search_valid ? GROUPS'(64'(3) << {search_window, 1'b0}) : '0;
    for (int b = 0; b < 2; b++) begin
      reserve_lower[b] = reserve[b] ? 8'(1) << reserve_position[b][2:0] : '0;
    end
  end

  // TAG STATE
  // Ticks advance only the epoch, and a tag's age is the epoch minus its
  // stamp.
  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag
    logic reserve_hit;
    logic accept_hit;
    logic free_hit;
    logic skip_hit;
    logic fold_hit;
    logic out_hit;
    logic over_hit;

    assign reserve_hit = reserve_upper[t / 16] && reserve_position[t % 2][3] == ((t / 2) % 16 >= 8) &&
                         reserve_lower[t % 2][(t / 2) % 8];
    assign accept_hit  = accept_upper[t / 16] && accept_lower[t % 16];
    assign free_hit    = free_upper[t / 16] && free_lower[t % 16];
    assign skip_hit    = skip_upper[t / 16] && skip_lower[t % 16];
    assign fold_hit    = fold_upper[t / 16] && fold_lower[t % 16];
    assign out_hit     = state[t] == OUTSTANDING && stamp[t] == expiring_stamp && !skip_hit;
    assign over_hit    = window_hot[t / WINDOW] && expire_quarantine[t % WINDOW];

    assign expired[t] = out_hit;
    assign owed[t]    = state[t] == PENDING && stamp[t][0];

    always_ff @(posedge clk) begin
      if (rst) begin
        state[t] <= FREE;
      end else if (reserve_hit) begin
        state[t] <= PENDING;
      end else if (free_hit || over_hit || (quarantine_release && (state[t] == QUARANTINE || fold_hit))) begin
        state[t] <= FREE;
      end else if (accept_hit) begin
        state[t] <= OUTSTANDING;
      end else if (fold_hit) begin
        state[t] <= QUARANTINE;
      end else if (out_hit) begin
        state[t] <= PENDING;
      end
    end

    always_ff @(posedge clk) begin
      if (accept_hit || fold_hit) begin
        stamp[t] <= epoch_next;
      end else if (reserve_hit) begin
        stamp[t] <= '0;
      end else if (skip_hit) begin
        stamp[t] <= epoch - SBITS'(2);
      end else if (out_hit) begin
        stamp[t] <= SBITS'(1);
      end
    end
  end

  for (genvar t = NUM_TAGS; t < PADDED; t++) begin : g_padding
    assign expired[t] = 1'b0;
    assign owed[t]    = 1'b0;
  end

endmodule
