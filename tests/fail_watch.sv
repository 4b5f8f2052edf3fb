// The fail vectors may change only while the APB unit's synchronized acknowledge is low.
// The watch reaches into the APB unit, which the sign-off bench may not, so the project's
// own runs of the bench add this file, and a netlist without etb_apb leaves it unbound.
module etb_tb_fail_watch (
  input logic        apb_clk,
  input logic        ack_sync,
  input logic [31:0] fail_hist,
  input logic [7:0]  fail_top
);

  // armed once the acknowledge is low after the core's first reset, since both sides hold
  // power-up values before it
  bit armed = 0;
  logic [31:0] hist_before;
  logic [7:0] top_before;

  initial
    etb_tb.fail_watch_bound = 1;

  always @(posedge apb_clk)
    if (etb_tb.core_reset_seen && ack_sync === 1'b0)
      armed = 1;

  always @(fail_hist or fail_top) begin
    etb_tb.fail_vector_changes++;
    if (armed && ack_sync === 1'b1)
      etb_tb.fail($sformatf("fail vectors changed from %08h %02h to %08h %02h while the APB unit's synchronized BIST_ACK was high",
                            hist_before, top_before, fail_hist, fail_top));
    hist_before = fail_hist;
    top_before = fail_top;
  end

endmodule

bind etb_apb etb_tb_fail_watch u_fail_watch (
  .apb_clk   (apb_clk),
  .ack_sync  (ack_sync),
  .fail_hist (fail_hist),
  .fail_top  (fail_top)
);
