module pcr_egress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic [3:0]       rel_valid,
  input  logic [3:0][63:0] rel_data,
  input  logic [3:0][31:0] rel_time,
  output logic [3:0]       rel_credit,
  output logic             egress_valid,
  input  logic             egress_ready,
  output logic [63:0]      egress_data,
  output logic             sent
);

  localparam int DEPTH = 8;

  // spine receive registers

  logic [3:0]       recv_valid;
  logic [3:0][63:0] recv_data;
  logic [3:0][31:0] recv_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recv_valid <= 4'd0;
    end else begin
      recv_valid <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    recv_data <= rel_data;
    recv_time <= rel_time;
  end

  // receive buffers
  // an entry that finds its buffer empty and the repeater free goes straight
  // to the repeater, which keeps the due-to-egress count at eight
  // every received entry is written at write_ptr, which moves only on a push,
  // so the write enables do not wait for the merge decision; the slot is free
  // because the credits hold the buffer and the receive register to eight

  logic [3:0][DEPTH-1:0][95:0] buffer;
  logic [3:0][2:0]             write_ptr;
  logic [3:0][2:0]             read_ptr;
  logic [3:0][3:0]             count;
  logic [3:0]                  buffer_empty;
  logic [3:0]                  push;
  logic [3:0]                  pop;

  logic [3:0]       rep_valid;
  logic [3:0][95:0] rep_entry;
  logic [3:0][31:0] rep_time;
  logic [3:0]       rep_load;
  logic [3:0]       rep_take;
  logic [3:0][3:0]  rep_copy;
  logic [3:0][3:0]  rep_group_load;
  logic [3:0][95:0] rep_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      buffer_empty[k] = count[k] == 4'd0;
      rep_load[k] = ~rep_valid[k] | rep_take[k];
      pop[k] = rep_load[k] & (~buffer_empty[k] | recv_valid[k]);
      push[k] = recv_valid[k] & ~(buffer_empty[k] & rep_load[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      rel_credit <= 4'd0;
      rep_valid <= 4'd0;
      rep_copy <= '0;
    end else begin
      rel_credit <= pop;
      for (int k = 0; k < 4; k++) begin
        if (push[k]) begin
          write_ptr[k] <= write_ptr[k] + 3'd1;
        end
        if (pop[k] && !buffer_empty[k]) begin
          read_ptr[k] <= read_ptr[k] + 3'd1;
        end
        count[k] <= count[k] + {3'd0, push[k]} - {3'd0, pop[k] & ~buffer_empty[k]};
        if (rep_load[k]) begin
          rep_valid[k] <= ~buffer_empty[k] | recv_valid[k];
          rep_copy[k] <= {4{~buffer_empty[k] | recv_valid[k]}};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (recv_valid[k]) begin
        buffer[k][write_ptr[k]] <= {recv_time[k], recv_data[k]};
      end
    end
  end

  // repeater data
  // the 96 enables of a repeater are split into four groups, each led by its
  // own copy of rep_valid, to keep the load off the merge decision; a group
  // may load a stale entry while the repeater stays empty, which is harmless

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rep_next[k] = buffer_empty[k] ? {recv_time[k], recv_data[k]} : buffer[k][read_ptr[k]];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < 4; g++) begin
        if (rep_group_load[k][g]) begin
          rep_entry[k][24*g +: 24] <= rep_next[k][24*g +: 24];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rep_time[k] = rep_entry[k][95:64];
    end
  end

  // merge of the pairs (0, 1) and (2, 3)
  // times compare modulo 2^32 by the sign of their difference, and equal
  // times go to the side that lost the last tie

  logic [1:0]       pair_valid;
  logic [1:0][95:0] pair_entry;
  logic [1:0][63:0] pair_data;
  logic [1:0][31:0] pair_time;
  logic [1:0][3:0]  pair_copy;
  logic [1:0][3:0]  pair_group_load;
  logic [1:0]       pair_favour;
  logic [1:0]       pair_load;
  logic [1:0]       pair_take;
  logic [1:0]       pair_right;
  logic [1:0]       pair_tie;
  logic [1:0][31:0] pair_diff;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_diff[p] = rep_time[2*p] - rep_time[2*p+1];
      pair_tie[p] = rep_valid[2*p] & rep_valid[2*p+1] & (pair_diff[p] == 32'd0);
      if (!rep_valid[2*p]) begin
        pair_right[p] = 1'b1;
      end else if (!rep_valid[2*p+1]) begin
        pair_right[p] = 1'b0;
      end else if (pair_tie[p]) begin
        pair_right[p] = pair_favour[p];
      end else begin
        pair_right[p] = ~pair_diff[p][31];
      end
      pair_load[p] = ~pair_valid[p] | pair_take[p];
      rep_take[2*p] = pair_load[p] & rep_valid[2*p] & ~pair_right[p];
      rep_take[2*p+1] = pair_load[p] & rep_valid[2*p+1] & pair_right[p];
      for (int g = 0; g < 4; g++) begin
        rep_group_load[2*p][g] = ~rep_copy[2*p][g] | (pair_load[p] & ~pair_right[p]);
        rep_group_load[2*p+1][g] = ~rep_copy[2*p+1][g] | (pair_load[p] & pair_right[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 2'd0;
      pair_copy <= '0;
      pair_favour <= 2'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (pair_load[p]) begin
          pair_valid[p] <= rep_valid[2*p] | rep_valid[2*p+1];
          pair_copy[p] <= {4{rep_valid[2*p] | rep_valid[2*p+1]}};
        end
        if (pair_load[p] && pair_tie[p]) begin
          pair_favour[p] <= ~pair_right[p];
        end
      end
    end
  end

  // pair data, with split enables as at the repeaters

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < 4; g++) begin
        if (pair_group_load[p][g]) begin
          pair_entry[p][24*g +: 24] <= pair_right[p] ? rep_entry[2*p+1][24*g +: 24] : rep_entry[2*p][24*g +: 24];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_time[p] = pair_entry[p][95:64];
      pair_data[p] = pair_entry[p][63:0];
    end
  end

  // final merge

  logic        final_valid;
  logic [63:0] final_data;
  logic        final_favour;
  logic        final_load;
  logic        final_fire;
  logic        final_right;
  logic        final_tie;
  logic [31:0] final_diff;

  assign final_diff = pair_time[0] - pair_time[1];
  assign final_tie = pair_valid[0] & pair_valid[1] & (final_diff == 32'd0);

  always_comb begin
    if (!pair_valid[0]) begin
      final_right = 1'b1;
    end else if (!pair_valid[1]) begin
      final_right = 1'b0;
    end else if (final_tie) begin
      final_right = final_favour;
    end else begin
      final_right = ~final_diff[31];
    end
  end

  assign final_load = ~final_valid | final_fire;
  assign pair_take[0] = final_load & pair_valid[0] & ~final_right;
  assign pair_take[1] = final_load & pair_valid[1] & final_right;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      pair_group_load[0][g] = ~pair_copy[0][g] | (final_load & ~final_right);
      pair_group_load[1][g] = ~pair_copy[1][g] | (final_load & final_right);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_favour <= 1'b0;
    end else begin
      if (final_load) begin
        final_valid <= |pair_valid;
      end
      if (final_load && final_tie) begin
        final_favour <= ~final_right;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (final_load) begin
      final_data <= final_right ? pair_data[1] : pair_data[0];
    end
  end

  // egress output register and skid
  // egress_ready is sampled only by the output register and the skid valid,
  // because a transfer at this edge must change the output at this edge
  // port_valid is a copy of out_valid that drives only the port gate

  logic        out_valid;
  logic        port_valid;
  logic [63:0] out_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        out_load;

  assign egress_valid = port_valid & port_rst_n;
  assign egress_data = out_data;
  assign sent = egress_valid & egress_ready;
  assign out_load = ~out_valid | egress_ready;
  assign final_fire = final_valid & ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid | final_fire;
      port_valid <= skid_valid | final_fire;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | final_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : final_data;
    end
    if (final_fire) begin
      skid_data <= final_data;
    end
  end

endmodule
