module pcr_time_base (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      time_incr,
  output logic [3:0][39:0] slice_now
);

  logic [31:0] incr;
  logic [31:0] now_low;
  logic        carry;
  logic [23:0] now_high;
  logic [23:0] high_sum;

  // TIME_INCR comes from the axi domain on the synchronous 2:1 clock and is
  // retimed here without a reset, so that its value holds through a core reset
  always_ff @(posedge clk) begin
    incr <= time_incr;
  end

  // now in two parts
  // the carry out of the low 32 bits is added into the high part one cycle
  // later, so now is {now_high, now_low} plus the pending carry at bit 32

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_low <= 32'd0;
      carry <= 1'b0;
      now_high <= 24'd0;
    end else begin
      {carry, now_low} <= {1'b0, now_low} + {1'b0, incr};
      now_high <= high_sum;
    end
  end

  assign high_sum = now_high + {23'd0, carry};

  // spine repeaters, one per slice

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      slice_now[i] <= {high_sum, now_low[31:16]};
    end
  end

endmodule
