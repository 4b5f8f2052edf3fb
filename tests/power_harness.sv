`timescale 1ns/1ps
module power_harness;

  etb_tb bench ();

  real start_ns;
  real end_ns;
  bit window_open = 1'b0;
  longint unsigned beats [4] = '{default: 0};
  longint unsigned table_beats = 0;
  longint unsigned row_beats = 0;

  // transfers inside the window, so that runs on the RTL and the netlist can be compared
  always @(posedge bench.clk) begin
    if (window_open) begin
      for (int partition = 0; partition < 4; partition++)
        if (bench.pg_valid[partition] && bench.pg_ready[partition])
          beats[partition]++;
      if (bench.tbl_valid && bench.tbl_ready)
        table_beats++;
      if (bench.row_in_valid)
        row_beats++;
    end
  end

  // the simulator records activity from the window's start; the run ends with the window
  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)) begin
      #(start_ns);
      window_open = 1'b1;
      #(end_ns - start_ns);
      window_open = 1'b0;
      $display("WINDOW %0.3f %0.3f beats %0d %0d %0d %0d tables %0d rows %0d", start_ns, end_ns,
               beats[0], beats[1], beats[2], beats[3], table_beats, row_beats);
      $finish;
    end
  end

endmodule
