// Single-port SRAM of 256 words of 34 bits, clocked only in the cycles that use it.
module crb_sram_256x34 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic         test_enable,
  input  logic [7:0]   addr,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  // The macro's clock pin draws its power on every edge, enabled or not. With its enable low the macro neither reads
  // nor writes, so the gate changes no result.
  logic macro_clk;

  crb_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x34 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in (addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
