module rmc_bank
  import rmc_pkg::*;
#(
  parameter int MSHR_ENTRIES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // requests from the bank route, one credit per input queue entry
  input  logic                 req_valid,
  input  logic                 req_inval,
  input  logic                 req_uncached,
  input  logic                 req_channel,
  input  logic [ID_W-1:0]      req_id,
  input  logic [SOURCE_W-1:0]  req_source,
  input  logic [TAG_W-1:0]     req_tag,
  input  logic [SET_W-1:0]     req_set,
  input  logic [SECTOR_W-1:0]  req_sector,
  input  logic [INDEX_W-1:0]   req_slot,
  output logic                 req_credit,

  // fills from the link, no backpressure
  input  logic                 fill_valid,
  input  logic [INDEX_W-1:0]   fill_entry,
  input  logic [DATA_W-1:0]    fill_data,

  // miss stream: misses and released bypass slots
  output logic                 miss_valid,
  input  logic                 miss_ready,
  output logic                 miss_bypass,
  output logic [INDEX_W-1:0]   miss_index,
  output logic                 miss_channel,
  output logic [ID_W-1:0]      miss_id,
  output logic [SOURCE_W-1:0]  miss_source,
  output logic [TAG_W-1:0]     miss_tag,
  output logic [SET_W-1:0]     miss_set,
  output logic [SECTOR_W-1:0]  miss_sector,
  output logic [INDEX_W-1:0]   miss_occupancy,

  // responses
  output logic                 rsp_valid,
  output logic                 rsp_channel,
  output logic [ID_W-1:0]      rsp_id,
  output logic [DATA_W-1:0]    rsp_data,
  input  logic [1:0]           rsp_ready,

  // epochs
  input  logic [PEERS*EPOCH_W-1:0] epoch_value,
  input  logic [PEERS-1:0]     epoch_advance,

  // scrubber
  output logic                 scrub_ready,
  output logic [PEERS*EPOCH_W-1:0] scrub_uncovered,

  // test
  input  logic                 scan_en,
  input  logic                 scan_in,
  output logic                 scan_out
);

  // request port
  logic                request_valid;
  logic                request_inval;
  logic                request_channel;
  logic [ID_W-1:0]     request_id;
  logic [SOURCE_W-1:0] request_source;
  logic [TAG_W-1:0]    request_tag;
  logic [SET_W-1:0]    request_set;
  logic [SECTOR_W-1:0] request_sector;
  logic [INDEX_W-1:0]  request_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_inval <= req_inval;
    request_channel <= req_channel;
    request_id <= req_id;
    request_source <= req_source;
    request_tag <= req_tag;
    request_set <= req_set;
    request_sector <= req_sector;
    request_slot <= req_slot;
  end

  // fill port
  logic               install_valid;
  logic [INDEX_W-1:0] install_entry;
  logic [DATA_W-1:0]  install_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_valid <= 1'b0;
    end else begin
      install_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    install_entry <= fill_entry;
    install_data <= fill_data;
  end

  // tag arrays
  logic [3:0][TAG_ENTRY_W-1:0] tag_read_data;
  logic [TAG_ENTRY_W-1:0]      tag_write_data;
  logic [TAG_ENTRY_W-1:0]      tag_write_mask;

  assign tag_write_data = {{(TAG_ENTRY_W - SOURCE_W - TAG_W){1'b0}}, request_source, request_tag};
  assign tag_write_mask = {TAG_ENTRY_W{1'b1}};

  for (genvar way = 0; way < 4; way++) begin : g_tag
    rmc_sram_tag u_tag (
      .clk           (clk),
      .read_enable   (request_valid),
      .read_address  (request_set),
      .read_data     (tag_read_data[way]),
      .write_enable  (install_valid && install_entry[1:0] == way),
      .write_address (install_entry),
      .write_data    (tag_write_data),
      .write_mask    (tag_write_mask)
    );
  end

  // lookup
  logic                lookup_valid;
  logic [3:0]          lookup_hit;
  logic                lookup_channel;
  logic [ID_W-1:0]     lookup_id;
  logic [SET_W-1:0]    lookup_set;
  logic [SECTOR_W-1:0] lookup_sector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_valid && !request_inval;
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      lookup_hit[way] <= tag_read_data[way][TAG_W-1:0] == request_tag;
    end
    lookup_channel <= request_channel;
    lookup_id <= request_id;
    lookup_set <= request_set;
    lookup_sector <= request_sector;
  end

  // data arrays, two pairs of one sector each
  logic [1:0][DATA_W-1:0] data_read_data;
  logic [1:0]             data_enable;
  logic [1:0][7:0]        data_address;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign data_enable[pair] = (install_valid && install_entry[1] == pair) || (lookup_valid && lookup_hit[2 * pair + 1]);
    assign data_address[pair] = install_valid ? {install_entry, 1'b0, 2'b00} : {lookup_set, lookup_hit[2 * pair], lookup_sector};

    for (genvar half = 0; half < 2; half++) begin : g_half
      rmc_sram_data u_data (
        .clk        (clk),
        .enable     (data_enable[pair]),
        .write      (install_valid),
        .address    (data_address[pair]),
        .write_data (install_data[128 * half +: 128]),
        .read_data  (data_read_data[pair][128 * half +: 128])
      );
    end
  end

  // response port
  logic            read_valid;
  logic            read_pair;
  logic            read_channel;
  logic [ID_W-1:0] read_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid && |lookup_hit;
      rsp_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_pair <= lookup_hit[3];
    read_channel <= lookup_channel;
    read_id <= lookup_id;
    rsp_channel <= read_channel;
    rsp_id <= read_id;
    rsp_data <= data_read_data[read_pair];
  end

  // miss port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      req_credit <= 1'b0;
      scrub_ready <= 1'b0;
    end else begin
      miss_valid <= request_valid && (request_inval || req_uncached);
      req_credit <= request_valid;
      scrub_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    miss_bypass <= request_inval;
    miss_index <= request_slot;
    miss_channel <= request_channel;
    miss_id <= request_id;
    miss_source <= request_source;
    miss_tag <= request_tag;
    miss_set <= request_set;
    miss_sector <= request_sector;
  end

  assign miss_occupancy = '0;
  assign scrub_uncovered = '0;
  assign scan_out = 1'b0;

endmodule
