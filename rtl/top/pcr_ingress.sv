module pcr_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             ingress_valid,
  input  logic [63:0]      ingress_data,
  output logic             ingress_ready,
  output logic [3:0]       ins_valid,
  output logic [3:0][63:0] ins_data,
  input  logic [3:0]       ins_credit,
  input  logic [3:0]       init_done,
  output logic             core_ready,
  input  logic             cfg_req,
  input  logic [11:0]      cfg_flow,
  input  logic [23:0]      cfg_rate,
  output logic             cfg_taken,
  output logic             cfg_done,
  output logic [3:0]       slice_cfg_valid,
  output logic [9:0]       slice_cfg_flow,
  output logic [23:0]      slice_cfg_rate,
  input  logic [3:0]       cfg_credit,
  output logic             accepted
);

  localparam int DEPTH = 4;
  localparam int CREDITS = 8;

  logic        ready_q;
  logic        in_valid;
  logic [63:0] in_data;
  logic [3:0]  init_q;
  logic [3:0]  credit_return;
  logic [3:0]  cfg_return;

  logic [3:0][DEPTH-1:0][63:0] queue;
  logic [3:0][1:0]             write_ptr;
  logic [3:0][1:0]             read_ptr;
  logic [3:0][2:0]             count;
  logic [3:0][2:0]             count_next;
  logic [3:0][3:0]             credit;
  logic [3:0]                  push;
  logic [3:0]                  pop;
  logic [3:0]                  room;

  logic       cfg_sent;
  logic [1:0] cfg_slice;
  logic       cfg_take;

  // input register and ready
  // ready is decided from registered state only, so a queue keeps room for
  // the beat in the input register and the two that ready may still let in

  assign ingress_ready = ready_q & port_rst_n;

  always_ff @(posedge clk) begin
    in_data <= ingress_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      ready_q <= 1'b0;
      init_q <= 4'd0;
      core_ready <= 1'b0;
    end else begin
      in_valid <= ingress_valid & ingress_ready;
      ready_q <= (&init_q) & (&room);
      init_q <= init_done;
      core_ready <= &init_q;
    end
  end

  assign accepted = in_valid;

  // steering and credit queues

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      push[k] = in_valid & (in_data[63:62] == k[1:0]);
      pop[k] = (count[k] != 3'd0) & (credit[k] != 4'd0);
      count_next[k] = count[k] + {2'd0, push[k]} - {2'd0, pop[k]};
      room[k] = ({1'b0, count_next[k]} + {3'd0, ready_q}) < 4'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit_return <= 4'd0;
      for (int k = 0; k < 4; k++) begin
        credit[k] <= 4'(CREDITS);
      end
    end else begin
      credit_return <= ins_credit;
      for (int k = 0; k < 4; k++) begin
        count[k] <= count_next[k];
        credit[k] <= credit[k] - {3'd0, pop[k]} + {3'd0, credit_return[k]};
        if (push[k]) begin
          write_ptr[k] <= write_ptr[k] + 2'd1;
        end
        if (pop[k]) begin
          read_ptr[k] <= read_ptr[k] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (push[k]) begin
        queue[k][write_ptr[k]] <= in_data;
      end
    end
  end

  // spine repeaters

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_valid <= 4'd0;
    end else begin
      ins_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (pop[k]) begin
        ins_data[k] <= queue[k][read_ptr[k]];
      end
    end
  end

  // rate writes
  // one write is outstanding at a time, so the next cfg_credit of its slice
  // is its own completion and one of the two credits is enough

  assign cfg_take = cfg_req & ~cfg_taken & core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_taken <= 1'b0;
      cfg_done <= 1'b0;
      cfg_sent <= 1'b0;
      cfg_return <= 4'd0;
      slice_cfg_valid <= 4'd0;
    end else begin
      cfg_return <= cfg_credit;
      slice_cfg_valid <= 4'd0;
      if (cfg_take) begin
        cfg_taken <= 1'b1;
        slice_cfg_valid[cfg_flow[11:10]] <= 1'b1;
        cfg_sent <= 1'b1;
      end
      if (cfg_sent && cfg_return[cfg_slice]) begin
        cfg_sent <= 1'b0;
        cfg_done <= 1'b1;
      end
      if (cfg_done && !cfg_req) begin
        cfg_done <= 1'b0;
        cfg_taken <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_take) begin
      cfg_slice <= cfg_flow[11:10];
      slice_cfg_flow <= cfg_flow[9:0];
      slice_cfg_rate <= cfg_rate;
    end
  end

endmodule
