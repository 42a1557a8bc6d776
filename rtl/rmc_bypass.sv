module rmc_bypass
  import rmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // allocation, in the south band
  output logic                   slot_available,
  output logic [INDEX_W-1:0]     slot_next,
  input  logic                   store_issue,
  input  logic                   store_channel,
  input  logic [1:0][ADDR_W-1:0] head_addr,
  input  logic [1:0][ID_W-1:0]   head_id,
  input  logic [1:0][2:0]        head_opcode,
  input  logic [1:0][DATA_W-1:0] head_wdata,
  input  logic [1:0][MASK_W-1:0] head_mask,

  // read and release, in the north band
  input  logic [INDEX_W-1:0]     read_slot,
  input  logic                   release_valid,
  output logic [2:0]             read_opcode,
  output logic                   read_channel,
  output logic [ID_W-1:0]        read_id,
  output logic [ADDR_W-1:0]      read_addr,
  output logic [MASK_W-1:0]      read_mask,
  output logic [DATA_W-1:0]      read_wdata,

  output logic [4:0]             slots_in_use
);

  localparam int SLOT_W = $clog2(BYPASS_SLOTS);

  typedef struct packed {
    logic [2:0]        opcode;
    logic              channel;
    logic [ID_W-1:0]   id;
    logic [ADDR_W-1:0] addr;
    logic [MASK_W-1:0] mask;
    logic [DATA_W-1:0] wdata;
  } payload_t;

  // free slots
  logic [BYPASS_SLOTS-1:0] free_q;
  logic [SLOT_W-1:0]       lowest_free;
  logic                    release_q;
  logic [SLOT_W-1:0]       release_slot_q;
  logic [4:0]              in_use;
  logic [4:0]              in_use_q;

  always_comb begin
    lowest_free = '0;
    for (int slot = BYPASS_SLOTS - 1; slot >= 0; slot--) begin
      if (free_q[slot]) begin
        lowest_free = SLOT_W'(slot);
      end
    end
  end

  assign slot_available = |free_q;
  assign slot_next = INDEX_W'(lowest_free);

  always_comb begin
    in_use = '0;
    for (int slot = 0; slot < BYPASS_SLOTS; slot++) begin
      in_use = in_use + {4'b0, !free_q[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      release_q <= 1'b0;
      release_slot_q <= '0;
      in_use_q <= '0;
    end else begin
      if (store_issue) begin
        free_q[lowest_free] <= 1'b0;
      end
      if (release_q) begin
        free_q[release_slot_q] <= 1'b1;
      end
      release_q <= release_valid;
      release_slot_q <= read_slot[SLOT_W-1:0];
      in_use_q <= in_use;
    end
  end

  assign slots_in_use = in_use_q;

  // payload on its way north, one register at issue and one at mid-height
  payload_t issue_payload;
  logic     issue_clk;
  logic     middle_clk;
  logic     issue_valid_q;
  logic     middle_valid_q;
  logic [SLOT_W-1:0] issue_slot_q;
  logic [SLOT_W-1:0] middle_slot_q;
  payload_t issue_payload_q;
  payload_t middle_payload_q;

  assign issue_payload.opcode = head_opcode[store_channel];
  assign issue_payload.channel = store_channel;
  assign issue_payload.id = head_id[store_channel];
  assign issue_payload.addr = head_addr[store_channel];
  assign issue_payload.mask = head_mask[store_channel];
  assign issue_payload.wdata = head_wdata[store_channel];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      middle_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= store_issue;
      middle_valid_q <= issue_valid_q;
    end
  end

  rmc_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (store_issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_slot_q <= lowest_free;
    issue_payload_q <= issue_payload;
  end

  rmc_clock_gate u_middle_gate (
    .clk       (clk),
    .enable    (issue_valid_q),
    .scan_en   (scan_en),
    .gated_clk (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_slot_q <= issue_slot_q;
    middle_payload_q <= issue_payload_q;
  end

  // table
  payload_t [BYPASS_SLOTS-1:0] table_payload;
  payload_t                    read_payload;

  for (genvar slot = 0; slot < BYPASS_SLOTS; slot++) begin : g_slot
    logic     slot_clk;
    payload_t payload_q;

    rmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (middle_valid_q && middle_slot_q == slot),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload_q <= middle_payload_q;
    end

    assign table_payload[slot] = payload_q;
  end

  assign read_payload = table_payload[read_slot[SLOT_W-1:0]];
  assign read_opcode = read_payload.opcode;
  assign read_channel = read_payload.channel;
  assign read_id = read_payload.id;
  assign read_addr = read_payload.addr;
  assign read_mask = read_payload.mask;
  assign read_wdata = read_payload.wdata;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) store_issue |-> slot_available);
  assert property (@(posedge clk) disable iff (!rst_n) release_valid |-> int'(read_slot) < BYPASS_SLOTS);
  assert property (@(posedge clk) disable iff (!rst_n) release_valid |-> !free_q[read_slot[SLOT_W-1:0]]);
  assert property (@(posedge clk) disable iff (!rst_n) !(store_issue && release_q && release_slot_q == lowest_free));

endmodule
