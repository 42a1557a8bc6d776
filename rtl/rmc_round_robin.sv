module rmc_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] grant
);

  localparam int INDEX_W = $clog2(WIDTH);

  // the first request at or after the pointer wins
  // WIDTH is a power of two, so the index wraps by itself
  logic [INDEX_W-1:0] pointer_q;
  logic [INDEX_W-1:0] place;
  logic [INDEX_W-1:0] winner;
  logic               found;

  always_comb begin
    winner = '0;
    found = 1'b0;
    for (int offset = 0; offset < WIDTH; offset++) begin
      place = pointer_q + INDEX_W'(offset);
      if (!found && request[place]) begin
        winner = place;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    grant = '0;
    if (enable && found) begin
      grant[winner] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else if (enable && found) begin
      pointer_q <= winner + 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));

endmodule
