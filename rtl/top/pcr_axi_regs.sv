module pcr_axi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        incr_rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic [31:0] time_incr,
  input  logic        core_ready,
  output logic        cfg_req,
  output logic [11:0] cfg_flow,
  output logic [23:0] cfg_rate,
  input  logic        cfg_taken,
  input  logic        cfg_done,
  output logic        rd_req,
  output logic [4:0]  rd_index,
  input  logic        rd_done,
  input  logic [31:0] rd_data,
  output logic        div_toggle,
  output logic        div_write,
  output logic [11:0] div_wdata,
  output logic [1:0]  div_wstrb,
  input  logic        div_ack_toggle,
  input  logic [11:0] div_rdata,
  input  logic        pll_lock
);

  // "PCR" in [31:8], and the revision in [7:0]: 0x01 up to release 2.0, 0x02 in release 2.1, 0x03 from release 3.0
  localparam logic [31:0] ID_VALUE = 32'h5043_5203;
  localparam logic [31:0] TIME_INCR_RESET = 32'h011C_71C7;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_CORE,
    WRITE_REF,
    READ_CORE,
    READ_REF,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  typedef enum logic [2:0] {
    REG_NONE,
    REG_ID,
    REG_STATUS,
    REG_TIME_INCR,
    REG_RATE_TIME,
    REG_RATE_FLOW,
    REG_PLL_DIV,
    REG_COUNTER
  } register_t;

  state_t state;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        aw_xfer;
  logic        w_xfer;
  logic        ar_xfer;
  logic        b_xfer;
  logic        r_xfer;
  logic        aw_have;
  logic        w_have;
  logic        ar_have;
  logic        aw_have_next;
  logic        w_have_next;
  logic        ar_have_next;
  logic [11:0] awaddr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [11:0] araddr_q;

  register_t   write_reg;
  register_t   read_reg;
  logic [23:0] rate_time;
  logic        div_toggle_q;
  logic        div_issued;
  logic        div_pending;
  logic        write_time_incr;
  logic        div_issue;

  // address decode

  function automatic register_t decode(input logic [11:0] addr);
    register_t found;
    found = REG_NONE;
    case (addr[11:2])
      10'h000: found = REG_ID;
      10'h001: found = REG_STATUS;
      10'h002: found = REG_TIME_INCR;
      10'h004: found = REG_RATE_TIME;
      10'h005: found = REG_RATE_FLOW;
      10'h008: found = REG_PLL_DIV;
      default: begin
        if (addr[11:7] == 5'b00010 && addr[6:2] < 5'd18) begin
          found = REG_COUNTER;
        end
      end
    endcase
    if (addr[1:0] != 2'd0) begin
      found = REG_NONE;
    end
    return found;
  endfunction

  assign write_reg = decode(awaddr_q);
  assign read_reg = decode(araddr_q);

  // channel handshakes
  // The pins fall as soon as the reset is asserted. The slave's own view of a
  // transfer follows the registered reset, so it differs from the pins only in
  // the cycle after an assertion, and what it takes then is cleared at the next
  // edge.

  assign axi_awready = awready_q & port_rst_n;
  assign axi_wready = wready_q & port_rst_n;
  assign axi_arready = arready_q & port_rst_n;
  assign axi_bvalid = bvalid_q & port_rst_n;
  assign axi_rvalid = rvalid_q & port_rst_n;

  assign aw_xfer = axi_awvalid & awready_q & rst_n;
  assign w_xfer = axi_wvalid & wready_q & rst_n;
  assign ar_xfer = axi_arvalid & arready_q & rst_n;
  assign b_xfer = bvalid_q & rst_n & axi_bready;
  assign r_xfer = rvalid_q & rst_n & axi_rready;

  assign aw_have_next = (aw_have | aw_xfer) & ~b_xfer;
  assign w_have_next = (w_have | w_xfer) & ~b_xfer;
  assign ar_have_next = (ar_have | ar_xfer) & ~r_xfer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_have <= 1'b0;
      w_have <= 1'b0;
      ar_have <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_have <= aw_have_next;
      w_have <= w_have_next;
      ar_have <= ar_have_next;
      awready_q <= ~aw_have_next;
      wready_q <= ~w_have_next;
      arready_q <= ~ar_have_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_xfer) begin
      awaddr_q <= axi_awaddr;
    end
    if (w_xfer) begin
      wdata_q <= axi_wdata;
      wstrb_q <= axi_wstrb;
    end
    if (ar_xfer) begin
      araddr_q <= axi_araddr;
    end
  end

  // transaction sequence
  // a write whose address and data are both held goes ahead of a held read

  assign div_pending = div_toggle_q != div_ack_toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      axi_bresp <= OKAY;
      axi_rresp <= OKAY;
      axi_rdata <= 32'd0;
      rate_time <= 24'd0;
      cfg_req <= 1'b0;
      rd_req <= 1'b0;
      div_issued <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (aw_have && w_have) begin
            axi_bresp <= OKAY;
            state <= WRITE_RESPONSE;
            case (write_reg)
              REG_TIME_INCR: begin
              end
              REG_RATE_TIME: begin
                for (int b = 0; b < 3; b++) begin
                  if (wstrb_q[b]) begin
                    rate_time[8*b +: 8] <= wdata_q[8*b +: 8];
                  end
                end
              end
              REG_RATE_FLOW: begin
                if (core_ready) begin
                  state <= WRITE_CORE;
                end else begin
                  axi_bresp <= SLVERR;
                end
              end
              REG_PLL_DIV: begin
                state <= WRITE_REF;
              end
              REG_NONE: begin
                axi_bresp <= DECERR;
              end
              default: begin
                axi_bresp <= SLVERR;
              end
            endcase
          end else if (ar_have) begin
            axi_rresp <= OKAY;
            axi_rdata <= 32'd0;
            state <= READ_RESPONSE;
            case (read_reg)
              REG_ID: begin
                axi_rdata <= ID_VALUE;
              end
              REG_STATUS: begin
                axi_rdata <= {29'd0, cfg_req | cfg_taken, core_ready, pll_lock};
              end
              REG_TIME_INCR: begin
                axi_rdata <= time_incr;
              end
              REG_RATE_TIME: begin
                axi_rdata <= {8'd0, rate_time};
              end
              REG_RATE_FLOW: begin
              end
              REG_PLL_DIV: begin
                state <= READ_REF;
              end
              REG_COUNTER: begin
                if (core_ready) begin
                  state <= READ_CORE;
                end else begin
                  axi_rresp <= SLVERR;
                end
              end
              default: begin
                axi_rresp <= DECERR;
              end
            endcase
          end
        end

        // rate commit toward the core
        // a core reset during the wait shows as core_ready falling and ends
        // the write with SLVERR
        WRITE_CORE: begin
          if (!cfg_req) begin
            if (!core_ready) begin
              axi_bresp <= SLVERR;
              state <= WRITE_RESPONSE;
            end else if (!cfg_taken) begin
              cfg_req <= 1'b1;
            end
          end else if (cfg_done) begin
            cfg_req <= 1'b0;
            state <= WRITE_RESPONSE;
          end else if (!core_ready) begin
            cfg_req <= 1'b0;
            axi_bresp <= SLVERR;
            state <= WRITE_RESPONSE;
          end
        end

        WRITE_REF: begin
          if (!div_issued) begin
            div_issued <= !div_pending;
          end else if (!div_pending) begin
            div_issued <= 1'b0;
            state <= WRITE_RESPONSE;
          end
        end

        READ_CORE: begin
          if (!rd_req) begin
            if (!core_ready) begin
              axi_rresp <= SLVERR;
              state <= READ_RESPONSE;
            end else if (!rd_done) begin
              rd_req <= 1'b1;
            end
          end else if (rd_done) begin
            rd_req <= 1'b0;
            axi_rdata <= rd_data;
            state <= READ_RESPONSE;
          end else if (!core_ready) begin
            rd_req <= 1'b0;
            axi_rresp <= SLVERR;
            state <= READ_RESPONSE;
          end
        end

        READ_REF: begin
          if (!div_issued) begin
            div_issued <= !div_pending;
          end else if (!div_pending) begin
            div_issued <= 1'b0;
            axi_rdata <= {20'd0, div_rdata};
            state <= READ_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          bvalid_q <= ~b_xfer;
          if (b_xfer) begin
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          rvalid_q <= ~r_xfer;
          if (r_xfer) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // payloads toward the core and the reference domain
  // they are not reset, so that a request already in flight keeps its data
  // through an axi reset

  always_ff @(posedge clk) begin
    if (state == WRITE_CORE && !cfg_req) begin
      cfg_flow <= wdata_q[11:0];
      cfg_rate <= rate_time;
    end
    if (state == READ_CORE && !rd_req) begin
      rd_index <= araddr_q[6:2];
    end
    if (div_issue) begin
      div_write <= state == WRITE_REF;
      div_wdata <= wdata_q[11:0];
      div_wstrb <= wstrb_q[1:0];
    end
  end

  // TIME_INCR and the divider request toggle follow the reference reset only

  assign write_time_incr = rst_n && state == IDLE && aw_have && w_have && write_reg == REG_TIME_INCR;
  assign div_issue = rst_n && (state == WRITE_REF || state == READ_REF) && !div_issued && !div_pending;

  always_ff @(posedge clk) begin
    if (!incr_rst_n) begin
      time_incr <= TIME_INCR_RESET;
    end else if (write_time_incr) begin
      for (int b = 0; b < 4; b++) begin
        if (wstrb_q[b]) begin
          time_incr[8*b +: 8] <= wdata_q[8*b +: 8];
        end
      end
    end
  end

  // the toggle is cleared at once by a reference reset, while the axi clock
  // may still be stopped, so the reference side never sees a stale one; it
  // leaves the domain straight from its register, with no gate behind it
  always_ff @(posedge clk or negedge incr_rst_n) begin
    if (!incr_rst_n) begin
      div_toggle_q <= 1'b0;
    end else if (div_issue) begin
      div_toggle_q <= ~div_toggle_q;
    end
  end

  assign div_toggle = div_toggle_q;

endmodule
