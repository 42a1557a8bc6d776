module rmc_bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             reserve,
  output logic             space,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = $clog2(STORE);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // occupancy counts reserved slots whose data has not arrived yet
  logic [COUNT_W-1:0] occupancy;

  assign space = occupancy < COUNT_W'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + COUNT_W'(reserve) - COUNT_W'(pop);
    end
  end

  // storage behind the output register
  logic [STORE-1:0][WIDTH-1:0] store_data;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [COUNT_W-1:0]          store_count;
  logic                        store_empty;
  logic                        load_out;
  logic                        out_from_push;
  logic                        store_push;
  logic                        store_pop;

  assign store_empty = store_count == '0;
  assign load_out = !out_valid || pop;
  assign out_from_push = load_out && store_empty;
  assign store_push = push && !out_from_push;
  assign store_pop = load_out && !store_empty;

  function automatic logic [POINTER_W-1:0] next_pointer(logic [POINTER_W-1:0] pointer);
    return pointer == POINTER_W'(STORE - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (store_push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (store_pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      store_count <= store_count + COUNT_W'(store_push) - COUNT_W'(store_pop);
      if (load_out) begin
        out_valid <= push || !store_empty;
      end
    end
  end

  for (genvar slot = 0; slot < STORE; slot++) begin : g_store
    logic             slot_clk;
    logic [WIDTH-1:0] stored;

    rmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_push && write_pointer == POINTER_W'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= push_data;
    end

    assign store_data[slot] = stored;
  end

  // output register
  logic out_clk;

  rmc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out && (push || !store_empty)),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  logic [WIDTH-1:0] store_head;

  always_comb begin
    store_head = '0;
    for (int slot = 0; slot < STORE; slot++) begin
      if (read_pointer == POINTER_W'(slot)) begin
        store_head = store_data[slot];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    out_data <= store_empty ? push_data : store_head;
  end

  // overflow and underflow
  assert property (@(posedge clk) disable iff (!rst_n) !(reserve && !space));
  assert property (@(posedge clk) disable iff (!rst_n) !(store_push && store_count == COUNT_W'(STORE)));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !out_valid));

endmodule
