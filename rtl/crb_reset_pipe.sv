// Reset pipeline for the top's own registers and the four slices.
module crb_reset_pipe #(
  parameter int DEPTH        = 6,   // registers from the pin to rst
  parameter int SLICE_STAGES = 2    // reset registers inside a slice
) (
  input  logic       clk,
  input  logic       core_rst_n,
  output logic       rst,
  output logic [3:0] slice_rst_n
);

  localparam int SLICE_TAP = DEPTH - 2 - SLICE_STAGES;

  logic [DEPTH-2:0] released;

  // PIPELINE
  // A low input clears every stage on the next edge, so reset asserts early everywhere and only the release is staged.
  always_ff @(posedge clk) begin
    released[0] <= core_rst_n;
    for (int i = 1; i < DEPTH - 1; i++) begin
      released[i] <= released[i-1] & released[0];
    end
  end

  // The reset register also samples the pin, so every register, the port registers included, clears on the
  // edge after a low sample and no port takes a transfer once the block is in reset.
  always_ff @(posedge clk) begin
    rst <= ~released[DEPTH-2] | ~released[0] | ~core_rst_n;
  end

  // SLICE RESETS
  // Each slice gets its own register, placed next to it. The tap is chosen so that the slices and the top
  // release on the same edge.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      slice_rst_n[s] <= released[SLICE_TAP] & released[0];
    end
  end

endmodule
