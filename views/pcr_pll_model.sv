`timescale 1ns/1ps

module pcr_pll #(
  parameter int LOCK_CYCLES = 32
) (
  input  logic       ref_clk,
  input  logic       reset,
  input  logic [7:0] fb_div,
  input  logic [3:0] out_div,
  output logic       clk_core,
  output logic       clk_axi,
  output logic       lock
);

  localparam realtime REF_PERIOD = 10.0ns;

  logic    running;
  logic    core_wave;
  logic    axi_wave;
  int      ref_count;
  realtime half_period;

  // the dividers are taken while reset is high, as the real block does
  always @(reset, fb_div, out_div) begin
    if (reset) begin
      if (fb_div != 8'd0 && out_div != 4'd0) begin
        half_period = REF_PERIOD * out_div / (2.0 * fb_div);
      end else begin
        half_period = 0.0;
      end
    end
  end

  // lock a fixed number of reference cycles after reset falls; a zero
  // divider never locks
  always @(posedge ref_clk or posedge reset) begin
    if (reset) begin
      ref_count <= 0;
      lock <= 1'b0;
    end else if (ref_count < LOCK_CYCLES) begin
      ref_count <= ref_count + 1;
    end else if (half_period > 0.0) begin
      lock <= 1'b1;
    end
  end

  assign running = lock & ~reset;

  always begin
    core_wave = 1'b0;
    axi_wave = 1'b0;
    wait (running);
    while (running) begin
      // a start from a random state can find lock high with no divider taken yet
      #(half_period > 0.0 ? half_period : REF_PERIOD);
      if (running) begin
        core_wave = ~core_wave;
        if (core_wave) begin
          axi_wave = ~axi_wave;
        end
      end
    end
  end

  // both outputs fall at once when reset rises, which can cut a pulse short
  assign clk_core = core_wave & running;
  assign clk_axi = axi_wave & running;

endmodule
