// Scan shift testbench: a walking one and a random pattern through every chain of a stitched netlist, with every
// memory clock pin required to rise at each shift edge.
`ifndef SCAN_TOP
`define SCAN_TOP crb_slice
`endif

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam time PERIOD = 10ns;  // shift at 100 MHz

  logic              core_clk   = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              scan_en    = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every other port is left open: with scan_en at 1 no flop reads its D input.
  `SCAN_TOP dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // MACRO CLOCK PINS
  // scripts/sim/scan_shift writes the include into its work folder. It declares MACRO_PINS, MACRO_SLOTS (at least 1),
  // macro_clock (each memory clock pin by hierarchical reference), macro_pin_name and macro_pin_class.
  `include "macro_clocks.svh"

  int shift_edges = 0;
  int macro_rises  [MACRO_SLOTS];
  int macro_missed [MACRO_SLOTS];
  int macro_first  [MACRO_SLOTS];

  for (genvar p = 0; p < MACRO_PINS; p++) begin : g_macro_clock
    always @(posedge macro_clock[p]) begin
      if (scan_en === 1'b1 && macro_clock[p] === 1'b1) begin
        macro_rises[p]++;
      end
    end
  end

  // The kit's gate latches ENA | SE while CLK is low, and scan_en is 1 from time 0 with the clock low until 5 ns, so
  // the first shift edge already passes. No edge is excused.
  initial begin
    int  counted [MACRO_SLOTS];
    bit  low     [MACRO_SLOTS];
    #1ns;
    for (int p = 0; p < MACRO_PINS; p++) begin
      low[p] = macro_clock[p] === 1'b0;
    end
    forever begin
      @(posedge core_clk);
      if (scan_en !== 1'b1) begin
        continue;
      end
      shift_edges++;
      #1ns;
      for (int p = 0; p < MACRO_PINS; p++) begin
        if (!low[p] || macro_clock[p] !== 1'b1 || macro_rises[p] != counted[p] + 1) begin
          macro_missed[p]++;
          if (macro_first[p] == 0) begin
            macro_first[p] = shift_edges;
          end
        end
        counted[p] = macro_rises[p];
      end
      @(negedge core_clk);
      #1ns;
      for (int p = 0; p < MACRO_PINS; p++) begin
        low[p] = macro_clock[p] === 1'b0;
      end
    end
  end

  // One line per macro type and clock pin, then the first pins that missed an edge.
  task automatic report_macro_clocks();
    string classes [$];
    string missed_list = "";
    int    missed_pins = 0;
    if (MACRO_PINS == 0) begin
      $error("macro clocks FAIL: no memory macro listed");
      return;
    end
    for (int p = 0; p < MACRO_PINS; p++) begin
      if (!(macro_pin_class[p] inside {classes})) begin
        classes.push_back(macro_pin_class[p]);
      end
    end
    foreach (classes[k]) begin
      int pins = 0;
      int fewest = -1;
      int most = 0;
      int missed = 0;
      for (int p = 0; p < MACRO_PINS; p++) begin
        if (macro_pin_class[p] != classes[k]) begin
          continue;
        end
        pins++;
        if (fewest < 0 || macro_rises[p] < fewest) begin
          fewest = macro_rises[p];
        end
        if (macro_rises[p] > most) begin
          most = macro_rises[p];
        end
        if (macro_missed[p] > 0) begin
          missed++;
        end
      end
      $display("macro clocks %s pins %0d edges %0d rose %0d to %0d missed %0d", classes[k], pins, shift_edges,
               fewest, most, missed);
    end
    for (int p = 0; p < MACRO_PINS; p++) begin
      if (macro_missed[p] > 0) begin
        if (missed_pins < 4) begin
          missed_list = {missed_list, missed_pins > 0 ? ", " : "",
                         $sformatf("%s (missed %0d of %0d edges, first at edge %0d)", macro_pin_name[p],
                                   macro_missed[p], shift_edges, macro_first[p])};
        end
        missed_pins++;
      end
    end
    if (shift_edges == 0) begin
      $error("macro clocks FAIL: no shift edge counted");
    end else if (missed_pins > 0) begin
      $error("macro clocks FAIL: %0d of %0d pins missed shift edges: %s", missed_pins, MACRO_PINS, missed_list);
    end else begin
      $display("macro clocks PASS");
    end
  endtask

  int          expected_length [CHAINS];
  int          expected_invert [CHAINS];
  int          measured_length [CHAINS];
  logic        settled [CHAINS];
  bit          history [CHAINS][$];
  int          longest = 0;
  int          flush   = 0;
  int          errors  = 0;
  int unsigned seed    = 1;

  // Inputs change 2 ns after the rising edge, outputs are read 2 ns before the next one, so that a lockup latch
  // (open while the clock is low) has passed its bit.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(posedge core_clk);
    #2ns;
    scan_in = bits;
    #(PERIOD - 4ns);
    seen = scan_out;
  endtask

  initial begin
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] seen;

    // EXPECTED CHAINS
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), expected_length[c]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", c), expected_invert[c])) begin
        $fatal(1, "no +length_%0d or +invert_%0d", c, c);
      end
      if (expected_length[c] > longest) begin
        longest = expected_length[c];
      end
    end
    if ($value$plusargs("longest=%d", flush) && flush > longest) begin
      longest = flush;
    end
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    // FLUSH WITH ZEROS
    // Every chain must settle to 0, or to 1 when it inverts an odd number of times.
    for (int t = 0; t < longest + 8; t++) begin
      shift('0, seen);
    end
    for (int c = 0; c < CHAINS; c++) begin
      settled[c] = seen[c];
      if (seen[c] !== 1'(expected_invert[c])) begin
        $error("chain %0d: after flushing zeros scan_out is %b, %0d expected", c, seen[c], expected_invert[c]);
        errors++;
      end
    end

    // WALKING ONE
    for (int c = 0; c < CHAINS; c++) begin
      measured_length[c] = -1;
    end
    for (int t = 0; t < longest + 8; t++) begin
      shift(t == 0 ? '1 : '0, seen);
      for (int c = 0; c < CHAINS; c++) begin
        if (seen[c] !== settled[c] && measured_length[c] < 0) begin
          measured_length[c] = t;
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan chain %0d length %0d invert %0d", c, measured_length[c], expected_invert[c]);
      if (measured_length[c] != expected_length[c]) begin
        $error("chain %0d: the walking one came out after %0d shifts, %0d expected", c, measured_length[c],
               expected_length[c]);
        errors++;
      end
    end

    // RANDOM PATTERN
    // Bit t out must be bit t - length in, inverted where the chain inverts.
    for (int t = 0; t < 2 * longest + 8; t++) begin
      bits = CHAINS'($urandom());
      shift(bits, seen);
      for (int c = 0; c < CHAINS; c++) begin
        history[c].push_back(bits[c]);
        if (t >= expected_length[c]) begin
          if (seen[c] !== (history[c][t - expected_length[c]] ^ 1'(expected_invert[c]))) begin
            if (errors < 40) begin
              $error("chain %0d: shift %0d of the random pattern reads %b", c, t, seen[c]);
            end
            errors++;
          end
        end
      end
    end

    if (errors == 0) begin
      $display("scan shift PASS");
    end else begin
      $error("scan shift FAIL: %0d errors", errors);
    end
    report_macro_clocks();
    $finish;
  end

endmodule
