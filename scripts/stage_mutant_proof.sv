module stage_mutant_proof (
  input logic clk,
  input logic rst_n,
  input logic scan_mode
);

  // partition and builder states
  localparam logic [2:0] DRAIN = 3'd2;
  localparam logic [2:0] CLEAR = 3'd3;
  localparam logic [2:0] SORT = 3'd1;
  localparam logic [2:0] MERGE = 3'd2;
  localparam logic [2:0] TANS = 3'd3;
  localparam logic [2:0] CANON = 3'd4;

  logic [4:0] reset_edges = 5'd0;
  logic [4:0] leaf_low = 5'd0;
  logic       reset_done;
  logic       checking;

  proof_clock u_clock (
    .clk (clk)
  );

  // functional mode
  always_comb begin
    assume (!scan_mode);
  end

  // power-up with the core reset held for its minimum of 16 cycles
  always_ff @(posedge clk) begin
    if (reset_edges != 5'd16) begin
      reset_edges <= reset_edges + 5'd1;
    end
  end

  assign reset_done = reset_edges == 5'd16;

  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
    end
  end

  // in functional mode the leaves repeat the pin four edges later, so later resets
  // are held to the same minimum where the units see them
  always_ff @(posedge clk) begin
    if (u_reset.core_rst_n) begin
      leaf_low <= 5'd0;
    end else if (leaf_low != 5'd16) begin
      leaf_low <= leaf_low + 5'd1;
    end
  end

  always_comb begin
    if (reset_done && u_reset.core_rst_n && leaf_low != 5'd0) begin
      assume (leaf_low == 5'd16);
    end
  end

  // every register with a reset is cleared by the sixth edge
  assign checking = reset_edges > 5'd6;

  // reset tree
  always_comb begin
    assert (reset_edges <= 5'd16);
    assert (leaf_low <= 5'd16);
    if (!reset_done && reset_edges > 5'd0) begin
      assert (!u_reset.u_core_sync.meta);
    end
    if (!reset_done && reset_edges > 5'd1) begin
      assert (!u_reset.u_core_sync.q);
    end
    if (!reset_done && reset_edges > 5'd2) begin
      assert (!u_reset.core_stage_n);
    end
    if (!reset_done && reset_edges > 5'd3) begin
      assert (!u_reset.core_rst_n);
    end
    if (!reset_done && reset_edges > 5'd4) begin
      assert (leaf_low > reset_edges - 5'd5);
    end
  end

  // count link of each partition
  logic [3:0] hist_reset_n;
  logic [3:0] pair_valid;
  logic [3:0] pair_last;
  logic [3:0] count_valid;
  logic [3:0] count_last;
  logic [2:0] hist_state [4];
  logic [8:0] hist_step [4];

  assign hist_reset_n = {u_hist3.rst_logic_n, u_hist2.rst_logic_n, u_hist1.rst_logic_n, u_hist0.rst_logic_n};
  assign pair_valid = {u_hist3.u_reduce.pair_valid, u_hist2.u_reduce.pair_valid, u_hist1.u_reduce.pair_valid, u_hist0.u_reduce.pair_valid};
  assign pair_last = {u_hist3.u_reduce.pair_last, u_hist2.u_reduce.pair_last, u_hist1.u_reduce.pair_last, u_hist0.u_reduce.pair_last};
  assign count_valid = {u_hist3.u_reduce.count_valid, u_hist2.u_reduce.count_valid, u_hist1.u_reduce.count_valid, u_hist0.u_reduce.count_valid};
  assign count_last = {u_hist3.u_reduce.count_last, u_hist2.u_reduce.count_last, u_hist1.u_reduce.count_last, u_hist0.u_reduce.count_last};
  assign hist_state = '{u_hist0.state, u_hist1.state, u_hist2.state, u_hist3.state};
  assign hist_step = '{u_hist0.step, u_hist1.step, u_hist2.step, u_hist3.step};

  // table sequence
  always_comb begin
    if (checking) begin
      assert (!u_builder.header_load || u_builder.state == SORT);
      assert (u_builder.release_page == 4'd0 || (u_builder.state == CANON && u_builder.release_page == 4'd1 << u_builder.served));
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_part
    logic        cnt_ready;
    logic        active;
    logic        staged;
    logic [26:0] page_total;
    logic [8:0]  present_count;
    logic [1:0]  page_flags;
    logic [15:0] page_number;
    logic        unit_reset_n;
    logic        taken;

    etb_stage_mutant u_mutant (
      .clk           (u_builder.g_stage[part].u_stage.clk),
      .rst_n         (u_builder.g_stage[part].u_stage.rst_n),
      .scan_en       (u_builder.g_stage[part].u_stage.scan_en),
      .cnt_data      (u_builder.g_stage[part].u_stage.cnt_data),
      .cnt_flags     (u_builder.g_stage[part].u_stage.cnt_flags),
      .cnt_valid     (u_builder.g_stage[part].u_stage.cnt_valid),
      .cnt_last      (u_builder.g_stage[part].u_stage.cnt_last),
      .cnt_ready     (cnt_ready),
      .active        (active),
      .staged        (staged),
      .release_page  (u_builder.g_stage[part].u_stage.release_page),
      .page_total    (page_total),
      .present_count (present_count),
      .page_flags    (page_flags),
      .page_number   (page_number),
      .build_ce      (u_builder.g_stage[part].u_stage.build_ce),
      .build_we      (u_builder.g_stage[part].u_stage.build_we),
      .build_addr    (u_builder.g_stage[part].u_stage.build_addr),
      .build_wdata   (u_builder.g_stage[part].u_stage.build_wdata),
      .build_rdata   (),
      .test_sel      (u_builder.g_stage[part].u_stage.test_sel),
      .test_ce       (u_builder.g_stage[part].u_stage.test_ce),
      .test_we       (u_builder.g_stage[part].u_stage.test_we),
      .test_addr     (u_builder.g_stage[part].u_stage.test_addr),
      .test_data     (u_builder.g_stage[part].u_stage.test_data),
      .test_cmp      (u_builder.g_stage[part].u_stage.test_cmp),
      .test_expect   (u_builder.g_stage[part].u_stage.test_expect),
      .test_error    ()
    );

    // both copies power up alike
    always_comb begin
      if (reset_edges == 5'd0) begin
        assume (u_mutant.u_gate.u_icg.enable_latched == u_builder.g_stage[part].u_stage.u_gate.u_icg.enable_latched);
        assume (u_mutant.rst_logic_n == u_builder.g_stage[part].u_stage.rst_logic_n);
        assume (u_mutant.cnt_ready == u_builder.g_stage[part].u_stage.cnt_ready);
        assume (u_mutant.held == u_builder.g_stage[part].u_stage.held);
        assume (u_mutant.staged == u_builder.g_stage[part].u_stage.staged);
        assume (u_mutant.symbol == u_builder.g_stage[part].u_stage.symbol);
        assume (u_mutant.write_valid == u_builder.g_stage[part].u_stage.write_valid);
        assume (u_mutant.write_last == u_builder.g_stage[part].u_stage.write_last);
        assume (u_mutant.write_addr == u_builder.g_stage[part].u_stage.write_addr);
        assume (u_mutant.write_data == u_builder.g_stage[part].u_stage.write_data);
        assume (u_mutant.page_flags == u_builder.g_stage[part].u_stage.page_flags);
        assume (u_mutant.page_total == u_builder.g_stage[part].u_stage.page_total);
        assume (u_mutant.present_count == u_builder.g_stage[part].u_stage.present_count);
        assume (u_mutant.page_number == u_builder.g_stage[part].u_stage.page_number);
      end
    end

    // ports of both copies
    always_comb begin
      assert (cnt_ready == u_builder.g_stage[part].u_stage.cnt_ready);
      assert (active == u_builder.g_stage[part].u_stage.active);
      assert (staged == u_builder.g_stage[part].u_stage.staged);
      assert (page_total == u_builder.g_stage[part].u_stage.page_total);
      assert (present_count == u_builder.g_stage[part].u_stage.present_count);
      assert (page_number == u_builder.g_stage[part].u_stage.page_number);
      assert (u_mutant.macro_ce == u_builder.g_stage[part].u_stage.macro_ce);
      assert (u_mutant.macro_we == u_builder.g_stage[part].u_stage.macro_we);
      assert (u_mutant.macro_addr == u_builder.g_stage[part].u_stage.macro_addr);
      assert (u_mutant.macro_wdata == u_builder.g_stage[part].u_stage.macro_wdata);
    end

    // the builder reads the flags only into the table header
    assign taken = u_builder.header_load && u_builder.served == 2'(part);

    always_comb begin
      if (checking && taken) begin
        assert (page_flags == u_builder.g_stage[part].u_stage.page_flags);
      end
    end

    // registers of both copies
    always_comb begin
      assert (u_mutant.u_gate.u_icg.enable_latched == u_builder.g_stage[part].u_stage.u_gate.u_icg.enable_latched);
      assert (u_mutant.rst_logic_n == u_builder.g_stage[part].u_stage.rst_logic_n);
      assert (u_mutant.held == u_builder.g_stage[part].u_stage.held);
      assert (u_mutant.symbol == u_builder.g_stage[part].u_stage.symbol);
      assert (u_mutant.write_valid == u_builder.g_stage[part].u_stage.write_valid);
      assert (u_mutant.write_last == u_builder.g_stage[part].u_stage.write_last);
      assert (u_mutant.write_addr == u_builder.g_stage[part].u_stage.write_addr);
      assert (u_mutant.write_data == u_builder.g_stage[part].u_stage.write_data);
    end

    // resets of the partition, the stage and the builder
    assign unit_reset_n = u_builder.g_stage[part].u_stage.rst_logic_n;

    always_comb begin
      if (checking) begin
        assert (u_reset.hist_rst_n[part] == u_reset.core_rst_n);
        assert (hist_reset_n[part] == unit_reset_n);
        assert (u_builder.rst_logic_n == unit_reset_n);
      end
    end

    // units in reset
    always_comb begin
      if (checking && !u_reset.core_rst_n && leaf_low != 5'd0) begin
        assert (!unit_reset_n);
        assert (!u_builder.g_stage[part].u_stage.cnt_ready);
        assert (!u_builder.g_stage[part].u_stage.cnt_valid);
      end
      if (checking && !u_reset.core_rst_n && leaf_low > 5'd1) begin
        assert (!u_builder.g_stage[part].u_stage.held);
        assert (!u_builder.g_stage[part].u_stage.staged);
        assert (!u_builder.g_stage[part].u_stage.write_valid);
        assert (!u_builder.g_stage[part].u_stage.cnt_last);
        assert (!pair_valid[part] && !pair_last[part] && !count_valid[part] && !count_last[part]);
        assert (hist_state[part] == CLEAR);
        assert (!u_builder.header_load && u_builder.release_page == 4'd0);
      end
    end

    // count pipeline of the partition
    always_comb begin
      if (checking && hist_reset_n[part]) begin
        assert (!u_builder.g_stage[part].u_stage.cnt_last || u_builder.g_stage[part].u_stage.cnt_valid);
        assert (!u_builder.g_stage[part].u_stage.cnt_last || (hist_state[part] == DRAIN && hist_step[part] == 9'd257 && !pair_valid[part] && !count_valid[part]));
        assert (!count_last[part] || (hist_state[part] == DRAIN && hist_step[part] == 9'd257 && count_valid[part] && !pair_valid[part]));
        assert (!pair_last[part] || (hist_state[part] == DRAIN && hist_step[part] == 9'd257 && pair_valid[part]));
        assert (hist_state[part] == DRAIN || !(u_builder.g_stage[part].u_stage.cnt_valid || pair_valid[part] || count_valid[part]));
        assert (hist_state[part] != DRAIN || hist_step[part] < 9'd2 || hist_step[part] > 9'd256 || pair_valid[part]);
        assert (hist_state[part] != DRAIN || hist_step[part] < 9'd3 || hist_step[part] > 9'd256 || count_valid[part]);
        assert (hist_state[part] != DRAIN || hist_step[part] < 9'd4 || hist_step[part] > 9'd256 || u_builder.g_stage[part].u_stage.cnt_valid);
      end
    end

    // a held page stops the partition's next drain within its first beats
    always_comb begin
      if (checking && unit_reset_n) begin
        assert (u_builder.g_stage[part].u_stage.cnt_ready == !u_builder.g_stage[part].u_stage.held);
        assert (!u_builder.g_stage[part].u_stage.staged || u_builder.g_stage[part].u_stage.held);
        assert (!(u_builder.g_stage[part].u_stage.write_valid && u_builder.g_stage[part].u_stage.write_last) || u_builder.g_stage[part].u_stage.held);
        assert (!u_builder.g_stage[part].u_stage.held || hist_state[part] != DRAIN || hist_step[part] <= 9'd4);
      end
    end

    // the page served stays staged until its release
    always_comb begin
      if (checking && u_builder.served == 2'(part) && (u_builder.state == SORT || u_builder.state == MERGE || u_builder.state == TANS || u_builder.release_page != 4'd0)) begin
        assert (u_builder.g_stage[part].u_stage.staged);
      end
    end

    // flags apart only while nothing of the page is held
    always_comb begin
      if (checking) begin
        assert (!taken || u_builder.g_stage[part].u_stage.staged);
        if (page_flags != u_builder.g_stage[part].u_stage.page_flags) begin
          assert (!u_builder.g_stage[part].u_stage.held);
          assert (!u_builder.g_stage[part].u_stage.staged);
          assert (!(u_builder.g_stage[part].u_stage.write_valid && u_builder.g_stage[part].u_stage.write_last));
        end
      end
    end
  end

endmodule

bind etb stage_mutant_proof u_proof (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_mode (scan_mode)
);
