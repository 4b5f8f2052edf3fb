module proof_clock (
  input clk
);

  reg clk_last;

  always @($global_clock) begin
    clk_last <= clk;
  end

  // clk toggles at every formal step
  always @* begin
    assume (clk != clk_last);
  end

endmodule
