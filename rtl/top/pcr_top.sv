module pcr_top (
  input  logic        ref_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        ref_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  // scan_in[19:16] feeds the top's own chains, which the layout flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,

  input  logic        ingress_valid,
  output logic        ingress_ready,
  input  logic [63:0] ingress_data,

  output logic        egress_valid,
  input  logic        egress_ready,
  output logic [63:0] egress_data,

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

  output logic        clk_core_out,
  output logic        clk_axi_out
);

  logic clk_core;
  logic clk_axi;
  logic core_rst_sync_n;
  logic spine_rst_n;
  logic ingress_rst_n;
  logic egress_rst_n;
  logic axi_rst_sync_n;
  logic axi_rst_reg_n;
  logic incr_rst_n;

  logic        div_toggle;
  logic        div_write;
  logic [11:0] div_wdata;
  logic [1:0]  div_wstrb;
  logic        div_ack_toggle;
  logic [11:0] div_rdata;
  logic        pll_lock;

  logic [31:0] time_incr;
  logic        core_ready;
  logic        cfg_req;
  logic [11:0] cfg_flow;
  logic [23:0] cfg_rate;
  logic        cfg_taken;
  logic        cfg_done;
  logic        rd_req;
  logic [4:0]  rd_index;
  logic        rd_done;
  logic [31:0] rd_data;

  logic [3:0][39:0] slice_now;
  logic [3:0]       slice_rst;
  logic [3:0]       ins_valid;
  logic [3:0][63:0] ins_data;
  logic [3:0]       ins_credit;
  logic [3:0]       slice_cfg_valid;
  logic [9:0]       slice_cfg_flow;
  logic [23:0]      slice_cfg_rate;
  logic [3:0]       cfg_credit;
  logic [3:0]       rel_valid;
  logic [3:0][63:0] rel_data;
  logic [3:0][31:0] rel_time;
  logic [3:0]       rel_credit;
  logic [3:0]       evt_insert;
  logic [3:0]       evt_release;
  logic [3:0]       evt_migrate;
  logic [3:0]       evt_clamp;
  logic [3:0]       init_done;
  logic [3:0][3:0]  slice_scan_out;
  logic             accepted;
  logic             sent;

  // clocks, resets and PLL

  pcr_clocking u_clocking (
    .ref_clk         (ref_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .ref_rst_n       (ref_rst_n),
    .clk_core        (clk_core),
    .clk_axi         (clk_axi),
    .core_rst_sync_n (core_rst_sync_n),
    .spine_rst_n     (spine_rst_n),
    .ingress_rst_n   (ingress_rst_n),
    .egress_rst_n    (egress_rst_n),
    .slice_rst       (slice_rst),
    .axi_rst_sync_n  (axi_rst_sync_n),
    .axi_rst_reg_n   (axi_rst_reg_n),
    .incr_rst_n      (incr_rst_n),
    .div_toggle      (div_toggle),
    .div_write       (div_write),
    .div_wdata       (div_wdata),
    .div_wstrb       (div_wstrb),
    .div_ack_toggle  (div_ack_toggle),
    .div_rdata       (div_rdata),
    .pll_lock        (pll_lock)
  );

  assign clk_core_out = clk_core;
  assign clk_axi_out = clk_axi;

  // register file

  pcr_axi_regs u_axi_regs (
    .clk            (clk_axi),
    .rst_n          (axi_rst_reg_n),
    .port_rst_n     (axi_rst_sync_n),
    .incr_rst_n     (incr_rst_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .time_incr      (time_incr),
    .core_ready     (core_ready),
    .cfg_req        (cfg_req),
    .cfg_flow       (cfg_flow),
    .cfg_rate       (cfg_rate),
    .cfg_taken      (cfg_taken),
    .cfg_done       (cfg_done),
    .rd_req         (rd_req),
    .rd_index       (rd_index),
    .rd_done        (rd_done),
    .rd_data        (rd_data),
    .div_toggle     (div_toggle),
    .div_write      (div_write),
    .div_wdata      (div_wdata),
    .div_wstrb      (div_wstrb),
    .div_ack_toggle (div_ack_toggle),
    .div_rdata      (div_rdata),
    .pll_lock       (pll_lock)
  );

  // core spine

  pcr_time_base u_time_base (
    .clk       (clk_core),
    .rst_n     (core_rst_sync_n),
    .time_incr (time_incr),
    .slice_now (slice_now)
  );

  pcr_ingress u_ingress (
    .clk             (clk_core),
    .rst_n           (spine_rst_n),
    .port_rst_n      (ingress_rst_n),
    .ingress_valid   (ingress_valid),
    .ingress_data    (ingress_data),
    .ingress_ready   (ingress_ready),
    .ins_valid       (ins_valid),
    .ins_data        (ins_data),
    .ins_credit      (ins_credit),
    .init_done       (init_done),
    .core_ready      (core_ready),
    .cfg_req         (cfg_req),
    .cfg_flow        (cfg_flow),
    .cfg_rate        (cfg_rate),
    .cfg_taken       (cfg_taken),
    .cfg_done        (cfg_done),
    .slice_cfg_valid (slice_cfg_valid),
    .slice_cfg_flow  (slice_cfg_flow),
    .slice_cfg_rate  (slice_cfg_rate),
    .cfg_credit      (cfg_credit),
    .accepted        (accepted)
  );

  pcr_egress u_egress (
    .clk          (clk_core),
    .rst_n        (spine_rst_n),
    .port_rst_n   (egress_rst_n),
    .rel_valid    (rel_valid),
    .rel_data     (rel_data),
    .rel_time     (rel_time),
    .rel_credit   (rel_credit),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .egress_data  (egress_data),
    .sent         (sent)
  );

  pcr_counters u_counters (
    .clk         (clk_core),
    .rst_n       (spine_rst_n),
    .evt_insert  (evt_insert),
    .evt_release (evt_release),
    .evt_migrate (evt_migrate),
    .evt_clamp   (evt_clamp),
    .accepted    (accepted),
    .sent        (sent),
    .core_ready  (core_ready),
    .rd_req      (rd_req),
    .rd_index    (rd_index),
    .rd_done     (rd_done),
    .rd_data     (rd_data)
  );

  // slices

  pcr_slice u_slice0 (
    .clk         (clk_core),
    .rst         (slice_rst[0]),
    .ins_valid   (ins_valid[0]),
    .ins_data    (ins_data[0]),
    .ins_credit  (ins_credit[0]),
    .cfg_valid   (slice_cfg_valid[0]),
    .cfg_flow    (slice_cfg_flow),
    .cfg_rate    (slice_cfg_rate),
    .cfg_credit  (cfg_credit[0]),
    .now         (slice_now[0]),
    .rel_valid   (rel_valid[0]),
    .rel_data    (rel_data[0]),
    .rel_time    (rel_time[0]),
    .rel_credit  (rel_credit[0]),
    .evt_insert  (evt_insert[0]),
    .evt_release (evt_release[0]),
    .evt_migrate (evt_migrate[0]),
    .evt_clamp   (evt_clamp[0]),
    .init_done   (init_done[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (slice_scan_out[0])
  );

  pcr_slice u_slice1 (
    .clk         (clk_core),
    .rst         (slice_rst[1]),
    .ins_valid   (ins_valid[1]),
    .ins_data    (ins_data[1]),
    .ins_credit  (ins_credit[1]),
    .cfg_valid   (slice_cfg_valid[1]),
    .cfg_flow    (slice_cfg_flow),
    .cfg_rate    (slice_cfg_rate),
    .cfg_credit  (cfg_credit[1]),
    .now         (slice_now[1]),
    .rel_valid   (rel_valid[1]),
    .rel_data    (rel_data[1]),
    .rel_time    (rel_time[1]),
    .rel_credit  (rel_credit[1]),
    .evt_insert  (evt_insert[1]),
    .evt_release (evt_release[1]),
    .evt_migrate (evt_migrate[1]),
    .evt_clamp   (evt_clamp[1]),
    .init_done   (init_done[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (slice_scan_out[1])
  );

  pcr_slice u_slice2 (
    .clk         (clk_core),
    .rst         (slice_rst[2]),
    .ins_valid   (ins_valid[2]),
    .ins_data    (ins_data[2]),
    .ins_credit  (ins_credit[2]),
    .cfg_valid   (slice_cfg_valid[2]),
    .cfg_flow    (slice_cfg_flow),
    .cfg_rate    (slice_cfg_rate),
    .cfg_credit  (cfg_credit[2]),
    .now         (slice_now[2]),
    .rel_valid   (rel_valid[2]),
    .rel_data    (rel_data[2]),
    .rel_time    (rel_time[2]),
    .rel_credit  (rel_credit[2]),
    .evt_insert  (evt_insert[2]),
    .evt_release (evt_release[2]),
    .evt_migrate (evt_migrate[2]),
    .evt_clamp   (evt_clamp[2]),
    .init_done   (init_done[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (slice_scan_out[2])
  );

  pcr_slice u_slice3 (
    .clk         (clk_core),
    .rst         (slice_rst[3]),
    .ins_valid   (ins_valid[3]),
    .ins_data    (ins_data[3]),
    .ins_credit  (ins_credit[3]),
    .cfg_valid   (slice_cfg_valid[3]),
    .cfg_flow    (slice_cfg_flow),
    .cfg_rate    (slice_cfg_rate),
    .cfg_credit  (cfg_credit[3]),
    .now         (slice_now[3]),
    .rel_valid   (rel_valid[3]),
    .rel_data    (rel_data[3]),
    .rel_time    (rel_time[3]),
    .rel_credit  (rel_credit[3]),
    .evt_insert  (evt_insert[3]),
    .evt_release (evt_release[3]),
    .evt_migrate (evt_migrate[3]),
    .evt_clamp   (evt_clamp[3]),
    .init_done   (init_done[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (slice_scan_out[3])
  );

  // the slice chains pass through to their pins, and the top's own chains
  // [19:16] stay tied low until the layout flow stitches them
  assign scan_out[15:0] = slice_scan_out;
  assign scan_out[19:16] = 4'b0000;

endmodule
