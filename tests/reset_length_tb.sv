module reset_length_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int APB_PERIOD_PS = 10000;
  localparam int APB_FIRST_EDGE_PS = 3300;
  localparam int APB_RESET_CYCLES = 4;
  localparam int LEAF_EDGE = 4;
  localparam int READY_FALL_EDGE = 5;
  localparam int READY_RISE_EDGE = 70;
  localparam int MAX_MESSAGES = 20;

  // setup plus hold of the kit's flop at SS stays under 130 ps over its whole slew table
  localparam int CAPTURE_WINDOW_PS = 150;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam int STATUS_CORE_RESET = 2;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [3:0] pg_valid = 4'b1111;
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
    .pg0_data('0), .pg0_valid(pg_valid[0]), .pg0_last(1'b0), .pg0_ready(pg_ready[0]),
    .pg1_data('0), .pg1_valid(pg_valid[1]), .pg1_last(1'b0), .pg1_ready(pg_ready[1]),
    .pg2_data('0), .pg2_valid(pg_valid[2]), .pg2_last(1'b0), .pg2_ready(pg_ready[2]),
    .pg3_data('0), .pg3_valid(pg_valid[3]), .pg3_last(1'b0), .pg3_ready(pg_ready[3]),
    .tbl_data(tbl_data), .tbl_valid(tbl_valid), .tbl_last(tbl_last), .tbl_ready(1'b1),
    .row_in_data('0), .row_in_valid(1'b0), .row_out_data(row_out_data), .row_out_valid(row_out_valid),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // the top units' leaf and its copy in apb_clk, which STATUS.CORE_RESET reads
  wire leaf_n = dut.u_reset.core_rst_n;
  wire [3:0] hist_leaf_n = dut.u_reset.hist_rst_n;
  wire status_sync_n = dut.u_apb.core_rst_sync_n;

  // run settings
  real clk_period = 0.833;
  int period_ps;
  int reset_edges = 16;
  int pulses = 200;
  int spacing;
  string label;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $error("reset_length %s at %0.3f ns: %s", label, $realtime, message);
  endfunction

  // through a variable, since Verilator scales $realtime within an expression as $time
  function automatic longint now_ps();
    realtime moment;
    moment = $realtime;
    return longint'(moment * 1000.0);
  endfunction

  // clocks
  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
    low = $rtoi(clk_period * 1000.0 + 0.5) / 1000.0 - high;
    #(low);
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(low);
    end
  end

  initial begin
    #(APB_FIRST_EDGE_PS / 1000.0);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_PS / 2000.0);
      apb_clk = 1'b0;
      #(APB_PERIOD_PS / 2000.0);
    end
  end

  // pin edges, counted as in the specification from the first edge that sees the pin change
  longint edge_count = 0;
  longint assert_edge = 0;
  longint release_edge = 0;
  longint previous_release = 0;
  logic rst_sampled = 1'b0;
  bit judging = 0;

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n && rst_sampled) begin
      assert_edge = edge_count;
      previous_release = release_edge;
      release_edge = longint'(1) << 40;
    end
    if (rst_n && !rst_sampled)
      release_edge = edge_count;
    rst_sampled = rst_n;
  end

  function automatic string edge_text(longint edge_number);
    if (edge_number >= release_edge)
      return $sformatf("edge %0d after release", edge_number - release_edge + 1);
    if (edge_number >= assert_edge)
      return $sformatf("edge %0d after assertion", edge_number - assert_edge + 1);
    return $sformatf("edge %0d after the previous release", edge_number - previous_release + 1);
  endfunction

  // ports and leaves, sampled after each edge
  int unsigned pulse_index = 0;
  int unsigned ready_checks = 0;

  always @(negedge clk) begin
    longint edge_number;
    bit expect_low;
    bit expect_high;
    edge_number = edge_count;
    if (judging) begin
      expect_low = edge_number >= assert_edge + READY_FALL_EDGE - 1 && edge_number < release_edge + READY_RISE_EDGE - 1;
      expect_high = edge_number >= release_edge + READY_RISE_EDGE - 1
                    || (edge_number < assert_edge + READY_FALL_EDGE - 1 && edge_number >= previous_release + READY_RISE_EDGE - 1);
      if (expect_low && pg_ready !== 4'b0000)
        fail($sformatf("pulse %0d: pg_ready %b at %s", pulse_index, pg_ready, edge_text(edge_number)));
      if (expect_high && pg_ready !== 4'b1111)
        fail($sformatf("pulse %0d: pg_ready %b with pg_valid high at %s", pulse_index, pg_ready, edge_text(edge_number)));
      if (expect_low || expect_high)
        ready_checks++;
      if (tbl_valid !== 1'b0 || tbl_last !== 1'b0)
        fail("tbl_valid or tbl_last high with no page finished");
      if (hist_leaf_n !== {4{leaf_n}})
        fail($sformatf("partition leaves %b differ from the top's leaf %b", hist_leaf_n, leaf_n));
    end
  end

  // leaf timing against the apb_clk edges that can capture it
  longint leaf_fall_ps;
  longint leaf_fall_edge;
  int unsigned leaf_falls = 0;
  int unsigned leaf_rises = 0;
  int unsigned in_window[];
  int unsigned captured_edges[];
  longint phase_ps[];
  longint low_ps[];
  longint margin_ps[];
  longint first_capture_ps[];

  always @(negedge leaf_n) begin
    if (judging) begin
      leaf_fall_ps = now_ps();
      leaf_fall_edge = edge_count;
      if (edge_count != assert_edge + LEAF_EDGE - 1)
        fail($sformatf("pulse %0d: leaf fell at edge %0d after assertion", pulse_index, edge_count - assert_edge + 1));
      phase_ps[pulse_index] = (leaf_fall_ps - APB_FIRST_EDGE_PS) % APB_PERIOD_PS;
      leaf_falls++;
    end
  end

  always @(posedge leaf_n) begin
    longint rise_ps;
    longint apb_edge;
    longint best;
    if (judging && leaf_falls == leaf_rises + 1) begin
      rise_ps = now_ps();
      if (edge_count != release_edge + LEAF_EDGE - 1)
        fail($sformatf("pulse %0d: leaf rose at edge %0d after release", pulse_index, edge_count - release_edge + 1));
      low_ps[pulse_index] = rise_ps - leaf_fall_ps;
      if (low_ps[pulse_index] != longint'(reset_edges) * period_ps)
        fail($sformatf("pulse %0d: leaf low for %0d ps, %0d edges of %0d ps expected", pulse_index, low_ps[pulse_index],
                       reset_edges, period_ps));

      // an apb_clk edge at the leaf's fall still sees it high
      apb_edge = APB_FIRST_EDGE_PS + ((leaf_fall_ps - APB_FIRST_EDGE_PS) / APB_PERIOD_PS + 1) * APB_PERIOD_PS;
      first_capture_ps[pulse_index] = apb_edge - leaf_fall_ps;
      best = -1;
      while (apb_edge <= rise_ps) begin
        longint clear;
        in_window[pulse_index]++;
        clear = apb_edge - leaf_fall_ps < rise_ps - apb_edge ? apb_edge - leaf_fall_ps : rise_ps - apb_edge;
        if (clear > best)
          best = clear;
        apb_edge += APB_PERIOD_PS;
      end
      margin_ps[pulse_index] = best;
      leaf_rises++;
    end
  end

  // edges at which the STATUS read register would load CORE_RESET = 1
  always @(posedge apb_clk) begin
    if (judging && leaf_falls > 0 && status_sync_n === 1'b0)
      captured_edges[leaf_falls - 1]++;
  end

  // zero-wait-state transfer, started at a falling apb_clk edge
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 8);
    @(negedge apb_clk);
    data = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("read of %03h: pready %b, pslverr %b", address, apb_pready, apb_pslverr));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // a read whose setup phase ends in the first cycle that shows the crossing low, and one
  // once it has risen again
  task automatic status_reads(int pulse);
    logic [31:0] status;
    int after_rise = 0;
    bit seen = 0;
    wait (leaf_falls == pulse + 1);
    forever begin
      @(negedge apb_clk);
      if (status_sync_n === 1'b0) begin
        seen = 1;
        break;
      end
      if (leaf_rises == pulse + 1)
        after_rise++;
      if (after_rise > 4)
        break;
    end
    if (!seen) begin
      fail($sformatf("pulse %0d not captured: leaf low %0.3f ns from %0.3f ns after an apb_clk edge, STATUS.CORE_RESET never set",
                     pulse, low_ps[pulse] / 1000.0, phase_ps[pulse] / 1000.0));
      return;
    end
    apb_read(ADDR_STATUS, status);
    if (status !== 32'h1 << STATUS_CORE_RESET)
      fail($sformatf("pulse %0d: STATUS read %08h in the cycle that the crossing shows the reset", pulse, status));
    while (status_sync_n !== 1'b1 || leaf_rises != pulse + 1)
      @(negedge apb_clk);
    apb_read(ADDR_STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("pulse %0d: STATUS read %08h after the reset", pulse, status));
  endtask

  // rst_n seen low at exactly reset_edges edges
  task automatic core_pulse();
    @(negedge clk);
    #(clk_period * 0.2);
    rst_n = 1'b0;
    repeat (reset_edges)
      @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  // spacing in clk cycles whose phase step against apb_clk spreads the pulses most evenly
  function automatic int pick_spacing(int shortest);
    int best_spacing = shortest;
    longint best_gap = APB_PERIOD_PS + 1;
    for (int candidate = shortest; candidate < shortest + 400; candidate++) begin
      longint step;
      longint phases[$];
      longint gap;
      step = (longint'(candidate) * period_ps) % APB_PERIOD_PS;
      for (int i = 0; i < pulses; i++)
        phases.push_back((i * step) % APB_PERIOD_PS);
      phases.sort();
      gap = phases[0] + APB_PERIOD_PS - phases[pulses - 1];
      for (int i = 1; i < pulses; i++)
        if (phases[i] - phases[i - 1] > gap)
          gap = phases[i] - phases[i - 1];
      if (gap < best_gap) begin
        best_gap = gap;
        best_spacing = candidate;
      end
    end
    return best_spacing;
  endfunction

  function automatic longint largest_phase_gap();
    longint phases[$];
    longint gap;
    foreach (phase_ps[i])
      phases.push_back(phase_ps[i]);
    phases.sort();
    gap = phases[0] + APB_PERIOD_PS - phases[phases.size() - 1];
    for (int i = 1; i < phases.size(); i++)
      if (phases[i] - phases[i - 1] > gap)
        gap = phases[i] - phases[i - 1];
    return gap;
  endfunction

  initial begin
    longint first_start;
    int safe_edges;
    int captured;
    longint shortest_captured;
    longint worst_margin;
    longint latest_capture;

    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("pulses=%d", pulses));
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    label = $sformatf("%0.3f ns", period_ps / 1000.0);
    in_window = new[pulses];
    captured_edges = new[pulses];
    phase_ps = new[pulses];
    low_ps = new[pulses];
    margin_ps = new[pulses];
    first_capture_ps = new[pulses];
    safe_edges = (APB_PERIOD_PS + CAPTURE_WINDOW_PS) / period_ps + 1;
    captured = 0;
    shortest_captured = -1;
    worst_margin = -1;
    latest_capture = 0;

    // power-up, the core released once the APB unit is out of reset
    fork
      begin
        repeat (APB_RESET_CYCLES + 2)
          @(posedge apb_clk);
        #2;
        apb_rst_n = 1'b1;
      end
      begin
        repeat (32)
          @(posedge clk);
        while (apb_pready !== 1'b1)
          @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
    join
    repeat (READY_RISE_EDGE + 8)
      @(posedge clk);
    if (pg_ready !== 4'b1111)
      fail($sformatf("pg_ready %b after power-up with pg_valid high", pg_ready));

    // pulses stepped in phase against apb_clk
    spacing = pick_spacing(reset_edges + READY_RISE_EDGE + 80);
    first_start = edge_count + 8;
    judging = 1;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      longint start;
      start = first_start + longint'(pulse) * spacing;
      if (edge_count >= start - 1)
        fail($sformatf("pulse %0d: the previous pulse's checks ran past its spacing of %0d cycles", pulse, spacing));
      while (edge_count < start - 1)
        @(posedge clk);
      pulse_index = pulse;
      fork
        core_pulse();
        status_reads(pulse);
      join
    end
    repeat (READY_RISE_EDGE + 8)
      @(posedge clk);

    // figures
    foreach (low_ps[i]) begin
      if ((captured_edges[i] > 0) != (in_window[i] > 0))
        fail($sformatf("pulse %0d: %0d apb_clk edges inside the leaf's low time, crossing low at %0d", i, in_window[i],
                       captured_edges[i]));
      if (captured_edges[i] > 0) begin
        captured++;
        if (shortest_captured < 0 || low_ps[i] < shortest_captured)
          shortest_captured = low_ps[i];
        if (worst_margin < 0 || margin_ps[i] < worst_margin)
          worst_margin = margin_ps[i];
      end
      if (first_capture_ps[i] > latest_capture)
        latest_capture = first_capture_ps[i];
    end
    if (leaf_falls != pulses || leaf_rises != pulses)
      fail($sformatf("%0d pulses sent, the leaf fell %0d times and rose %0d times", pulses, leaf_falls, leaf_rises));
    if (ready_checks == 0)
      fail("pg_ready was never judged");
    if (reset_edges < safe_edges)
      fail($sformatf("%0d edges last %0.3f ns, not more than one APB period plus the %0d ps capture window", reset_edges,
                     reset_edges * period_ps / 1000.0, CAPTURE_WINDOW_PS));

    $display("FIGURE reset_length %s: %0d edges, %0d of %0d pulses captured, spacing %0d cycles, largest phase gap %0.3f ns",
             label, reset_edges, captured, pulses, spacing, largest_phase_gap() / 1000.0);
    $display("FIGURE reset_length %s: shortest captured pulse %0.3f ns, worst capture margin %0.3f ns, latest first apb_clk edge %0.3f ns after the leaf falls",
             label, shortest_captured / 1000.0, worst_margin / 1000.0, latest_capture / 1000.0);
    $display("FIGURE reset_length %s: shortest safe pulse %0d edges (%0.3f ns) against %0.3f ns",
             label, safe_edges, safe_edges * period_ps / 1000.0, (APB_PERIOD_PS + CAPTURE_WINDOW_PS) / 1000.0);
    if (errors == 0)
      $display("PASS reset_length %s: %0d core resets of %0d edges, each seen by STATUS.CORE_RESET, ingest back at edge %0d after each",
               label, pulses, reset_edges, READY_RISE_EDGE);
    else
      $display("FAIL reset_length %s: %0d errors in %0d core resets of %0d edges", label, errors, pulses, reset_edges);
    $finish;
  end

  // watchdog
  initial begin
    #(200_000.0);
    fail("time-out");
    $display("FAIL reset_length %s: time-out", label);
    $finish;
  end

endmodule
