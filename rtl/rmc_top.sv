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

  // resets
  // reg_rst_n is also synchronized to clk, for the clk side of the register
  // port's handshake, which rst_n does not reset.
  logic core_rst_n;
  logic register_rst_n;
  logic handshake_rst_n;

  rmc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  rmc_reset_sync u_register_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (register_rst_n)
  );

  rmc_reset_sync u_handshake_reset (
    .clk        (clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (handshake_rst_n)
  );

  // bank signals
  logic [BANKS-1:0]                      req_valid;
  logic [BANKS-1:0]                      req_inval;
  logic [BANKS-1:0]                      req_uncached;
  logic [BANKS-1:0]                      req_channel;
  logic [BANKS-1:0][ID_W-1:0]            req_id;
  logic [BANKS-1:0][SOURCE_W-1:0]        req_source;
  logic [BANKS-1:0][TAG_W-1:0]           req_tag;
  logic [BANKS-1:0][SET_W-1:0]           req_set;
  logic [BANKS-1:0][SECTOR_W-1:0]        req_sector;
  logic [BANKS-1:0][INDEX_W-1:0]         req_slot;
  logic [BANKS-1:0]                      req_credit;
  logic [BANKS-1:0]                      fill_valid;
  logic [BANKS-1:0][INDEX_W-1:0]         fill_entry;
  logic [BANKS-1:0][DATA_W-1:0]          fill_data;
  logic [BANKS-1:0]                      miss_valid;
  logic [BANKS-1:0]                      miss_ready;
  logic [BANKS-1:0]                      miss_bypass;
  logic [BANKS-1:0][INDEX_W-1:0]         miss_index;
  logic [BANKS-1:0]                      miss_channel;
  logic [BANKS-1:0][ID_W-1:0]            miss_id;
  logic [BANKS-1:0][SOURCE_W-1:0]        miss_source;
  logic [BANKS-1:0][TAG_W-1:0]           miss_tag;
  logic [BANKS-1:0][SET_W-1:0]           miss_set;
  logic [BANKS-1:0][SECTOR_W-1:0]        miss_sector;
  logic [BANKS-1:0][INDEX_W-1:0]         miss_occupancy;
  logic [BANKS-1:0]                      scrub_ready;
  logic [BANKS-1:0][PEERS*EPOCH_W-1:0]   scrub_uncovered;
  logic [PEERS*EPOCH_W-1:0]              epoch_value;
  logic [PEERS-1:0]                      epoch_advance;

  // responses waiting at the spine, one a bank
  logic [1:0][BANKS-1:0]                 candidate;
  logic [1:0][BANKS-1:0]                 grant;
  logic [1:0][BANKS-1:0]                 grant_next;
  logic [BANKS-1:0][ID_W-1:0]            held_id;
  logic [BANKS-1:0][DATA_W-1:0]          held_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic              rsp_valid;
    logic              rsp_channel;
    logic [ID_W-1:0]   rsp_id;
    logic [DATA_W-1:0] rsp_data;
    logic              rsp_ready;
    logic              transfer;
    logic              waiting;
    logic              held_channel;

    rmc_bank u_bank (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .req_valid       (req_valid[bank]),
      .req_inval       (req_inval[bank]),
      .req_uncached    (req_uncached[bank]),
      .req_channel     (req_channel[bank]),
      .req_id          (req_id[bank]),
      .req_source      (req_source[bank]),
      .req_tag         (req_tag[bank]),
      .req_set         (req_set[bank]),
      .req_sector      (req_sector[bank]),
      .req_slot        (req_slot[bank]),
      .req_credit      (req_credit[bank]),
      .fill_valid      (fill_valid[bank]),
      .fill_entry      (fill_entry[bank]),
      .fill_data       (fill_data[bank]),
      .miss_valid      (miss_valid[bank]),
      .miss_ready      (miss_ready[bank]),
      .miss_bypass     (miss_bypass[bank]),
      .miss_index      (miss_index[bank]),
      .miss_channel    (miss_channel[bank]),
      .miss_id         (miss_id[bank]),
      .miss_source     (miss_source[bank]),
      .miss_tag        (miss_tag[bank]),
      .miss_set        (miss_set[bank]),
      .miss_sector     (miss_sector[bank]),
      .miss_occupancy  (miss_occupancy[bank]),
      .rsp_valid       (rsp_valid),
      .rsp_channel     (rsp_channel),
      .rsp_id          (rsp_id),
      .rsp_data        (rsp_data),
      .rsp_ready       ({2{rsp_ready}}),
      .epoch_value     (epoch_value),
      .epoch_advance   (epoch_advance),
      .scrub_ready     (scrub_ready[bank]),
      .scrub_uncovered (scrub_uncovered[bank]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[bank]),
      .scan_out        (scan_out[bank])
    );

    rmc_spine_hold #(
      .WIDTH (1 + ID_W + DATA_W)
    ) u_rsp_hold (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (rsp_valid),
      .in_data   ({rsp_channel, rsp_id, rsp_data}),
      .ready     (rsp_ready),
      .transfer  (transfer),
      .take      (grant[0][bank] || grant[1][bank]),
      .take_next (grant_next[0][bank] || grant_next[1][bank]),
      .waiting   (waiting),
      .held_data ({held_channel, held_id[bank], held_data[bank]})
    );

    assign candidate[0][bank] = (transfer && !rsp_channel) || (waiting && !held_channel);
    assign candidate[1][bank] = (transfer && rsp_channel) || (waiting && held_channel);
  end

  // initial tag sweep
  logic [BANKS-1:0] sweep_done_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_done_q <= '0;
    end else begin
      sweep_done_q <= scrub_ready;
    end
  end

  // SM request ports
  logic [1:0]                 sm_valid;
  logic [1:0]                 sm_ready;
  logic [1:0][ADDR_W-1:0]     sm_addr;
  logic [1:0][ID_W-1:0]       sm_id;
  logic [1:0][2:0]            sm_opcode;
  logic [1:0][DATA_W-1:0]     sm_wdata;
  logic [1:0][MASK_W-1:0]     sm_mask;
  logic [1:0]                 accepted;
  logic [1:0][1:0]            queue_count;
  logic [1:0]                 issue;
  logic [1:0]                 head_valid;
  logic [1:0]                 head_load;
  logic [1:0]                 head_store;
  logic [1:0]                 head_acquire;
  logic [1:0][2:0]            head_bank;
  logic [1:0][2:0]            head_opcode;
  logic [1:0][ADDR_W-1:0]     head_addr;
  logic [1:0][ID_W-1:0]       head_id;
  logic [1:0][DATA_W-1:0]     head_wdata;
  logic [1:0][MASK_W-1:0]     head_mask;
  logic [1:0][1:0]            head_older;
  logic [1:0]                 second_ordered;

  assign sm_valid = {sm_req1_valid, sm_req0_valid};
  assign sm_addr = {sm_req1_addr, sm_req0_addr};
  assign sm_id = {sm_req1_id, sm_req0_id};
  assign sm_opcode = {sm_req1_opcode, sm_req0_opcode};
  assign sm_wdata = {sm_req1_wdata, sm_req0_wdata};
  assign sm_mask = {sm_req1_mask, sm_req0_mask};
  assign sm_req0_ready = sm_ready[0];
  assign sm_req1_ready = sm_ready[1];

  for (genvar channel = 0; channel < 2; channel++) begin : g_port
    rmc_sm_port #(
      .CHANNEL (channel[0])
    ) u_sm_port (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .sweep_done     (&sweep_done_q),
      .sm_valid       (sm_valid[channel]),
      .sm_ready       (sm_ready[channel]),
      .sm_addr        (sm_addr[channel]),
      .sm_id          (sm_id[channel]),
      .sm_opcode      (sm_opcode[channel]),
      .sm_wdata       (sm_wdata[channel]),
      .sm_mask        (sm_mask[channel]),
      .accepted       (accepted[channel]),
      .count          (queue_count[channel]),
      .other_accepted (accepted[1 - channel]),
      .other_count    (queue_count[1 - channel]),
      .other_issue    (issue[1 - channel]),
      .head_valid     (head_valid[channel]),
      .head_load      (head_load[channel]),
      .head_store     (head_store[channel]),
      .head_acquire   (head_acquire[channel]),
      .head_bank      (head_bank[channel]),
      .head_opcode    (head_opcode[channel]),
      .head_addr      (head_addr[channel]),
      .head_id        (head_id[channel]),
      .head_wdata     (head_wdata[channel]),
      .head_mask      (head_mask[channel]),
      .head_older     (head_older[channel]),
      .second_ordered (second_ordered[channel]),
      .issue          (issue[channel])
    );
  end

  // route to the banks
  logic                cache_enable;
  logic [PEERS-1:0]    peer_enable;
  logic                slot_available;
  logic [INDEX_W-1:0]  slot_next;
  logic                store_issue;
  logic                store_channel;
  logic [1:0]          acquire_ready;
  logic [PEERS-1:0]    peer_ready;
  logic                acquire_issue;
  logic                acquire_channel;
  logic [SOURCE_W-1:0] acquire_peer;
  logic [ID_W-1:0]     acquire_id;

  rmc_bank_route u_route (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cache_enable    (cache_enable),
    .peer_enable     (peer_enable),
    .head_valid      (head_valid),
    .head_load       (head_load),
    .head_store      (head_store),
    .head_acquire    (head_acquire),
    .head_bank       (head_bank),
    .head_addr       (head_addr),
    .head_id         (head_id),
    .head_older      (head_older),
    .second_ordered  (second_ordered),
    .issue           (issue),
    .slot_available  (slot_available),
    .slot_next       (slot_next),
    .store_issue     (store_issue),
    .store_channel   (store_channel),
    .acquire_ready   (acquire_ready),
    .peer_ready      (peer_ready),
    .acquire_issue   (acquire_issue),
    .acquire_channel (acquire_channel),
    .acquire_peer    (acquire_peer),
    .acquire_id      (acquire_id),
    .req_valid       (req_valid),
    .req_inval       (req_inval),
    .req_uncached    (req_uncached),
    .req_channel     (req_channel),
    .req_id          (req_id),
    .req_source      (req_source),
    .req_tag         (req_tag),
    .req_set         (req_set),
    .req_sector      (req_sector),
    .req_slot        (req_slot),
    .req_credit      (req_credit)
  );

  // stores and atomics
  logic [INDEX_W-1:0]  read_slot;
  logic                release_valid;
  logic [2:0]          read_opcode;
  logic                read_channel;
  logic [ID_W-1:0]     read_id;
  logic [ADDR_W-1:0]   read_addr;
  logic [MASK_W-1:0]   read_mask;
  logic [DATA_W-1:0]   read_wdata;
  logic [4:0]          slots_in_use;

  rmc_bypass u_bypass (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slot_available (slot_available),
    .slot_next      (slot_next),
    .store_issue    (store_issue),
    .store_channel  (store_channel),
    .head_addr      (head_addr),
    .head_id        (head_id),
    .head_opcode    (head_opcode),
    .head_wdata     (head_wdata),
    .head_mask      (head_mask),
    .read_slot      (read_slot),
    .release_valid  (release_valid),
    .read_opcode    (read_opcode),
    .read_channel   (read_channel),
    .read_id        (read_id),
    .read_addr      (read_addr),
    .read_mask      (read_mask),
    .read_wdata     (read_wdata),
    .slots_in_use   (slots_in_use)
  );

  // epochs
  logic [1:0]           ack_valid;
  logic [1:0][ID_W-1:0] ack_id;
  logic [1:0]           ack_sent;

  rmc_epoch u_epoch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .acquire_issue   (acquire_issue),
    .acquire_channel (acquire_channel),
    .acquire_peer    (acquire_peer),
    .acquire_id      (acquire_id),
    .acquire_ready   (acquire_ready),
    .peer_ready      (peer_ready),
    .epoch_value     (epoch_value),
    .epoch_advance   (epoch_advance),
    .scrub_uncovered (scrub_uncovered),
    .ack_valid       (ack_valid),
    .ack_id          (ack_id),
    .ack_sent        (ack_sent)
  );

  // link requests
  logic [6:0] credits;
  logic       miss_event;

  rmc_link_tx #(
    .LINK_CREDITS (LINK_CREDITS)
  ) u_link_tx (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_bypass     (miss_bypass),
    .miss_index      (miss_index),
    .miss_channel    (miss_channel),
    .miss_id         (miss_id),
    .miss_source     (miss_source),
    .miss_tag        (miss_tag),
    .miss_set        (miss_set),
    .miss_sector     (miss_sector),
    .read_slot       (read_slot),
    .release_valid   (release_valid),
    .read_opcode     (read_opcode),
    .read_channel    (read_channel),
    .read_id         (read_id),
    .read_addr       (read_addr),
    .read_mask       (read_mask),
    .read_wdata      (read_wdata),
    .link_req_valid  (link_req_valid),
    .link_req_opcode (link_req_opcode),
    .link_req_addr   (link_req_addr),
    .link_req_tag    (link_req_tag),
    .link_req_wdata  (link_req_wdata),
    .link_req_mask   (link_req_mask),
    .link_req_credit (link_req_credit),
    .credits         (credits),
    .miss_event      (miss_event)
  );

  // fills and completions
  logic              fill_event;
  logic              link_next_valid;
  logic              link_next_channel;
  logic              link_rsp_valid;
  logic              link_rsp_channel;
  logic [ID_W-1:0]   link_rsp_id;
  logic [DATA_W-1:0] link_rsp_data;

  rmc_link_rx u_link_rx (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .link_fill_valid (link_fill_valid),
    .link_fill_tag   (link_fill_tag),
    .link_fill_data  (link_fill_data),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .fill_event      (fill_event),
    .next_valid      (link_next_valid),
    .next_channel    (link_next_channel),
    .rsp_valid       (link_rsp_valid),
    .rsp_channel     (link_rsp_channel),
    .rsp_id          (link_rsp_id),
    .rsp_data        (link_rsp_data)
  );

  // SM response ports
  logic [1:0]              sm_rsp_valid;
  logic [1:0][ID_W-1:0]    sm_rsp_id;
  logic [1:0][DATA_W-1:0]  sm_rsp_data;
  logic [1:0]              bank_sent;

  for (genvar channel = 0; channel < 2; channel++) begin : g_merge
    rmc_rsp_merge #(
      .CHANNEL (channel[0])
    ) u_rsp_merge (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .candidate         (candidate[channel]),
      .held_id           (held_id),
      .held_data         (held_data),
      .grant             (grant[channel]),
      .grant_next        (grant_next[channel]),
      .link_next_valid   (link_next_valid),
      .link_next_channel (link_next_channel),
      .link_valid        (link_rsp_valid),
      .link_channel      (link_rsp_channel),
      .link_id           (link_rsp_id),
      .link_data         (link_rsp_data),
      .ack_valid         (ack_valid[channel]),
      .ack_id            (ack_id[channel]),
      .ack_sent          (ack_sent[channel]),
      .sm_rsp_valid      (sm_rsp_valid[channel]),
      .sm_rsp_id         (sm_rsp_id[channel]),
      .sm_rsp_data       (sm_rsp_data[channel]),
      .bank_sent         (bank_sent[channel])
    );
  end

  assign sm_rsp0_valid = sm_rsp_valid[0];
  assign sm_rsp0_id = sm_rsp_id[0];
  assign sm_rsp0_data = sm_rsp_data[0];
  assign sm_rsp1_valid = sm_rsp_valid[1];
  assign sm_rsp1_id = sm_rsp_id[1];
  assign sm_rsp1_data = sm_rsp_data[1];

  // registers
  rmc_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (register_rst_n),
    .handshake_rst_n (handshake_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .cache_enable (cache_enable),
    .peer_enable  (peer_enable),
    .credits      (credits),
    .sweep_done   (sweep_done_q),
    .slots_in_use (slots_in_use),
    .occupancy    (miss_occupancy),
    .epochs       (epoch_value),
    .bank_sent    (bank_sent),
    .miss_event   (miss_event),
    .fill_event   (fill_event)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[9:8] = 2'b00;

  // checks
  // A request reaches its bank one cycle after it leaves its queue, and an
  // acquire's pulse reaches every bank one cycle after the acquire leaves.
  // Requests accepted after the acquire leave a cycle later at the earliest,
  // so they reach their bank after the pulse.
  assert property (@(posedge clk) disable iff (!core_rst_n) acquire_issue |=> epoch_advance[$past(acquire_peer)]);
  assert property (@(posedge clk) disable iff (!core_rst_n) |(issue & (head_load | head_store)) |=> |req_valid);

endmodule
