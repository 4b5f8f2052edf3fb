`timescale 1ns/1ps
module xprop_tb;

  localparam real CLK_PERIOD = 0.833;
  localparam real APB_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int RESET_ACTED_EDGES = 6;
  localparam int APB_RESET_ACTED_EDGES = 4;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [3:0] pg_valid = '0;
  logic [3:0] pg_last = '0;
  wire [3:0] pg_ready;
  wire [63:0] tbl_data;
  wire tbl_valid;
  wire tbl_last;
  logic tbl_ready = 1'b1;
  wire [511:0] row_out_data;
  wire row_out_valid;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [39:0] scan_out;

  etb dut (
    .clk(clk), .rst_n(rst_n), .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
    .pg0_data('0), .pg0_valid(pg_valid[0]), .pg0_last(pg_last[0]), .pg0_ready(pg_ready[0]),
    .pg1_data('0), .pg1_valid(pg_valid[1]), .pg1_last(pg_last[1]), .pg1_ready(pg_ready[1]),
    .pg2_data('0), .pg2_valid(pg_valid[2]), .pg2_last(pg_last[2]), .pg2_ready(pg_ready[2]),
    .pg3_data('0), .pg3_valid(pg_valid[3]), .pg3_last(pg_last[3]), .pg3_ready(pg_ready[3]),
    .tbl_data(tbl_data), .tbl_valid(tbl_valid), .tbl_last(tbl_last), .tbl_ready(tbl_ready),
    .row_in_data('0), .row_in_valid(1'b0), .row_out_data(row_out_data), .row_out_valid(row_out_valid),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.3;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // control outputs of the block and of each partition
  wire [3:0] hist_cnt_valid = {dut.u_hist3.cnt_valid, dut.u_hist2.cnt_valid, dut.u_hist1.cnt_valid, dut.u_hist0.cnt_valid};
  wire [3:0] hist_cnt_last = {dut.u_hist3.cnt_last, dut.u_hist2.cnt_last, dut.u_hist1.cnt_last, dut.u_hist0.cnt_last};
  wire [3:0] hist_bist_done = {dut.u_hist3.bist_done, dut.u_hist2.bist_done, dut.u_hist1.bist_done, dut.u_hist0.bist_done};
  wire [31:0] hist_bist_fail = {dut.u_hist3.bist_fail, dut.u_hist2.bist_fail, dut.u_hist1.bist_fail, dut.u_hist0.bist_fail};
  wire [3:0] hist_pg_ready = {dut.u_hist3.pg_ready, dut.u_hist2.pg_ready, dut.u_hist1.pg_ready, dut.u_hist0.pg_ready};

  string level = "rtl";
  int unsigned faults = 0;
  int unsigned core_samples = 0;
  int unsigned apb_samples = 0;
  bit core_watch = 1'b0;
  bit apb_watch = 1'b0;

  task automatic unknown(string name, string when);
    faults++;
    if (faults <= 20)
      $display("  %s has unknown bits at %0.3f ns (%s)", name, $realtime, when);
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      core_samples++;
      if ($isunknown(pg_ready)) unknown("pg_ready", "core");
      if ($isunknown(tbl_valid)) unknown("tbl_valid", "core");
      if ($isunknown(tbl_last)) unknown("tbl_last", "core");
      if ($isunknown(row_out_valid)) unknown("row_out_valid", "core");
      if ($isunknown(hist_cnt_valid)) unknown("u_histN.cnt_valid", "core");
      if ($isunknown(hist_cnt_last)) unknown("u_histN.cnt_last", "core");
      if ($isunknown(hist_bist_done)) unknown("u_histN.bist_done", "core");
      if ($isunknown(hist_bist_fail)) unknown("u_histN.bist_fail", "core");
      if ($isunknown(hist_pg_ready)) unknown("u_histN.pg_ready", "core");
    end
  end

  always @(negedge apb_clk) begin
    if (apb_watch) begin
      apb_samples++;
      if ($isunknown(apb_pready)) unknown("apb_pready", "apb");
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", "apb");
    end
  end

  // zero-wait-state read; the data must be known in the access phase
  task automatic apb_read(logic [11:0] address, string name);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    do
      @(posedge apb_clk);
    while (apb_pready !== 1'b1 && apb_samples < 1000);
    if ($isunknown(apb_prdata)) unknown({"apb_prdata of ", name}, "apb read");
    if ($isunknown(apb_pslverr)) unknown({"apb_pslverr of ", name}, "apb read");
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // both resets held for at least their minimum length, from an unknown start. The core
  // leaves reset only once apb_pready is high, since before that CTRL can still be
  // unknown and the core may take it as a BIST request.
  initial begin
    void'($value$plusargs("level=%s", level));
    fork
      begin
        repeat (RESET_ACTED_EDGES) @(posedge clk);
        core_watch = 1'b1;
        repeat (CORE_RESET_CYCLES - RESET_ACTED_EDGES) @(posedge clk);
        while (apb_pready !== 1'b1)
          @(posedge clk);
        #(CLK_PERIOD * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_ACTED_EDGES) @(posedge apb_clk);
        apb_watch = 1'b1;
        repeat (APB_RESET_CYCLES - APB_RESET_ACTED_EDGES) @(posedge apb_clk);
        #(APB_PERIOD * 0.2);
        apb_rst_n = 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(posedge clk);
    apb_read(12'h000, "ID");
    apb_read(12'h008, "STATUS");
    apb_read(12'h00c, "BIST_FAIL_HIST");
    apb_read(12'h010, "BIST_FAIL_TOP");
    repeat (10) @(posedge clk);

    if (core_samples == 0 || apb_samples == 0) begin
      $display("FAIL xprop %s: no samples were taken", level);
      $error("no samples");
    end else if (faults != 0) begin
      $display("FAIL xprop %s: %0d unknown control outputs after reset", level, faults);
      $error("unknown control outputs");
    end else
      $display("PASS xprop %s: no unknown control output in %0d core and %0d apb cycles after reset", level,
               core_samples, apb_samples);
    $finish;
  end

endmodule
