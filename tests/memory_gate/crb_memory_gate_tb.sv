`timescale 1ns/1ps

module crb_memory_gate_tb;

  logic         clk = 1'b0;
  logic         test_enable = 1'b0;

  always #0.5 clk = ~clk;

  // SINGLE-PORT WRAPPERS
  // The 64-word memories share one stream of enables, addresses and data; the 256-word memory has its own.
  logic         enable = 1'b0;
  logic         write_enable = 1'b0;
  logic [5:0]   addr = '0;
  logic [27:0]  narrow_write_data = '0;
  logic [27:0]  narrow_read_data;
  logic [255:0] wide_write_data = '0;
  logic [255:0] wide_read_data;
  logic         deep_enable = 1'b0;
  logic         deep_write_enable = 1'b0;
  logic [7:0]   deep_addr = '0;
  logic [33:0]  deep_write_data = '0;
  logic [33:0]  deep_read_data;

  crb_sram_64x28 u_narrow (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .test_enable  (test_enable),
    .addr         (addr),
    .write_data   (narrow_write_data),
    .read_data    (narrow_read_data)
  );

  crb_sram_64x256 u_wide (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .test_enable  (test_enable),
    .addr         (addr),
    .write_data   (wide_write_data),
    .read_data    (wide_read_data)
  );

  crb_sram_256x34 u_deep (
    .clk          (clk),
    .enable       (deep_enable),
    .write_enable (deep_write_enable),
    .test_enable  (test_enable),
    .addr         (deep_addr),
    .write_data   (deep_write_data),
    .read_data    (deep_read_data)
  );

  // REGISTER FILE WRAPPERS
  // Each port has its own random enable and address, so reads and writes come alone, together, and together on the
  // same address.
  logic         rf128_read_enable = 1'b0;
  logic [6:0]   rf128_read_addr = '0;
  logic [63:0]  rf128_read_data;
  logic         rf128_write_enable = 1'b0;
  logic [6:0]   rf128_write_addr = '0;
  logic [63:0]  rf128_write_data = '0;
  logic         rf64_read_enable = 1'b0;
  logic [5:0]   rf64_read_addr = '0;
  logic [63:0]  rf64_read_data;
  logic         rf64_write_enable = 1'b0;
  logic [5:0]   rf64_write_addr = '0;
  logic [63:0]  rf64_write_data = '0;
  logic [63:0]  rf64_write_mask = '0;

  crb_sram_rf128x64 u_rf128 (
    .clk          (clk),
    .test_enable  (test_enable),
    .write_enable (rf128_write_enable),
    .write_addr   (rf128_write_addr),
    .write_data   (rf128_write_data),
    .read_enable  (rf128_read_enable),
    .read_addr    (rf128_read_addr),
    .read_data    (rf128_read_data)
  );

  crb_sram_rf64x64 u_rf64 (
    .clk          (clk),
    .test_enable  (test_enable),
    .write_enable (rf64_write_enable),
    .write_addr   (rf64_write_addr),
    .write_data   (rf64_write_data),
    .write_mask   (rf64_write_mask),
    .read_enable  (rf64_read_enable),
    .read_addr    (rf64_read_addr),
    .read_data    (rf64_read_data)
  );

  // MACRO CLOCK EDGES
  // Counted at each clock pin of each macro.
  localparam int PINS = 7;
  localparam int NARROW_CLK = 0;
  localparam int WIDE_CLK = 1;
  localparam int DEEP_CLK = 2;
  localparam int RF128_RCLK = 3;
  localparam int RF128_WCLK = 4;
  localparam int RF64_RCLK = 5;
  localparam int RF64_WCLK = 6;

  string pin_names [PINS];
  int    edges [PINS];

  initial begin
    pin_names[NARROW_CLK] = "64x28_clk";
    pin_names[WIDE_CLK]   = "64x256_clk";
    pin_names[DEEP_CLK]   = "256x34_clk";
    pin_names[RF128_RCLK] = "rf128x64_rclk";
    pin_names[RF128_WCLK] = "rf128x64_wclk";
    pin_names[RF64_RCLK]  = "rf64x64_rclk";
    pin_names[RF64_WCLK]  = "rf64x64_wclk";
    for (int p = 0; p < PINS; p++) begin
      edges[p] = 0;
    end
  end

  always @(posedge u_narrow.u_macro.clk) edges[NARROW_CLK]++;
  always @(posedge u_wide.u_macro.clk) edges[WIDE_CLK]++;
  always @(posedge u_deep.u_macro.clk) edges[DEEP_CLK]++;
  always @(posedge u_rf128.u_macro.rclk) edges[RF128_RCLK]++;
  always @(posedge u_rf128.u_macro.wclk) edges[RF128_WCLK]++;
  always @(posedge u_rf64.u_macro.rclk) edges[RF64_RCLK]++;
  always @(posedge u_rf64.u_macro.wclk) edges[RF64_WCLK]++;

  // REFERENCE MEMORIES
  // A register file read of the word written at the same edge returns the old word, as in the macros.
  logic [27:0]  narrow_words [64];
  logic [255:0] wide_words [64];
  logic [33:0]  deep_words [256];
  logic [63:0]  rf128_words [128];
  logic [63:0]  rf64_words [64];
  logic [27:0]  narrow_expected;
  logic [255:0] wide_expected;
  logic [33:0]  deep_expected;
  logic [63:0]  rf128_expected;
  logic [63:0]  rf64_expected;
  logic         read_done = 1'b0;
  logic         deep_read_done = 1'b0;
  logic         rf128_read_done = 1'b0;
  logic         rf64_read_done = 1'b0;

  always @(posedge clk) begin
    if (enable) begin
      if (write_enable) begin
        narrow_words[addr] <= narrow_write_data;
        wide_words[addr]   <= wide_write_data;
      end else begin
        narrow_expected <= narrow_words[addr];
        wide_expected   <= wide_words[addr];
        read_done       <= 1'b1;
      end
    end
    if (deep_enable) begin
      if (deep_write_enable) begin
        deep_words[deep_addr] <= deep_write_data;
      end else begin
        deep_expected  <= deep_words[deep_addr];
        deep_read_done <= 1'b1;
      end
    end
    if (rf128_read_enable) begin
      rf128_expected  <= rf128_words[rf128_read_addr];
      rf128_read_done <= 1'b1;
    end
    if (rf128_write_enable) begin
      rf128_words[rf128_write_addr] <= rf128_write_data;
    end
    if (rf64_read_enable) begin
      rf64_expected  <= rf64_words[rf64_read_addr];
      rf64_read_done <= 1'b1;
    end
    if (rf64_write_enable) begin
      rf64_words[rf64_write_addr] <= (rf64_words[rf64_write_addr] & ~rf64_write_mask)
                                   | (rf64_write_data & rf64_write_mask);
    end
  end

  // STIMULUS AND CHECKS
  // Inputs change on the falling edge. Half a cycle after each rising edge each macro clock pin must have seen an edge
  // exactly when its port's enable or the test enable was high at it, and every read must return the reference word
  // with no unknown bit.
  // The first cycles of each memory write every word, and a register file reads only written words meanwhile.
  int   cycles = 0;
  int   enabled_cycles [PINS];
  int   edges_before [PINS];
  logic expect_edge [PINS];
  int   errors = 0;
  int   edge_errors [PINS];
  int   read_errors [5];
  string memory_names [5] = '{"64x28", "64x256", "256x34", "rf128x64", "rf64x64"};
  int   rf128_same_address = 0;
  int   rf64_same_address = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR in cycle %0d: %s", cycles, message);
    end
  endtask

  initial begin
    for (int p = 0; p < PINS; p++) begin
      enabled_cycles[p] = 0;
      edge_errors[p]    = 0;
    end
    for (int m = 0; m < 5; m++) begin
      read_errors[m] = 0;
    end
    for (int a = 0; a < 64; a++) begin
      narrow_words[a] = '0;
      wide_words[a]   = '0;
      rf64_words[a]   = '0;
    end
    for (int a = 0; a < 256; a++) begin
      deep_words[a] = '0;
    end
    for (int a = 0; a < 128; a++) begin
      rf128_words[a] = '0;
    end
    @(negedge clk);
    repeat (4000) begin
      // A stretch in mode shift, where the test enable passes the clock whatever the enable.
      test_enable       = cycles >= 2500 && cycles < 2700;
      enable            = $urandom_range(99) < 30 || cycles < 64;
      write_enable      = cycles < 64 ? 1'b1 : $urandom_range(1) == 1;
      addr              = cycles < 64 ? 6'(cycles) : 6'($urandom_range(63));
      narrow_write_data = 28'($urandom);
      wide_write_data   = {8{$urandom}};

      deep_enable       = $urandom_range(99) < 30 || cycles < 256;
      deep_write_enable = cycles < 256 ? 1'b1 : $urandom_range(1) == 1;
      deep_addr         = cycles < 256 ? 8'(cycles) : 8'($urandom_range(255));
      deep_write_data   = {$urandom, $urandom};

      rf128_write_enable = $urandom_range(99) < 40 || cycles < 128;
      rf128_write_addr   = cycles < 128 ? 7'(cycles) : 7'($urandom_range(127));
      rf128_write_data   = {$urandom, $urandom};
      rf128_read_enable  = $urandom_range(99) < 40 && cycles > 0;
      if (cycles < 128) begin
        rf128_read_addr = 7'($urandom_range(cycles > 0 ? cycles - 1 : 0));
      end else if ($urandom_range(3) == 0) begin
        rf128_read_addr = rf128_write_addr;
      end else begin
        rf128_read_addr = 7'($urandom_range(127));
      end

      rf64_write_enable = $urandom_range(99) < 40 || cycles < 64;
      rf64_write_addr   = cycles < 64 ? 6'(cycles) : 6'($urandom_range(63));
      rf64_write_data   = {$urandom, $urandom};
      rf64_write_mask   = cycles < 64 ? {64{1'b1}} : {$urandom, $urandom};
      rf64_read_enable  = $urandom_range(99) < 40 && cycles > 0;
      if (cycles < 64) begin
        rf64_read_addr = 6'($urandom_range(cycles > 0 ? cycles - 1 : 0));
      end else if ($urandom_range(3) == 0) begin
        rf64_read_addr = rf64_write_addr;
      end else begin
        rf64_read_addr = 6'($urandom_range(63));
      end

      if (rf128_read_enable && rf128_write_enable && rf128_read_addr == rf128_write_addr) begin
        rf128_same_address++;
      end
      if (rf64_read_enable && rf64_write_enable && rf64_read_addr == rf64_write_addr) begin
        rf64_same_address++;
      end

      expect_edge[NARROW_CLK] = enable | test_enable;
      expect_edge[WIDE_CLK]   = enable | test_enable;
      expect_edge[DEEP_CLK]   = deep_enable | test_enable;
      expect_edge[RF128_RCLK] = rf128_read_enable | test_enable;
      expect_edge[RF128_WCLK] = rf128_write_enable | test_enable;
      expect_edge[RF64_RCLK]  = rf64_read_enable | test_enable;
      expect_edge[RF64_WCLK]  = rf64_write_enable | test_enable;
      for (int p = 0; p < PINS; p++) begin
        edges_before[p] = edges[p];
      end

      @(negedge clk);
      cycles++;

      for (int p = 0; p < PINS; p++) begin
        if (expect_edge[p]) begin
          enabled_cycles[p]++;
        end
        if (edges[p] - edges_before[p] != int'(expect_edge[p])) begin
          edge_errors[p]++;
          report($sformatf("%s: enable or test_enable %b (test_enable %b), macro clock edges %0d", pin_names[p],
                           expect_edge[p], test_enable, edges[p] - edges_before[p]));
        end
      end
      if (read_done && (narrow_read_data !== narrow_expected || $isunknown(narrow_read_data))) begin
        read_errors[0]++;
        report($sformatf("64x28 read data %h, expected %h", narrow_read_data, narrow_expected));
      end
      if (read_done && (wide_read_data !== wide_expected || $isunknown(wide_read_data))) begin
        read_errors[1]++;
        report($sformatf("64x256 read data %h, expected %h", wide_read_data, wide_expected));
      end
      if (deep_read_done && (deep_read_data !== deep_expected || $isunknown(deep_read_data))) begin
        read_errors[2]++;
        report($sformatf("256x34 read data %h, expected %h", deep_read_data, deep_expected));
      end
      if (rf128_read_done && (rf128_read_data !== rf128_expected || $isunknown(rf128_read_data))) begin
        read_errors[3]++;
        report($sformatf("rf128x64 read data %h, expected %h", rf128_read_data, rf128_expected));
      end
      if (rf64_read_done && (rf64_read_data !== rf64_expected || $isunknown(rf64_read_data))) begin
        read_errors[4]++;
        report($sformatf("rf64x64 read data %h, expected %h", rf64_read_data, rf64_expected));
      end
    end
    $display("FIGURE memory_gate_cycles %0d", cycles);
    for (int p = 0; p < PINS; p++) begin
      $display("FIGURE memory_gate_%s enabled_cycles %0d edges %0d", pin_names[p], enabled_cycles[p], edges[p]);
    end
    $display("FIGURE memory_gate_rf128x64_same_address_cycles %0d", rf128_same_address);
    $display("FIGURE memory_gate_rf64x64_same_address_cycles %0d", rf64_same_address);
    for (int p = 0; p < PINS; p++) begin
      if (edge_errors[p] != 0) begin
        $display("ERROR total %s: %0d cycles with a wrong edge count", pin_names[p], edge_errors[p]);
      end
    end
    for (int m = 0; m < 5; m++) begin
      if (read_errors[m] != 0) begin
        $display("ERROR total %s: %0d cycles with wrong read data", memory_names[m], read_errors[m]);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
