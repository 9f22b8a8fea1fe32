module release_sign #(
  parameter int BIT = 5
) (
  input logic [25:0] first,
  input logic [25:0] second
);

  logic [25:0] difference;
  logic [25:0] forced;

  assign difference = first - second;
  assign forced = difference | 26'(1) << BIT;

  always_comb begin
    assert (($signed(difference) < 0) == ($signed(forced) < 0));
  end

endmodule
