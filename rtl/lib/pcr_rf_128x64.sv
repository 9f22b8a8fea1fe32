module pcr_rf_128x64 (
  input  logic        clk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic [63:0] macro_rdata;
  logic [63:0] bypass_data;
  logic [63:0] bypass_mask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  // the macro returns the old word on a read of the word being written, so the written bits are merged here
  always_ff @(posedge clk) begin
    if (re) begin
      bypass_data <= wdata;
      bypass_mask <= we && raddr == waddr ? wmask : 64'd0;
    end
  end

  assign rdata = (macro_rdata & ~bypass_mask) | (bypass_data & bypass_mask);

endmodule
