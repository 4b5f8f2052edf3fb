`timescale 1ns/1ps
module bist_gates_tb;

  localparam real APB_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CLEAR_EDGES = 100;
  localparam int ACK_LIMIT_APB_CYCLES = 1000;
  localparam int RELEASE_LIMIT_APB_CYCLES = 20;
  localparam int MAX_MESSAGES = 20;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FAIL_HIST = 12'h00c;
  localparam logic [11:0] ADDR_FAIL_TOP = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4554_4201;

  // macros numbered as their fail bits, lanes 8N+k first and then the top's eight
  localparam int LANE_MACROS = 32;
  localparam int MACROS = 40;
  localparam int SORT_LIST = 36;
  localparam int MERGE_LIST = 37;
  localparam int FIRST_TABLE_BUFFER = 38;

  // accesses of one run, the lanes' 64-word clear included
  localparam int LANE_READS = 320;
  localparam int LANE_WRITES = 384;
  localparam int TOP_READS = 1280;
  localparam int TOP_WRITES = 1280;
  localparam int TOP_MARCH_CYCLES = 2560;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  real clk_period = 0.0;
  string grade = "";
  string label = "bist gates";
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  wire [3:0] pg_ready;
  wire [63:0] tbl_data;
  wire tbl_valid;
  wire tbl_last;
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
    .pg0_data('0), .pg0_valid(1'b0), .pg0_last(1'b0), .pg0_ready(pg_ready[0]),
    .pg1_data('0), .pg1_valid(1'b0), .pg1_last(1'b0), .pg1_ready(pg_ready[1]),
    .pg2_data('0), .pg2_valid(1'b0), .pg2_last(1'b0), .pg2_ready(pg_ready[2]),
    .pg3_data('0), .pg3_valid(1'b0), .pg3_last(1'b0), .pg3_ready(pg_ready[3]),
    .tbl_data(tbl_data), .tbl_valid(tbl_valid), .tbl_last(tbl_last), .tbl_ready(1'b1),
    .row_in_data('0), .row_in_valid(1'b0), .row_out_data(row_out_data), .row_out_valid(row_out_valid),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  initial begin
    #3.3;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // the partitions' BIST pins
  wire [3:0] bist_run = {dut.u_hist3.bist_run, dut.u_hist2.bist_run, dut.u_hist1.bist_run, dut.u_hist0.bist_run};
  wire [3:0] bist_done = {dut.u_hist3.bist_done, dut.u_hist2.bist_done, dut.u_hist1.bist_done, dut.u_hist0.bist_done};
  wire [31:0] bist_fail = {dut.u_hist3.bist_fail, dut.u_hist2.bist_fail, dut.u_hist1.bist_fail, dut.u_hist0.bist_fail};

  int unsigned errors = 0;
  string run_name = "clean";
  string first_error = "";

  function automatic void fail(string message);
    if (errors == 0)
      first_error = {run_name, ": ", message};
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("  %s: %s", run_name, message);
  endfunction

  // clk edges since time 0, read between edges
  longint unsigned clk_edge = 0;
  always @(posedge clk)
    clk_edge++;

  // macro models, found by their instance names
  int macro_id [MACROS];

  function automatic int find_text(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key)
        return i;
    return -1;
  endfunction

  function automatic int digit_after(string text, string key);
    int at = find_text(text, key);
    if (at < 0 || at + key.len() >= text.len())
      return -1;
    at += key.len();
    if (text.getc(at) < "0" || text.getc(at) > "9")
      return -1;
    return int'(text.getc(at) - "0");
  endfunction

  function automatic string macro_label(int macro);
    if (macro < LANE_MACROS)
      return $sformatf("lane %0d macro of partition %0d", macro % 8, macro / 8);
    if (macro < SORT_LIST)
      return $sformatf("staging macro %0d", macro - LANE_MACROS);
    if (macro == SORT_LIST)
      return "sort list macro";
    if (macro == MERGE_LIST)
      return "merge list macro";
    return $sformatf("table buffer %0d", macro - FIRST_TABLE_BUFFER);
  endfunction

  function automatic int macro_words(int macro);
    return macro < LANE_MACROS ? 64 : 256;
  endfunction

  function automatic int macro_bits(int macro);
    return macro < LANE_MACROS || macro >= SORT_LIST ? 64 : 32;
  endfunction

  function automatic void claim(int macro, int id, string name);
    if (macro < 0 || macro >= MACROS)
      fail($sformatf("macro model %s is none of the 40 macros", name));
    else if (macro_id[macro] >= 0)
      fail($sformatf("macro model %s found twice as the %s", name, macro_label(macro)));
    else
      macro_id[macro] = id;
  endfunction

  function automatic void find_macros();
    foreach (macro_id[macro])
      macro_id[macro] = -1;
    for (int id = 0; id < fakeregfile_64x64_test::macros; id++) begin
      string name = fakeregfile_64x64_test::macro_name[id];
      int partition = digit_after(name, "u_hist");
      int lane = digit_after(name, "g_lane[");
      claim(partition >= 0 && partition < 4 && lane >= 0 && lane < 8 ? 8 * partition + lane : -1, id, name);
    end
    for (int id = 0; id < fakeram7_256x32_test::macros; id++) begin
      string name = fakeram7_256x32_test::macro_name[id];
      int stage = digit_after(name, "g_stage[");
      claim(stage >= 0 && stage < 4 ? LANE_MACROS + stage : -1, id, name);
    end
    for (int id = 0; id < fakeram_256x64_test::macros; id++) begin
      string name = fakeram_256x64_test::macro_name[id];
      int macro = -1;
      if (find_text(name, "u_sort_list") >= 0)
        macro = SORT_LIST;
      else if (find_text(name, "u_merge_list") >= 0)
        macro = MERGE_LIST;
      else if (find_text(name, "u_tblout") >= 0 && digit_after(name, "u_ram") >= 0)
        macro = FIRST_TABLE_BUFFER + digit_after(name, "u_ram");
      claim(macro, id, name);
    end
    foreach (macro_id[macro])
      if (macro_id[macro] < 0)
        fail($sformatf("no macro model found for the %s", macro_label(macro)));
  endfunction

  function automatic void macro_accesses(int macro, output longint unsigned reads, output longint unsigned writes);
    int id = macro_id[macro];
    if (macro < LANE_MACROS) begin
      reads = fakeregfile_64x64_test::reads[id];
      writes = fakeregfile_64x64_test::writes[id];
    end else if (macro < SORT_LIST) begin
      reads = fakeram7_256x32_test::reads[id];
      writes = fakeram7_256x32_test::writes[id];
    end else begin
      reads = fakeram_256x64_test::reads[id];
      writes = fakeram_256x64_test::writes[id];
    end
  endfunction

  function automatic logic top_enable(int macro);
    int id = macro_id[macro];
    if (macro < SORT_LIST)
      return fakeram7_256x32_test::chip_level[id];
    return fakeram_256x64_test::chip_level[id];
  endfunction

  // a coupling or alias fault takes its other cell 17 words on, since the model never couples
  // a cell to another of its own word
  function automatic void inject(int macro, string kind, int word, int bit_index, int value);
    int id = macro_id[macro];
    int source_word = (word + 17) % macro_words(macro);
    int source_bit = (bit_index + 3) % macro_bits(macro);
    if (macro < LANE_MACROS)
      fakeregfile_64x64_test::inject(id, kind, word, bit_index, value, source_word, source_bit);
    else if (macro < SORT_LIST)
      fakeram7_256x32_test::inject(id, kind, word, bit_index, value, source_word, source_bit);
    else
      fakeram_256x64_test::inject(id, kind, word, bit_index, value, source_word, source_bit);
  endfunction

  function automatic void remove(int macro);
    int id = macro_id[macro];
    if (macro < LANE_MACROS)
      fakeregfile_64x64_test::remove(id);
    else if (macro < SORT_LIST)
      fakeram7_256x32_test::remove(id);
    else
      fakeram_256x64_test::remove(id);
  endfunction

  // edges of one run, counted between clk edges so that every pin has settled
  bit watching = 0;
  longint unsigned run_edge [4];
  longint unsigned done_edge [4];
  longint unsigned march_first;
  longint unsigned march_last;
  int top_enabled [MACROS];

  always @(negedge clk) begin
    if (watching) begin
      for (int n = 0; n < 4; n++) begin
        if (bist_run[n] === 1'b1 && run_edge[n] == 0)
          run_edge[n] = clk_edge;
        if (bist_done[n] === 1'b1 && done_edge[n] == 0)
          done_edge[n] = clk_edge;
      end
      for (int macro = LANE_MACROS; macro < MACROS; macro++) begin
        if (top_enable(macro) === 1'b1) begin
          top_enabled[macro]++;
          if (march_first == 0)
            march_first = clk_edge + 1;
          march_last = clk_edge + 1;
        end
      end
    end
  end

  // zero-wait-state transfers; apb_prdata holds through the edge that completes a transfer
  longint unsigned apb_end_edge;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < RELEASE_LIMIT_APB_CYCLES);
    apb_end_edge = clk_edge;
    read_data = apb_prdata;
    if (apb_pready !== 1'b1)
      fail($sformatf("apb access of %03h did not complete", address));
    else if (apb_pslverr !== 1'b0)
      fail($sformatf("apb access of %03h returned pslverr %b", address, apb_pslverr));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    apb_access(0, address, '0, read_data);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1, address, data, ignored);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] read_data;
    apb_read(address, read_data);
    if (read_data !== value)
      fail($sformatf("%s read %08h, %08h expected", name, read_data, value));
  endtask

  // both resets, the core released only once apb_pready is high so that CTRL is known
  task automatic resets();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        while (apb_pready !== 1'b1)
          @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        #(APB_PERIOD * 0.2);
        apb_rst_n = 1'b1;
      end
    join
    repeat (CLEAR_EDGES) @(posedge clk);
  endtask

  // one BIST run through APB, with one faulty cell or none
  task automatic bist_run_once(input string name, input int fault_macro, input string kind, input int word,
                              input int bit_index, input int value, output bit acked);
    logic [31:0] expected_hist = '0;
    logic [7:0] expected_top = '0;
    logic [31:0] status;
    logic [31:0] fail_hist;
    logic [31:0] fail_top;
    longint unsigned reads_before [MACROS];
    longint unsigned writes_before [MACROS];
    longint unsigned reads;
    longint unsigned writes;
    longint unsigned request_edge;
    longint unsigned ack_edge;
    int polls = 0;
    bit busy_seen = 0;
    bit busy_fell = 0;

    run_name = name;
    if (fault_macro >= 0) begin
      if (fault_macro < LANE_MACROS)
        expected_hist[fault_macro] = 1'b1;
      else
        expected_top[fault_macro - LANE_MACROS] = 1'b1;
      inject(fault_macro, kind, word, bit_index, value);
    end

    apb_expect(ADDR_STATUS, 32'h0, "STATUS before the request");
    foreach (reads_before[macro])
      macro_accesses(macro, reads_before[macro], writes_before[macro]);
    run_edge = '{default: 0};
    done_edge = '{default: 0};
    top_enabled = '{default: 0};
    march_first = 0;
    march_last = 0;
    watching = 1;

    // request and wait for BIST_ACK
    apb_write(ADDR_CTRL, 32'h1);
    request_edge = apb_end_edge;
    forever begin
      apb_read(ADDR_STATUS, status);
      polls++;
      if (status[0] === 1'b1)
        break;
      if (status !== {30'd0, status[1], 1'b0})
        fail($sformatf("STATUS read %08h before BIST_ACK", status));
      if (status[1] === 1'b1) begin
        if (busy_fell)
          fail("BIST_BUSY rose again before BIST_ACK");
        if (!busy_seen) begin
          apb_expect(ADDR_FAIL_HIST, 32'h0, "BIST_FAIL_HIST during the run");
          apb_expect(ADDR_FAIL_TOP, 32'h0, "BIST_FAIL_TOP during the run");
          apb_expect(ADDR_CTRL, 32'h1, "CTRL during the run");
        end
        busy_seen = 1;
      end else if (busy_seen) begin
        // only the read that meets the crossing may show both clear, and the next shows BIST_ACK
        if (busy_fell)
          fail("BIST_BUSY fell before BIST_ACK rose");
        busy_fell = 1;
      end
      if ((apb_end_edge - request_edge) * clk_period > ACK_LIMIT_APB_CYCLES * APB_PERIOD) begin
        fail($sformatf("no BIST_ACK within %0d apb cycles (STATUS %08h)", ACK_LIMIT_APB_CYCLES, status));
        break;
      end
    end
    ack_edge = apb_end_edge;
    acked = status[0] === 1'b1;
    if (!busy_seen)
      fail($sformatf("STATUS never showed BIST_BUSY in %0d reads", polls));

    // acknowledged: fail bits at the registers and at the partitions' pins
    if (acked) begin
      apb_read(ADDR_FAIL_HIST, fail_hist);
      apb_read(ADDR_FAIL_TOP, fail_top);
      for (int macro = 0; macro < MACROS; macro++) begin
        logic seen = macro < LANE_MACROS ? fail_hist[macro] : fail_top[macro - LANE_MACROS];
        logic due = macro < LANE_MACROS ? expected_hist[macro] : expected_top[macro - LANE_MACROS];
        if (seen !== due)
          fail(due ? $sformatf("the %s passed with a %s fault at word %0d bit %0d", macro_label(macro), kind, word, bit_index)
                   : $sformatf("the %s failed without a fault (fail bit %b)", macro_label(macro), seen));
      end
      if (fail_top[31:8] !== '0)
        fail($sformatf("BIST_FAIL_TOP %08h has bits above bit 7", fail_top));
      if (status[3] !== (fault_macro >= 0) || status[2] !== 1'b0)
        fail($sformatf("STATUS read %08h with BIST_ACK, BIST_FAIL %0d expected", status, fault_macro >= 0));
      apb_expect(ADDR_STATUS, {28'd0, fault_macro >= 0, 3'b001}, "STATUS after BIST_ACK");
      if (bist_done !== 4'hf)
        fail($sformatf("bist_done of the partitions %b at BIST_ACK", bist_done));
      if (bist_fail !== expected_hist)
        fail($sformatf("bist_fail of the partitions %08h, %08h expected", bist_fail, expected_hist));
    end

    // release
    apb_write(ADDR_CTRL, 32'h0);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[1:0] !== 2'b00 && polls < RELEASE_LIMIT_APB_CYCLES);
    if (status !== 32'h0)
      fail($sformatf("STATUS read %08h after the release", status));
    apb_expect(ADDR_FAIL_HIST, 32'h0, "BIST_FAIL_HIST after the release");
    apb_expect(ADDR_FAIL_TOP, 32'h0, "BIST_FAIL_TOP after the release");
    repeat (4) @(posedge clk);
    watching = 0;
    if (bist_run !== 4'h0 || bist_done !== 4'h0)
      fail($sformatf("bist_run %b and bist_done %b after the release", bist_run, bist_done));
    if (fault_macro >= 0)
      remove(fault_macro);

    // engines at the partitions' pins and at the macros
    for (int n = 0; n < 4; n++) begin
      if (run_edge[n] == 0 || run_edge[n] != run_edge[0])
        fail($sformatf("bist_run of partition %0d rose at edge %0d, partition 0's at %0d", n, run_edge[n], run_edge[0]));
      if (done_edge[n] == 0 || done_edge[n] <= run_edge[n])
        fail($sformatf("bist_done of partition %0d never rose while bist_run was high", n));
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      int reads_due = macro < LANE_MACROS ? LANE_READS : TOP_READS;
      int writes_due = macro < LANE_MACROS ? LANE_WRITES : TOP_WRITES;
      macro_accesses(macro, reads, writes);
      if (reads - reads_before[macro] != reads_due || writes - writes_before[macro] != writes_due)
        fail($sformatf("the %s saw %0d reads and %0d writes, %0d and %0d expected", macro_label(macro),
                       reads - reads_before[macro], writes - writes_before[macro], reads_due, writes_due));
      if (macro >= LANE_MACROS && top_enabled[macro] != TOP_MARCH_CYCLES)
        fail($sformatf("the %s was enabled in %0d cycles, %0d expected", macro_label(macro), top_enabled[macro],
                       TOP_MARCH_CYCLES));
    end
    foreach (done_edge[n])
      if (march_first <= done_edge[n])
        fail($sformatf("the top's march started before partition %0d was done", n));

    if (!acked || run_edge[0] == 0 || done_edge[3] == 0 || march_last == 0)
      $display("  %s: no figures, the run did not complete", name);
    else if (fault_macro < 0) begin
      $display("  %s: CTRL write at clk edge %0d, bist_run %0d edges later, bist_done after %0d to %0d, top march %0d to %0d",
               name, request_edge, run_edge[0] - request_edge, done_edge[0] - run_edge[0],
               done_edge[3] - run_edge[0], march_first - run_edge[0], march_last - run_edge[0]);
      $display("  %s: BIST %0d clk cycles from bist_run to the top's last march access, BIST_ACK read %0d after the CTRL write",
               name, march_last - run_edge[0], ack_edge - request_edge);
    end else
      $display("  %s: %s word %0d bit %0d %s %0d, BIST_FAIL_HIST %08h BIST_FAIL_TOP %02h", name, macro_label(fault_macro),
               word, bit_index, kind, value, fail_hist, fail_top[7:0]);
  endtask

  // whole-run limit, so that a hang ends as a failure
  initial begin
    #(1000 * ACK_LIMIT_APB_CYCLES * APB_PERIOD);
    $display("FAIL %s: time-out after %0.0f ns", label, $realtime);
    $error("time-out");
    $finish;
  end

  // one faulty cell a run in each macro from first_fault to last_fault, spread over words and bits
  bit acked;
  int first_fault = 0;
  int last_fault = MACROS - 1;
  string fault_kind = "stuck";

  // clk runs at the period of the grade, which every run must name
  initial begin
    if (!$value$plusargs("grade=%s", grade) || !$value$plusargs("period_ns=%f", clk_period) || clk_period <= 0.0) begin
      $display("FAIL bist gates: no speed grade and clk period given (+grade=NAME +period_ns=NS)");
      $error("no clk period");
      $finish;
    end
    label = {"bist gates ", grade};
    fork
      forever #(clk_period / 2) clk = ~clk;
    join_none

    void'($value$plusargs("first_fault=%d", first_fault));
    void'($value$plusargs("last_fault=%d", last_fault));
    void'($value$plusargs("fault_kind=%s", fault_kind));
    if (first_fault < 0 || last_fault >= MACROS) begin
      $display("FAIL %s: faults %0d to %0d are not all among the 40 macros", label, first_fault, last_fault);
      $error("bad fault range");
      $finish;
    end

    resets();
    find_macros();
    apb_expect(ADDR_ID, ID_VALUE, "ID");

    // a run without BIST_ACK leaves the core waiting, so the runs after it are not made
    bist_run_once("clean", -1, "", 0, 0, 0, acked);
    for (int macro = first_fault; macro <= last_fault && acked; macro++)
      bist_run_once($sformatf("fault %0d", macro), macro, fault_kind, (37 * macro + 5) % macro_words(macro),
                    (13 * macro + 7) % macro_bits(macro), macro % 2, acked);
    if (acked)
      bist_run_once("clean again", -1, "", 0, 0, 0, acked);

    if (errors != 0) begin
      $display("FAIL %s: %0d checks failed, the first in %s", label, errors, first_error);
      $error("bist on the netlist failed");
    end else if (first_fault > last_fault)
      $display("PASS %s: all 40 macros pass at clk %0.3f ns", label, clk_period);
    else
      $display("PASS %s: all 40 macros pass at clk %0.3f ns, and a %s fault in each of macros %0d to %0d fails that macro alone",
               label, clk_period, fault_kind, first_fault, last_fault);
    $finish;
  end

endmodule
