module pcr_time_base (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      time_incr,
  output logic [3:0][39:0] slice_now
);

  logic [31:0] incr;
  logic [55:0] now;

  // TIME_INCR comes from the axi domain on the synchronous 2:1 clock and is
  // retimed here without a reset, so that its value holds through a core reset
  always_ff @(posedge clk) begin
    incr <= time_incr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 56'd0;
    end else begin
      now <= now + {24'd0, incr};
    end
  end

  // spine repeaters, one per slice

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      slice_now[i] <= now[55:16];
    end
  end

endmodule
