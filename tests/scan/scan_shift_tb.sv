`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime PERIOD = 10.0ns;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  pcr_top dut (
    .ref_clk       (1'b0),
    .scan_clk      (clk),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .ref_rst_n     (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ingress_valid (1'b0),
    .ingress_ready (),
    .ingress_data  (64'd0),
    .egress_valid  (),
    .egress_ready  (1'b0),
    .egress_data   (),
    .axi_awvalid   (1'b0),
    .axi_awready   (),
    .axi_awaddr    (12'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (),
    .axi_bready    (1'b0),
    .axi_bresp     (),
    .axi_arvalid   (1'b0),
    .axi_arready   (),
    .axi_araddr    (12'd0),
    .axi_rvalid    (),
    .axi_rready    (1'b0),
    .axi_rdata     (),
    .axi_rresp     (),
    .clk_core_out  (),
    .clk_axi_out   ()
  );
`else
  pcr_slice dut (
    .clk         (clk),
    .rst         (1'b0),
    .ins_valid   (1'b0),
    .ins_data    (64'd0),
    .ins_credit  (),
    .cfg_valid   (1'b0),
    .cfg_flow    (10'd0),
    .cfg_rate    (24'd0),
    .cfg_credit  (),
    .now         (40'd0),
    .rel_valid   (),
    .rel_data    (),
    .rel_time    (),
    .rel_credit  (1'b0),
    .evt_insert  (),
    .evt_release (),
    .evt_migrate (),
    .evt_clamp   (),
    .init_done   (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // an independent xorshift stream for every chain, so that swapped chains are told apart
  logic [31:0] state [CHAINS];

  initial begin
    int cycles;
    int trace;
    string path;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", path)) begin
      $fatal(1, "+cycles and +trace are required");
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", path);
    end
    $fdisplay(trace, "# written by tests/scan/scan_shift_tb.sv");
    $fdisplay(trace, "chains %0d cycles %0d", CHAINS, cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);
    end

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        scan_in[chain] = state[chain][0];
      end
      // each line holds the bits captured at the edge that ends the cycle and the bits seen before it, so a
      // chain of N flops repeats its input N lines later
      #(PERIOD / 4);
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
    end

    $fclose(trace);
    $finish;
  end

endmodule
