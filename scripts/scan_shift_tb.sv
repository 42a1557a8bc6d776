module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 10;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int cycles;
  string trace_name;
  int trace;

  // Every other input is left open, which the simulator reads as 0. The
  // resets are held released, although the shift path never reads them.
  rmc_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift period
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // one line a cycle: the bits driven for the next edge, then the bits seen
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "scan_shift_tb: give +cycles=N and +trace=FILE");
    end
    trace = $fopen(trace_name, "w");
    repeat (cycles) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom);
      $fwrite(trace, "%b %b\n", scan_in, scan_out);
    end
    $fclose(trace);
    $finish;
  end

endmodule
