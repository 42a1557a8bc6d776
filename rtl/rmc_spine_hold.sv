module rmc_spine_hold #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // bank side
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             ready,
  output logic             transfer,

  // spine side
  input  logic             take,
  input  logic             take_next,
  output logic             waiting,
  output logic [WIDTH-1:0] held_data
);

  // ready is high for the next cycle when the entry will be empty then, or
  // when its content leaves in that cycle
  logic ready_q;
  logic occupied_q;
  logic occupied_next;
  logic data_clk;

  assign transfer = in_valid && ready_q;
  assign ready = ready_q;
  assign waiting = occupied_q && !take;
  assign occupied_next = transfer || waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      occupied_q <= 1'b0;
    end else begin
      ready_q <= !occupied_next || take_next;
      occupied_q <= occupied_next;
    end
  end

  rmc_clock_gate u_gate (
    .clk       (clk),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_data <= in_data;
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) take |-> occupied_q);
  assert property (@(posedge clk) disable iff (!rst_n) transfer |-> !occupied_q || take);

endmodule
