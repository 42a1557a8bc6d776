module rmc_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] grant
);

  // requests above the last winner go first, the lowest of them wins
  logic [WIDTH-1:0] above_q;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] pick;
  logic [WIDTH-1:0] lowest;

  assign masked = request & above_q;
  assign pick = |masked ? masked : request;
  assign lowest = pick & (~pick + 1'b1);
  assign grant = enable ? lowest : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '1;
    end else if (enable && |request) begin
      above_q <= ~((lowest << 1) - 1'b1);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));
  assert property (@(posedge clk) disable iff (!rst_n) enable && |request |-> |grant);

endmodule
