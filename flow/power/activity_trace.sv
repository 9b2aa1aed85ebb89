// the run's activity into the file that +saif names
module activity_trace;
  string file;

  initial begin
    if (!$value$plusargs("saif=%s", file)) file = "lane.saif";
    $dumpfile(file);
    $dumpvars(0, ymir_ec_tb.dut.u_lane0);
  end
endmodule

bind ymir_ec_tb activity_trace u_activity_trace();
