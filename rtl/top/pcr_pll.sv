/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
module pcr_pll (
  input  logic       ref_clk,
  input  logic       reset,
  input  logic [7:0] fb_div,
  input  logic [3:0] out_div,
  output logic       clk_core,
  output logic       clk_axi,
  output logic       lock
);

endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
