module rmc_top
  import rmc_pkg::*;
#(
  parameter int LINK_CREDITS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,

  // SM crossbar, channel 0
  input  logic                  sm_req0_valid,
  output logic                  sm_req0_ready,
  input  logic [ADDR_W-1:0]     sm_req0_addr,
  input  logic [ID_W-1:0]       sm_req0_id,
  input  logic [2:0]            sm_req0_opcode,
  input  logic [DATA_W-1:0]     sm_req0_wdata,
  input  logic [MASK_W-1:0]     sm_req0_mask,
  output logic                  sm_rsp0_valid,
  output logic [ID_W-1:0]       sm_rsp0_id,
  output logic [DATA_W-1:0]     sm_rsp0_data,

  // SM crossbar, channel 1
  input  logic                  sm_req1_valid,
  output logic                  sm_req1_ready,
  input  logic [ADDR_W-1:0]     sm_req1_addr,
  input  logic [ID_W-1:0]       sm_req1_id,
  input  logic [2:0]            sm_req1_opcode,
  input  logic [DATA_W-1:0]     sm_req1_wdata,
  input  logic [MASK_W-1:0]     sm_req1_mask,
  output logic                  sm_rsp1_valid,
  output logic [ID_W-1:0]       sm_rsp1_id,
  output logic [DATA_W-1:0]     sm_rsp1_data,

  // link layer, requests (credit flow control)
  output logic                  link_req_valid,
  output logic [2:0]            link_req_opcode,
  output logic [ADDR_W-1:0]     link_req_addr,
  output logic [LINK_TAG_W-1:0] link_req_tag,
  output logic [DATA_W-1:0]     link_req_wdata,
  output logic [MASK_W-1:0]     link_req_mask,
  input  logic                  link_req_credit,

  // link layer, fills and bypass completions (no backpressure)
  input  logic                  link_fill_valid,
  input  logic [LINK_TAG_W-1:0] link_fill_tag,
  input  logic [DATA_W-1:0]     link_fill_data,

  // register port, on reg_clk
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [9:0]            scan_in,
  output logic [9:0]            scan_out
);

endmodule
