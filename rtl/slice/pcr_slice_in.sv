module pcr_slice_in (
  input  logic        clk,
  input  logic        rst,

  input  logic        ins_valid,
  input  logic [63:0] ins_data,
  output logic        ins_credit,

  input  logic        cfg_valid,
  input  logic [9:0]  cfg_flow,
  input  logic [23:0] cfg_rate,
  output logic        cfg_credit,

  input  logic        late,
  input  logic        place_pop,
  input  logic        init_done,

  output logic        op_valid,
  output logic [1:0]  op_kind,
  output logic [9:0]  op_flow,
  output logic [63:0] op_data,
  output logic [3:0]  scrub_banks,
  output logic [7:0]  scrub_addr
);

  localparam logic [1:0] KIND_DESC = 2'd0;
  localparam logic [1:0] KIND_RATE = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd3;

  // descriptor queue
  logic [63:0] desc_entry [8];
  logic [2:0]  desc_write_ptr;
  logic [2:0]  desc_read_ptr;
  logic [3:0]  desc_count;

  // rate-write queue
  logic [9:0]  cfg_entry_flow [2];
  logic [23:0] cfg_entry_rate [2];
  logic        cfg_write_ptr;
  logic        cfg_read_ptr;
  logic [1:0]  cfg_count;

  // walk, frame and scrub counters
  logic        walk_active;
  logic [7:0]  walk_addr;
  logic [9:0]  frame_cycle;
  logic [3:0]  scrub_left;
  logic [5:0]  scrub_wait;
  logic        scrub_open;
  logic [3:0]  place_credit;

  // the scrub visits in frames 0 to 507 of every 512, so that its last write lands before the next period's reads
  localparam logic [8:0] SCRUB_LAST_FRAME = 9'd507;
  // a visit that one bank's traffic keeps out of frames 0 to 506 is held at its address for up to 63 more periods
  // before the scrub takes frame 507 for it
  localparam logic [5:0] SCRUB_WAIT_LAST = 6'd63;

  logic        frame_start;
  logic        last_frame;
  logic        scrub_held;
  logic [3:0]  scrub_mask;
  logic [3:0]  scrub_due;
  logic        issue_scrub;
  logic        issue_rate;
  logic        issue_desc;
  logic [63:0] desc_head;
  logic [1:0]  op_bank;
  logic [3:0]  op_banks;
  logic [3:0]  scrub_visit;

  assign frame_start = init_done && !frame_cycle[0];
  // a held visit lets the banks left go in frame 507, which then stays with the traffic, and keeps the address;
  // scrub_open is decided a cycle ahead and is low only in the first cycle of frame 507 of a held period
  assign last_frame = frame_start && frame_cycle[9:1] == SCRUB_LAST_FRAME;
  assign scrub_held = !scrub_open && scrub_left != 4'd0;
  assign scrub_mask = scrub_open ? scrub_left : 4'd0;
  assign scrub_due = frame_cycle[9:1] == 9'd0 ? 4'hf : scrub_mask;
  assign issue_scrub = frame_start && frame_cycle[9:1] == SCRUB_LAST_FRAME && scrub_due != 4'd0;
  assign issue_rate = frame_start && !issue_scrub && cfg_count != 2'd0;
  assign issue_desc = frame_start && !issue_scrub && cfg_count == 2'd0 && desc_count != 4'd0 && place_credit != 4'd0 && !late;
  assign desc_head = desc_entry[desc_read_ptr];

  // the scrub takes every bank left but the operation's
  assign op_bank = issue_rate ? cfg_entry_flow[cfg_read_ptr][1:0] : desc_head[53:52];
  assign op_banks = issue_rate || issue_desc ? 4'd1 << op_bank : 4'd0;
  assign scrub_visit = frame_start && frame_cycle[9:1] <= SCRUB_LAST_FRAME ? scrub_due & ~op_banks : 4'd0;

  // descriptor queue
  always_ff @(posedge clk) begin
    if (ins_valid) begin
      desc_entry[desc_write_ptr] <= ins_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write_ptr <= 3'd0;
      desc_read_ptr <= 3'd0;
      desc_count <= 4'd0;
    end else begin
      if (ins_valid) begin
        desc_write_ptr <= desc_write_ptr + 3'd1;
      end
      if (issue_desc) begin
        desc_read_ptr <= desc_read_ptr + 3'd1;
      end
      desc_count <= desc_count + {3'd0, ins_valid} - {3'd0, issue_desc};
    end
  end

  // rate-write queue
  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_entry_flow[cfg_write_ptr] <= cfg_flow;
      cfg_entry_rate[cfg_write_ptr] <= cfg_rate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_write_ptr <= 1'b0;
      cfg_read_ptr <= 1'b0;
      cfg_count <= 2'd0;
    end else begin
      if (cfg_valid) begin
        cfg_write_ptr <= !cfg_write_ptr;
      end
      if (issue_rate) begin
        cfg_read_ptr <= !cfg_read_ptr;
      end
      cfg_count <= cfg_count + {1'b0, cfg_valid} - {1'b0, issue_rate};
    end
  end

  // placement credits
  always_ff @(posedge clk) begin
    if (rst) begin
      place_credit <= 4'd8;
    end else begin
      place_credit <= place_credit + {3'd0, place_pop} - {3'd0, issue_desc};
    end
  end

  // walk, frame and scrub counters
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b1;
      walk_addr <= 8'd0;
      frame_cycle <= 10'd0;
      scrub_left <= 4'd0;
      scrub_wait <= 6'd0;
      scrub_open <= 1'b1;
      scrub_addr <= 8'd0;
    end else begin
      if (walk_active) begin
        walk_addr <= walk_addr + 8'd1;
      end
      if (walk_active && walk_addr == 8'd255) begin
        walk_active <= 1'b0;
      end
      if (init_done) begin
        frame_cycle <= frame_cycle + 10'd1;
      end
      scrub_left <= frame_start ? scrub_due & ~scrub_visit : scrub_mask;
      scrub_open <= !(init_done && frame_cycle == {SCRUB_LAST_FRAME, 1'b0} - 10'd1 && scrub_wait != SCRUB_WAIT_LAST);
      // the wait counts held periods in a row, and a period that visits every bank by frame 507 ends it
      if (last_frame) begin
        scrub_wait <= scrub_held ? scrub_wait + 6'd1 : 6'd0;
      end
      if (frame_start && frame_cycle[9:1] == 9'd511 && scrub_wait == 6'd0) begin
        scrub_addr <= scrub_addr + 8'd1;
      end
    end
  end

  // operation register
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_kind <= KIND_INIT;
      ins_credit <= 1'b0;
      cfg_credit <= 1'b0;
      scrub_banks <= 4'd0;
    end else begin
      op_valid <= walk_active || issue_rate || issue_desc;
      if (walk_active) begin
        op_kind <= KIND_INIT;
      end else if (issue_rate) begin
        op_kind <= KIND_RATE;
      end else begin
        op_kind <= KIND_DESC;
      end
      ins_credit <= issue_desc;
      cfg_credit <= issue_rate;
      scrub_banks <= scrub_visit;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_active) begin
      op_flow <= {walk_addr, 2'b00};
      op_data <= 64'd0;
    end else if (issue_rate) begin
      op_flow <= cfg_entry_flow[cfg_read_ptr];
      op_data <= {40'd0, cfg_entry_rate[cfg_read_ptr]};
    end else if (issue_desc) begin
      op_flow <= desc_head[61:52];
      op_data <= desc_head;
    end
  end

  // Only the checks read these flags, so synthesis drops them. They start at zero and arm the checks after three
  // cycles of rst in a row, because at power-up a single rst cycle can come from a random register.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] rst_run = 2'd0;
  logic       checked = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst) begin
      rst_run <= 2'd0;
    end else if (rst_run != 2'd2) begin
      rst_run <= rst_run + 2'd1;
    end
    if (rst && rst_run == 2'd2) begin
      checked <= 1'b1;
    end
  end

  // queue and credit bounds
  always_ff @(posedge clk) begin
    if (checked && !rst) begin
      assert (!(ins_valid && desc_count == 4'd8 && !issue_desc));
      assert (!(cfg_valid && cfg_count == 2'd2 && !issue_rate));
      assert (!(place_pop && place_credit == 4'd8 && !issue_desc));
      assert (!(frame_start && frame_cycle[9:1] > SCRUB_LAST_FRAME && scrub_left != 4'd0));
    end
  end

endmodule
