// Model of fakeregfile_128x64 that returns the new word to a read of the word written at the same edge.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] read_word;
  int unsigned same_word_reads = 0;
  int unsigned changed_reads   = 0;   // of those, reads whose word differs from the old word

  function automatic logic [63:0] same_word(logic [63:0] old_word, logic [63:0] data, logic [63:0] mask);
    return (old_word & ~mask) | (data & mask);
  endfunction

  // READ PORT
  // The write port is taken to have an edge whenever its enable is high at a read edge. That holds behind the
  // wrappers, whose gates pass a port's clock exactly in the cycles that enable it. Reading the write inputs here
  // rather than comparing edge times keeps the model free of races between the two ports' processes.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        read_word = same_word(memory[raddr_in], wdata_in, wmask_in);
        same_word_reads++;
        changed_reads += int'(read_word !== memory[raddr_in]);
      end else begin
        read_word = memory[raddr_in];
      end
      rdata_out <= read_word;
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  final begin
    $display("NOTE same_word_reads %m %0d changed %0d", same_word_reads, changed_reads);
  end

endmodule
