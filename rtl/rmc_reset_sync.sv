module rmc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // The kit's asynchronous flop is instantiated because synthesis may not
  // choose it: it has no scan twin. Its QN is the complement of the state,
  // and RESETN low drives QN high.
  logic [1:0] stage_n;
  logic       first_q;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage_n[0])
  );

  assign first_q = !stage_n[0];

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_q),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage_n[1])
  );

  // scan controls the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : !stage_n[1];

endmodule
