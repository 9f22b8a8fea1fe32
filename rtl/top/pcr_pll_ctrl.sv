module pcr_pll_ctrl (
  input  logic        clk_ref,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        clk_axi,
  input  logic        axi_sync_rst_n,
  input  logic        lock,
  output logic        pll_reset,
  output logic [7:0]  fb_div,
  output logic [3:0]  out_div,
  output logic        hold,
  output logic        core_run,
  output logic        axi_run,
  input  logic        core_running,
  input  logic        axi_running,
  input  logic        div_toggle,
  input  logic        div_write,
  input  logic [11:0] div_wdata,
  input  logic [1:0]  div_wstrb,
  output logic        div_ack_toggle,
  output logic [11:0] div_rdata,
  output logic        lock_axi
);

  typedef enum logic [2:0] {
    PLL_RESET,
    WAIT_LOCK,
    OPEN_AXI,
    OPEN_CORE,
    RUN,
    WAIT_STOP,
    STOP
  } state_t;

  state_t     state;
  logic [3:0] count;
  logic       reset_q;
  logic       hold_q;
  logic       lock_ref;
  logic       core_ack;
  logic       axi_ack;
  logic       request_ref;
  logic       ack_toggle;
  logic       request;
  logic       accept_read;
  logic       accept_write;
  logic [7:0] fb_next;
  logic [3:0] out_next;

  // synchronizers into the reference domain

  pcr_sync u_lock_sync (
    .clk   (clk_ref),
    .rst_n (sync_rst_n),
    .d     (lock),
    .q     (lock_ref)
  );

  pcr_sync u_core_ack_sync (
    .clk   (clk_ref),
    .rst_n (sync_rst_n),
    .d     (core_running),
    .q     (core_ack)
  );

  pcr_sync u_axi_ack_sync (
    .clk   (clk_ref),
    .rst_n (sync_rst_n),
    .d     (axi_running),
    .q     (axi_ack)
  );

  pcr_sync u_request_sync (
    .clk   (clk_ref),
    .rst_n (sync_rst_n),
    .d     (div_toggle),
    .q     (request_ref)
  );

  // divider requests
  // reads are answered in every state, writes only while the clocks run

  assign request = request_ref != ack_toggle;
  assign accept_read = request & ~div_write;
  assign accept_write = request & div_write & (state == RUN);

  assign fb_next = div_wstrb[0] ? div_wdata[7:0] : fb_div;
  assign out_next = div_wstrb[1] ? div_wdata[11:8] : out_div;

  always_ff @(posedge clk_ref) begin
    if (!rst_n) begin
      fb_div <= 8'd18;
      out_div <= 4'd2;
      ack_toggle <= 1'b0;
      div_rdata <= 12'd0;
    end else if (accept_write) begin
      fb_div <= fb_next;
      out_div <= out_next;
      ack_toggle <= ~ack_toggle;
      div_rdata <= {out_next, fb_next};
    end else if (accept_read) begin
      ack_toggle <= ~ack_toggle;
      div_rdata <= {out_div, fb_div};
    end
  end

  // lock and relock sequence

  always_ff @(posedge clk_ref) begin
    if (!rst_n) begin
      state <= PLL_RESET;
      count <= 4'd0;
      reset_q <= 1'b1;
      core_run <= 1'b0;
      axi_run <= 1'b0;
    end else begin
      case (state)
        PLL_RESET: begin
          count <= count + 4'd1;
          if (count == 4'd3) begin
            reset_q <= 1'b0;
            state <= WAIT_LOCK;
          end
        end
        WAIT_LOCK: begin
          if (lock_ref) begin
            axi_run <= 1'b1;
            state <= OPEN_AXI;
          end
        end
        OPEN_AXI: begin
          if (axi_ack) begin
            core_run <= 1'b1;
            state <= OPEN_CORE;
          end
        end
        OPEN_CORE: begin
          if (core_ack) begin
            state <= RUN;
          end
        end
        RUN: begin
          count <= 4'd0;
          if (accept_write) begin
            state <= WAIT_STOP;
          end
        end
        WAIT_STOP: begin
          count <= count + 4'd1;
          if (count == 4'd15) begin
            core_run <= 1'b0;
            axi_run <= 1'b0;
            state <= STOP;
          end
        end
        STOP: begin
          if (!core_ack && !axi_ack) begin
            count <= 4'd0;
            reset_q <= 1'b1;
            state <= PLL_RESET;
          end
        end
        default: begin
          state <= PLL_RESET;
        end
      endcase
    end
  end

  // core and axi reset hold
  // set asynchronously by the reference reset, so that the domain
  // synchronizers load the reset value from the moment it is asserted

  always_ff @(posedge clk_ref or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      hold_q <= 1'b1;
    end else if (!rst_n) begin
      hold_q <= 1'b1;
    end else if (state == WAIT_LOCK && lock_ref) begin
      hold_q <= 1'b0;
    end
  end

  assign hold = hold_q;

  // the reference reset reaches the pll at once, without waiting for a
  // reference clock edge
  assign pll_reset = reset_q | ~rst_n;

  // synchronizers into the axi domain

  pcr_sync u_ack_sync (
    .clk   (clk_axi),
    .rst_n (axi_sync_rst_n),
    .d     (ack_toggle),
    .q     (div_ack_toggle)
  );

  pcr_sync u_lock_axi_sync (
    .clk   (clk_axi),
    .rst_n (axi_sync_rst_n),
    .d     (lock),
    .q     (lock_axi)
  );

endmodule
