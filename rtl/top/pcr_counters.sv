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
  logic [COUNTERS-1:0][15:0]      count_low;
  logic [COUNTERS-1:0]            carry;
  logic [COUNTERS-1:0][15:0]      count_high;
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

  // counters in two halves
  // the carry out of the low half reaches the high half one cycle later, so a
  // count is {count_high + carry, count_low}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= '0;
      carry <= '0;
      count_high <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        carry[i] <= event_q[i] & (&count_low[i]);
        count_high[i] <= count_high[i] + {15'd0, carry[i]};
        if (event_q[i]) begin
          count_low[i] <= count_low[i] + 16'd1;
        end
      end
    end
  end

  // read port toward the axi domain

  always_comb begin
    selected = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (rd_index == 5'(i)) begin
        selected = {count_high[i] + {15'd0, carry[i]}, count_low[i]};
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
