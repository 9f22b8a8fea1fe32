module pcr_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  evt_insert,
  input  logic [3:0]  evt_release,
  input  logic [3:0]  evt_migrate,
  input  logic [3:0]  evt_clamp,
  input  logic        accepted,
  input  logic        sent,
  input  logic        core_ready,
  input  logic        rd_req,
  input  logic [4:0]  rd_index,
  output logic        rd_done,
  output logic [31:0] rd_data
);

  localparam int COUNTERS = 18;

  logic [COUNTERS-1:0]            event_q;
  logic [COUNTERS-1:0][31:0]      counter;
  logic [31:0]                    selected;

  // event registers, in register map order: four per slice, then the ports

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        event_q[4*n] <= evt_insert[n];
        event_q[4*n+1] <= evt_release[n];
        event_q[4*n+2] <= evt_migrate[n];
        event_q[4*n+3] <= evt_clamp[n];
      end
      event_q[16] <= accepted;
      event_q[17] <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (event_q[i]) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // read port toward the axi domain

  always_comb begin
    selected = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (rd_index == 5'(i)) begin
        selected = counter[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_done <= 1'b0;
      rd_data <= 32'd0;
    end else if (!rd_req) begin
      rd_done <= 1'b0;
    end else if (!rd_done && core_ready) begin
      rd_done <= 1'b1;
      rd_data <= selected;
    end
  end

endmodule
