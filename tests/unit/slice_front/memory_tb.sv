module memory_tb;

  real period_ns;
  int errors;
  int cycles;
  int collisions;
  int checked_reads;

  logic clk;

  // register file port signals
  logic        rf_re;
  logic [6:0]  rf_raddr;
  logic [63:0] rf_rdata;
  logic [63:0] macro_rdata;
  logic        rf_we;
  logic [6:0]  rf_waddr;
  logic [63:0] rf_wdata;
  logic [63:0] rf_wmask;

  // single-port signals
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] wide_rdata;
  logic [31:0] narrow_rdata;

  pcr_rf_128x64 u_rf (
    .clk   (clk),
    .re    (rf_re),
    .raddr (rf_raddr),
    .rdata (rf_rdata),
    .we    (rf_we),
    .waddr (rf_waddr),
    .wdata (rf_wdata),
    .wmask (rf_wmask)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (macro_rdata),
    .raddr_in  (rf_raddr),
    .ren_in    (rf_re),
    .rclk      (clk),
    .wdata_in  (rf_wdata),
    .waddr_in  (rf_waddr),
    .wen_in    (rf_we),
    .wmask_in  (rf_wmask),
    .wclk      (clk)
  );

  pcr_sram_256x64 u_wide (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (wide_rdata)
  );

  pcr_sram_256x32 u_narrow (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[31:0]),
    .rdata (narrow_rdata)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  // reference contents and the reads expected after the next edge
  logic [63:0] rf_reference [128];
  logic [63:0] sram_reference [256];
  logic [63:0] rf_expected;
  logic [63:0] macro_expected;
  logic        rf_expected_known;
  logic [63:0] sram_expected;
  logic        sram_expected_valid;

  task automatic drive_random(input bit fill, input int index);
    rf_re = !fill && $urandom_range(99) < 70;
    rf_raddr = 7'($urandom_range(127));
    rf_we = fill || $urandom_range(99) < 70;
    rf_waddr = fill ? 7'(index % 128) : $urandom_range(99) < 40 ? rf_raddr : 7'($urandom_range(127));
    rf_wdata = {$urandom(), $urandom()};
    case (fill ? 0 : $urandom_range(3))
      0: rf_wmask = '1;
      1: rf_wmask = {32'd0, 32'hffff_ffff};
      2: rf_wmask = {32'hffff_ffff, 32'd0};
      default: rf_wmask = {$urandom(), $urandom()};
    endcase
    sram_ce = fill || $urandom_range(99) < 80;
    sram_we = fill || $urandom_range(99) < 40;
    sram_addr = fill ? 8'(index) : 8'($urandom_range(255));
    sram_wdata = {$urandom(), $urandom()};
  endtask

  // expectations use the contents before this edge's write
  task automatic expect_and_update();
    if (rf_re) begin
      macro_expected = rf_reference[rf_raddr];
      rf_expected = rf_reference[rf_raddr];
      if (rf_we && rf_raddr == rf_waddr) begin
        rf_expected = (rf_reference[rf_raddr] & ~rf_wmask) | (rf_wdata & rf_wmask);
        collisions++;
      end
      rf_expected_known = 1'b1;
    end
    if (rf_we) begin
      rf_reference[rf_waddr] = (rf_reference[rf_waddr] & ~rf_wmask) | (rf_wdata & rf_wmask);
    end
    sram_expected_valid = sram_ce && !sram_we;
    if (sram_expected_valid) begin
      sram_expected = sram_reference[sram_addr];
    end
    if (sram_ce && sram_we) begin
      sram_reference[sram_addr] = sram_wdata;
    end
  endtask

  task automatic check_outputs();
    if (rf_expected_known) begin
      if (rf_rdata !== rf_expected || macro_rdata !== macro_expected) begin
        $display("BENCH FAIL cycle %0d: register file read %h macro %h, expected %h macro %h", cycles, rf_rdata, macro_rdata,
                 rf_expected, macro_expected);
        errors++;
      end
      checked_reads++;
    end
    if (sram_expected_valid && (wide_rdata !== sram_expected || narrow_rdata !== sram_expected[31:0])) begin
      $display("BENCH FAIL cycle %0d: SRAM read %h and %h, expected %h", cycles, wide_rdata, narrow_rdata, sram_expected);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    collisions = 0;
    checked_reads = 0;
    rf_expected_known = 1'b0;
    sram_expected_valid = 1'b0;
    @(negedge clk);

    // fill both memories, then random traffic
    for (cycles = 0; cycles < 20256; cycles++) begin
      drive_random(cycles < 256, cycles);
      expect_and_update();
      @(negedge clk);
      check_outputs();
    end

    $display("reads checked %0d, reads of the word being written %0d", checked_reads, collisions);
    if (collisions < 1000) begin
      $display("BENCH FAIL too few reads of the word being written");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "memory bench failed");
    end
    $finish;
  end

endmodule
