module rmc_bank
  import rmc_pkg::*;
  import rmc_bank_pkg::*;
#(
  parameter int MSHR_ENTRIES = 24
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

  // epoch inputs
  logic [PEERS-1:0][EPOCH_W-1:0] epoch;
  logic [PEERS-1:0]              advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
      advance <= '0;
    end else begin
      epoch <= epoch_value;
      advance <= epoch_advance;
    end
  end

  // fill stage
  logic               fill_stage_valid;
  logic [INDEX_W-1:0] fill_stage_entry;
  logic [DATA_W-1:0]  fill_stage_data;
  logic               fill_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_stage_valid <= 1'b0;
    end else begin
      fill_stage_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_stage_entry <= fill_entry;
  end

  rmc_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_stage_data <= fill_data;
  end

  // input queue
  logic    head_valid;
  lookup_t head;
  logic    head_pop;

  rmc_bank_inq u_inq (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_inval    (req_inval),
    .req_uncached (req_uncached),
    .req_channel  (req_channel),
    .req_id       (req_id),
    .req_source   (req_source),
    .req_tag      (req_tag),
    .req_set      (req_set),
    .req_sector   (req_sector),
    .req_slot     (req_slot),
    .req_credit   (req_credit),
    .head_valid   (head_valid),
    .head         (head),
    .pop          (head_pop)
  );

  // scrubber
  logic             init_busy;
  logic [SET_W-1:0] init_set;
  logic             scrub_valid;
  logic [SET_W-1:0] scrub_set;
  logic             scrub_take;
  logic             scrub_urgent;
  logic             scrub_done;
  logic [SET_W-1:0] scrub_done_set;

  rmc_bank_scrub u_scrub (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .init_busy       (init_busy),
    .init_set        (init_set),
    .read_valid      (scrub_valid),
    .read_set        (scrub_set),
    .read_take       (scrub_take),
    .urgent          (scrub_urgent),
    .done            (scrub_done),
    .done_set        (scrub_done_set),
    .scrub_ready     (scrub_ready),
    .scrub_uncovered (scrub_uncovered)
  );

  // fill tracking
  logic [MSHR_ENTRIES-1:0]               live;
  logic [MSHR_ENTRIES-1:0]               waiting;
  logic [MSHR_ENTRIES-1:0]               joinable;
  logic [MSHR_ENTRIES-1:0]               holds_way;
  logic [MSHR_ENTRIES-1:0][SOURCE_W-1:0] entry_source;
  logic [MSHR_ENTRIES-1:0][TAG_W-1:0]    entry_tag;
  logic [MSHR_ENTRIES-1:0][SET_W-1:0]    entry_set;
  logic [MSHR_ENTRIES-1:0][SECTOR_W-1:0] entry_sector;
  logic [MSHR_ENTRIES-1:0][1:0]          entry_way;
  logic [INDEX_W-1:0]                    free_count;
  logic [INDEX_W-1:0]                    free_index;
  logic                                  allocate;
  logic                                  allocate_rearm;
  logic [INDEX_W-1:0]                    allocate_index;
  lookup_t                               allocate_op;
  logic [1:0]                            allocate_way;
  logic                                  allocate_stale;
  logic                                  allocate_no_install;
  logic                                  join_valid;
  logic [INDEX_W-1:0]                    join_index;
  logic [MSHR_ENTRIES-1:0]               mark_stale;
  logic                                  replay_valid;
  lookup_t                               replay_op;
  logic                                  replay_take;
  logic                                  replay_finish;
  logic [INDEX_W-1:0]                    replay_index;
  logic [1:0]                            fill_way;
  logic [SOURCE_W-1:0]                   fill_source;
  logic [SET_W-1:0]                      fill_set;
  logic [SECTOR_W-1:0]                   fill_sector;
  logic                                  fill_stale;
  logic                                  fill_no_install;

  rmc_mshr #(
    .ENTRIES (MSHR_ENTRIES)
  ) u_mshr (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .live                (live),
    .waiting             (waiting),
    .joinable            (joinable),
    .holds_way           (holds_way),
    .entry_source        (entry_source),
    .entry_tag           (entry_tag),
    .entry_set           (entry_set),
    .entry_sector        (entry_sector),
    .entry_way           (entry_way),
    .free_count          (free_count),
    .free_index          (free_index),
    .occupancy           (miss_occupancy),
    .allocate            (allocate),
    .allocate_rearm      (allocate_rearm),
    .allocate_index      (allocate_index),
    .allocate_op         (allocate_op),
    .allocate_way        (allocate_way),
    .allocate_stale      (allocate_stale),
    .allocate_no_install (allocate_no_install),
    .join_valid          (join_valid),
    .join_index          (join_index),
    .join_channel        (allocate_op.channel),
    .join_id             (allocate_op.id),
    .mark_stale          (mark_stale),
    .replay_valid        (replay_valid),
    .replay_op           (replay_op),
    .replay_take         (replay_take),
    .replay_finish       (replay_finish),
    .replay_index        (replay_index),
    .fill_valid          (fill_stage_valid),
    .fill_entry          (fill_stage_entry),
    .fill_way            (fill_way),
    .fill_source         (fill_source),
    .fill_set            (fill_set),
    .fill_sector         (fill_sector),
    .fill_stale          (fill_stale),
    .fill_no_install     (fill_no_install)
  );

  // lookup pipeline
  logic                  tag_read_enable;
  logic [SET_W-1:0]      tag_read_set;
  tag_entry_t [WAYS-1:0] tag_read_data;
  tag_write_t            tag_write;
  logic [1:0]            data_enable;
  logic [1:0]            data_write;
  logic [1:0][7:0]       data_address;
  logic                  rsp_space;
  logic                  rsp_reserve;
  logic                  read_valid;
  logic                  read_pair;
  logic                  read_channel;
  logic [ID_W-1:0]       read_id;
  logic                  miss_space;
  logic                  miss_push;
  miss_t                 miss_entry;

  rmc_bank_lookup #(
    .ENTRIES (MSHR_ENTRIES)
  ) u_lookup (
    .clk                 (clk),
    .rst_n               (rst_n),
    .epoch               (epoch),
    .advance             (advance),
    .head_valid          (head_valid),
    .head                (head),
    .head_pop            (head_pop),
    .replay_valid        (replay_valid),
    .replay_op           (replay_op),
    .replay_take         (replay_take),
    .scrub_valid         (scrub_valid),
    .scrub_set           (scrub_set),
    .scrub_urgent        (scrub_urgent),
    .scrub_take          (scrub_take),
    .scrub_done          (scrub_done),
    .scrub_done_set      (scrub_done_set),
    .init_busy           (init_busy),
    .init_set            (init_set),
    .tag_read_enable     (tag_read_enable),
    .tag_read_set        (tag_read_set),
    .tag_read_data       (tag_read_data),
    .tag_write           (tag_write),
    .joinable            (joinable),
    .holds_way           (holds_way),
    .entry_source        (entry_source),
    .entry_tag           (entry_tag),
    .entry_set           (entry_set),
    .entry_sector        (entry_sector),
    .entry_way           (entry_way),
    .free_count          (free_count),
    .free_index          (free_index),
    .allocate            (allocate),
    .allocate_rearm      (allocate_rearm),
    .allocate_index      (allocate_index),
    .allocate_op         (allocate_op),
    .allocate_way        (allocate_way),
    .allocate_stale      (allocate_stale),
    .allocate_no_install (allocate_no_install),
    .join_valid          (join_valid),
    .join_index          (join_index),
    .mark_stale          (mark_stale),
    .replay_finish       (replay_finish),
    .replay_index        (replay_index),
    .fill_valid          (fill_stage_valid),
    .fill_entry          (fill_stage_entry),
    .fill_way            (fill_way),
    .fill_source         (fill_source),
    .fill_set            (fill_set),
    .fill_sector         (fill_sector),
    .fill_stale          (fill_stale),
    .fill_no_install     (fill_no_install),
    .data_enable         (data_enable),
    .data_write          (data_write),
    .data_address        (data_address),
    .rsp_space           (rsp_space),
    .rsp_reserve         (rsp_reserve),
    .read_valid          (read_valid),
    .read_pair           (read_pair),
    .read_channel        (read_channel),
    .read_id             (read_id),
    .miss_space          (miss_space),
    .miss_push           (miss_push),
    .miss_entry          (miss_entry)
  );

  // tag arrays, one per way, read with one address
  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    rmc_sram_tag u_tag (
      .clk           (clk),
      .read_enable   (tag_read_enable),
      .read_address  (tag_read_set),
      .read_data     (tag_read_data[way]),
      .write_enable  (tag_write.way[way]),
      .write_address (tag_write.set),
      .write_data    (tag_write.data),
      .write_mask    (tag_write.mask)
    );
  end

  // data arrays, two pairs of one sector each
  logic [1:0][DATA_W-1:0] data_read;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar half = 0; half < 2; half++) begin : g_half
      rmc_sram_data u_data (
        .clk        (clk),
        .enable     (data_enable[pair]),
        .write      (data_write[pair]),
        .address    (data_address[pair]),
        .write_data (fill_stage_data[128 * half +: 128]),
        .read_data  (data_read[pair][128 * half +: 128])
      );
    end
  end

  // response queue
  response_t rsp_push;
  response_t rsp_out;
  logic      rsp_pop;

  assign rsp_push.channel = read_channel;
  assign rsp_push.id = read_id;
  assign rsp_push.data = data_read[read_pair];
  assign rsp_pop = rsp_valid && rsp_ready[rsp_channel];

  rmc_bank_queue #(
    .WIDTH ($bits(response_t)),
    .DEPTH (4)
  ) u_rspq (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .reserve   (rsp_reserve),
    .space     (rsp_space),
    .push      (read_valid),
    .push_data (rsp_push),
    .out_valid (rsp_valid),
    .out_data  (rsp_out),
    .pop       (rsp_pop)
  );

  assign rsp_channel = rsp_out.channel;
  assign rsp_id = rsp_out.id;
  assign rsp_data = rsp_out.data;

  // miss queue
  miss_t miss_out;

  rmc_bank_queue #(
    .WIDTH ($bits(miss_t)),
    .DEPTH (4)
  ) u_missq (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .reserve   (miss_push),
    .space     (miss_space),
    .push      (miss_push),
    .push_data (miss_entry),
    .out_valid (miss_valid),
    .out_data  (miss_out),
    .pop       (miss_valid && miss_ready)
  );

  assign miss_bypass = miss_out.bypass;
  assign miss_index = miss_out.index;
  assign miss_channel = miss_out.channel;
  assign miss_id = miss_out.id;
  assign miss_source = miss_out.source;
  assign miss_tag = miss_out.tag;
  assign miss_set = miss_out.set;
  assign miss_sector = miss_out.sector;

  // chain is stitched after synthesis
  assign scan_out = 1'b0;

  logic unused;

  assign unused = ^{scan_in, waiting, live};

endmodule
