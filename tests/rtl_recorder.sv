`timescale 1ns/1ps
module rtl_recorder;

  etb_tb bench ();

  // every output port of the block and the APB phase inputs, as sampled at each rising clk edge
  clocking sample @(posedge bench.clk);
    input apb_psel = bench.dut.apb_psel;
    input apb_penable = bench.dut.apb_penable;
    input apb_pwrite = bench.dut.apb_pwrite;
    input pg0_ready = bench.dut.pg0_ready;
    input pg1_ready = bench.dut.pg1_ready;
    input pg2_ready = bench.dut.pg2_ready;
    input pg3_ready = bench.dut.pg3_ready;
    input tbl_data = bench.dut.tbl_data;
    input tbl_valid = bench.dut.tbl_valid;
    input tbl_last = bench.dut.tbl_last;
    input row_out_data = bench.dut.row_out_data;
    input row_out_valid = bench.dut.row_out_valid;
    input apb_prdata = bench.dut.apb_prdata;
    input apb_pready = bench.dut.apb_pready;
    input apb_pslverr = bench.dut.apb_pslverr;
    input scan_out = bench.dut.scan_out;
  endclocking

  string record_name;
  int record_file = 0;
  longint unsigned cycle = 0;

  // hex where every bit is known, x or z where every bit is x or z, else each bit behind a b
  function automatic string field(logic [511:0] value, int width);
    string text;
    if (value << (512 - width) === {512{1'bx}} << (512 - width))
      return "x";
    if (value << (512 - width) === {512{1'bz}} << (512 - width))
      return "z";
    if ($isunknown(value)) begin
      text = $sformatf("%b", value);
      return {"b", text.substr(512 - width, 511)};
    end
    text = $sformatf("%h", value);
    return text.substr(128 - (width + 3) / 4, 127);
  endfunction

  initial begin
    if (!$value$plusargs("rtl_record=%s", record_name))
      $fatal(1, "rtl_recorder: no +rtl_record=FILE given");
    record_file = $fopen(record_name, "w");
    if (record_file == 0)
      $fatal(1, "rtl_recorder: cannot open %s", record_name);
    $fdisplay(record_file, {"columns cycle time_ps in:apb_psel:1 in:apb_penable:1 in:apb_pwrite:1",
                            " out:pg0_ready:1 out:pg1_ready:1 out:pg2_ready:1 out:pg3_ready:1",
                            " out:tbl_data:64 out:tbl_valid:1 out:tbl_last:1",
                            " out:row_out_data:512 out:row_out_valid:1",
                            " out:apb_prdata:32 out:apb_pready:1 out:apb_pslverr:1 out:scan_out:40"});
  end

  always @(sample) begin
    cycle++;
    if ($isunknown({sample.apb_psel, sample.apb_penable, sample.apb_pwrite, sample.pg0_ready, sample.pg1_ready,
                    sample.pg2_ready, sample.pg3_ready, sample.tbl_data, sample.tbl_valid, sample.tbl_last,
                    sample.row_out_data, sample.row_out_valid, sample.apb_prdata, sample.apb_pready,
                    sample.apb_pslverr, sample.scan_out}))
      $fdisplay(record_file, "%0d %0d %s %s %s %s %s %s %s %s %s %s %s %s %s %s %s %s", cycle,
                longint'($realtime * 1000.0),
                field(sample.apb_psel, 1), field(sample.apb_penable, 1), field(sample.apb_pwrite, 1),
                field(sample.pg0_ready, 1), field(sample.pg1_ready, 1), field(sample.pg2_ready, 1),
                field(sample.pg3_ready, 1),
                field(sample.tbl_data, 64), field(sample.tbl_valid, 1), field(sample.tbl_last, 1),
                field(sample.row_out_data, 512), field(sample.row_out_valid, 1),
                field(sample.apb_prdata, 32), field(sample.apb_pready, 1), field(sample.apb_pslverr, 1),
                field(sample.scan_out, 40));
    else
      $fdisplay(record_file, "%0d %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle,
                longint'($realtime * 1000.0),
                sample.apb_psel, sample.apb_penable, sample.apb_pwrite,
                sample.pg0_ready, sample.pg1_ready, sample.pg2_ready, sample.pg3_ready,
                sample.tbl_data, sample.tbl_valid, sample.tbl_last,
                sample.row_out_data, sample.row_out_valid,
                sample.apb_prdata, sample.apb_pready, sample.apb_pslverr, sample.scan_out);
  end

  // the end line marks a complete record
  final begin
    if (record_file != 0) begin
      $fdisplay(record_file, "end cycles %0d time_ps %0d", cycle, longint'($realtime * 1000.0));
      $fclose(record_file);
    end
  end

endmodule
