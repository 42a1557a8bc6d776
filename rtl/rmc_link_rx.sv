module rmc_link_rx
  import rmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // link layer
  input  logic                          link_fill_valid,
  input  logic [LINK_TAG_W-1:0]         link_fill_tag,
  input  logic [DATA_W-1:0]             link_fill_data,

  // fill bus to the banks
  output logic [BANKS-1:0]              fill_valid,
  output logic [BANKS-1:0][INDEX_W-1:0] fill_entry,
  output logic [BANKS-1:0][DATA_W-1:0]  fill_data,
  output logic                          fill_event,

  // link-originated responses, at the port register and at mid-height
  output logic                          next_valid,
  output logic                          next_channel,
  output logic                          rsp_valid,
  output logic                          rsp_channel,
  output logic [ID_W-1:0]               rsp_id,
  output logic [DATA_W-1:0]             rsp_data
);

  // port register in the north band, then one at mid-height
  logic                  port_valid_q;
  logic [LINK_TAG_W-1:0] port_tag_q;
  logic [DATA_W-1:0]     port_data_q;
  logic                  middle_valid_q;
  logic [LINK_TAG_W-1:0] middle_tag_q;
  logic [DATA_W-1:0]     middle_data_q;
  logic                  port_clk;
  logic                  middle_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      middle_valid_q <= 1'b0;
    end else begin
      port_valid_q <= link_fill_valid;
      middle_valid_q <= port_valid_q;
    end
  end

  rmc_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (link_fill_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_tag_q <= link_fill_tag;
    port_data_q <= link_fill_data;
  end

  rmc_clock_gate u_middle_gate (
    .clk       (clk),
    .enable    (port_valid_q),
    .scan_en   (scan_en),
    .gated_clk (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_tag_q <= port_tag_q;
    middle_data_q <= port_data_q;
  end

  // fills: rows 2 and 3 from the port register, rows 0 and 1 from mid-height
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_fill
    localparam bit NORTH = (bank % 4) >= 2;

    logic                  source_valid;
    logic                  source_bypass;
    logic [2:0]            source_bank;

    assign source_valid = NORTH ? port_valid_q : middle_valid_q;
    assign source_bypass = NORTH ? port_tag_q[17] : middle_tag_q[17];
    assign source_bank = NORTH ? port_tag_q[16:14] : middle_tag_q[16:14];
    assign fill_valid[bank] = source_valid && !source_bypass && source_bank == 3'(bank);
    assign fill_entry[bank] = NORTH ? port_tag_q[13:9] : middle_tag_q[13:9];
    assign fill_data[bank] = NORTH ? port_data_q : middle_data_q;
  end

  assign fill_event = port_valid_q && !port_tag_q[17];

  // every fill and completion answers the requester named in its tag
  assign next_valid = port_valid_q;
  assign next_channel = port_tag_q[8];
  assign rsp_valid = middle_valid_q;
  assign rsp_channel = middle_tag_q[8];
  assign rsp_id = middle_tag_q[7:0];
  assign rsp_data = middle_data_q;

endmodule
