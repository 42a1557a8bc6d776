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

endmodule
