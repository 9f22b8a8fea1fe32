module pcr_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q,
  input  logic test_en,
  input  logic test_in
);

  logic first;
  logic second;

  // the kit has no scan flop with an asynchronous reset, so the scan path
  // enters through this mux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= test_en ? test_in : d;
      second <= first;
    end
  end

  assign q = second;

endmodule
