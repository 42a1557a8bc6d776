module rmc_mshr
  import rmc_pkg::*;
  import rmc_bank_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [PEERS-1:0]                    advance,

  // entry state
  output logic [ENTRIES-1:0]                  live,
  output logic [ENTRIES-1:0]                  waiting,
  output logic [ENTRIES-1:0]                  joinable,
  output logic [ENTRIES-1:0]                  holds_way,
  output logic [ENTRIES-1:0][SOURCE_W-1:0]    entry_source,
  output logic [ENTRIES-1:0][TAG_W-1:0]       entry_tag,
  output logic [ENTRIES-1:0][SET_W-1:0]       entry_set,
  output logic [ENTRIES-1:0][SECTOR_W-1:0]    entry_sector,
  output logic [ENTRIES-1:0][1:0]             entry_way,
  output logic [INDEX_W-1:0]                  free_count,
  output logic [INDEX_W-1:0]                  free_index,
  output logic [INDEX_W-1:0]                  occupancy,

  // allocation of a free entry, or re-arm of a replaying one
  input  logic                                allocate,
  input  logic                                allocate_rearm,
  input  logic [INDEX_W-1:0]                  allocate_index,
  input  lookup_t                             allocate_op,
  input  logic [1:0]                          allocate_way,
  input  logic                                allocate_stale,
  input  logic                                allocate_no_install,

  // secondary targets
  input  logic                                join_valid,
  input  logic [INDEX_W-1:0]                  join_index,
  input  logic                                join_channel,
  input  logic [ID_W-1:0]                     join_id,

  input  logic [ENTRIES-1:0]                  mark_stale,

  // replays
  output logic                                replay_valid,
  output lookup_t                             replay_op,
  input  logic                                replay_take,
  input  logic                                replay_finish,
  input  logic [INDEX_W-1:0]                  replay_index,

  // fills
  input  logic                                fill_valid,
  input  logic [INDEX_W-1:0]                  fill_entry,
  output logic [1:0]                          fill_way,
  output logic [SOURCE_W-1:0]                 fill_source,
  output logic [SET_W-1:0]                    fill_set,
  output logic [SECTOR_W-1:0]                 fill_sector,
  output logic                                fill_stale,
  output logic                                fill_no_install
);

  localparam int TARGET_W = 1 + ID_W;
  localparam int COUNT_W = $clog2(SECONDARIES + 1);

  logic [ENTRIES-1:0]                         in_flight;
  logic [ENTRIES-1:0]                         stale;
  logic [ENTRIES-1:0]                         no_install;
  logic [ENTRIES-1:0][COUNT_W-1:0]            count;
  logic [ENTRIES-1:0][SECONDARIES-1:0][TARGET_W-1:0] target;
  logic [ENTRIES-1:0]                         ready;
  logic [ENTRIES-1:0]                         candidate;
  logic                                       candidate_load;
  logic [INDEX_W-1:0]                         candidate_index;
  logic                                       candidate_found;

  assign holds_way = live & ~no_install;

  // replay candidate
  always_comb begin
    candidate_found = 1'b0;
    candidate_index = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (ready[index]) begin
        candidate_found = 1'b1;
        candidate_index = INDEX_W'(index);
      end
    end
  end

  assign candidate_load = !replay_valid || replay_take;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_select
    assign ready[index] = live[index] && !waiting[index] && !in_flight[index] && count[index] != '0;
    assign joinable[index] = live[index] && waiting[index] && count[index] != COUNT_W'(SECONDARIES);
    assign candidate[index] = candidate_load && candidate_found && candidate_index == INDEX_W'(index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (candidate_load) begin
      replay_valid <= candidate_found;
    end
  end

  lookup_t candidate_op;

  // candidate is one-hot, so the fields are gathered with and-or rather than a priority chain
  always_comb begin
    candidate_op = '0;
    candidate_op.kind = LOOKUP_REPLAY;
    for (int index = 0; index < ENTRIES; index++) begin
      for (int slot = 0; slot < SECONDARIES; slot++) begin
        if (candidate[index] && count[index] == COUNT_W'(slot + 1)) begin
          {candidate_op.channel, candidate_op.id} |= target[index][slot];
        end
      end
      if (candidate[index]) begin
        candidate_op.source |= entry_source[index];
        candidate_op.tag |= entry_tag[index];
        candidate_op.set |= entry_set[index];
        candidate_op.sector |= entry_sector[index];
        candidate_op.index |= INDEX_W'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_load) begin
      replay_op <= candidate_op;
    end
  end

  // entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic allocate_here;
    logic fresh_here;
    logic rearm_here;
    logic join_here;
    logic fill_here;
    logic finish_here;
    logic                                  payload_clk;
    logic                                  target_clk;
    logic [SOURCE_W-1:0]                   stored_source;
    logic [TAG_W-1:0]                      stored_tag;
    logic [SET_W-1:0]                      stored_set;
    logic [SECTOR_W-1:0]                   stored_sector;
    logic [1:0]                            stored_way;
    logic                                  stored_no_install;
    logic [SECONDARIES-1:0][TARGET_W-1:0]  stored_target;

    assign allocate_here = allocate && allocate_index == INDEX_W'(index);
    assign fresh_here = allocate_here && !allocate_rearm;
    assign rearm_here = allocate_here && allocate_rearm;
    assign join_here = join_valid && join_index == INDEX_W'(index);
    assign fill_here = fill_valid && fill_entry == INDEX_W'(index);
    assign finish_here = replay_finish && replay_index == INDEX_W'(index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[index] <= 1'b0;
        waiting[index] <= 1'b0;
        in_flight[index] <= 1'b0;
        count[index] <= '0;
      end else begin
        if (fresh_here) begin
          live[index] <= 1'b1;
        end else if (fill_here && count[index] == '0 && !join_here) begin
          live[index] <= 1'b0;
        end else if (finish_here && !rearm_here && count[index] == '0) begin
          live[index] <= 1'b0;
        end

        if (allocate_here) begin
          waiting[index] <= 1'b1;
        end else if (fill_here) begin
          waiting[index] <= 1'b0;
        end

        if (candidate[index]) begin
          in_flight[index] <= 1'b1;
        end else if (finish_here) begin
          in_flight[index] <= 1'b0;
        end

        if (fresh_here) begin
          count[index] <= '0;
        end else if (join_here) begin
          count[index] <= count[index] + 1'b1;
        end else if (candidate[index]) begin
          count[index] <= count[index] - 1'b1;
        end
      end
    end

    // stale takes every acquire of the entry's source and every invalidation of its sector
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stale[index] <= 1'b0;
      end else if (allocate_here) begin
        stale[index] <= allocate_stale;
      end else if (mark_stale[index] || (live[index] && advance[entry_source[index]])) begin
        stale[index] <= 1'b1;
      end
    end

    rmc_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (allocate_here),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      stored_source <= allocate_op.source;
      stored_tag <= allocate_op.tag;
      stored_set <= allocate_op.set;
      stored_sector <= allocate_op.sector;
      stored_way <= allocate_way;
      stored_no_install <= allocate_no_install;
    end

    assign entry_source[index] = stored_source;
    assign entry_tag[index] = stored_tag;
    assign entry_set[index] = stored_set;
    assign entry_sector[index] = stored_sector;
    assign entry_way[index] = stored_way;
    assign no_install[index] = stored_no_install;

    rmc_clock_gate u_target_gate (
      .clk       (clk),
      .enable    (join_here),
      .scan_en   (scan_en),
      .gated_clk (target_clk)
    );

    always_ff @(posedge target_clk) begin
      for (int slot = 0; slot < SECONDARIES; slot++) begin
        if (count[index] == COUNT_W'(slot)) begin
          stored_target[slot] <= {join_channel, join_id};
        end
      end
    end

    assign target[index] = stored_target;

    // no entry is allocated twice, and every update finds the state it expects
    assert property (@(posedge clk) disable iff (!rst_n) fresh_here |-> !live[index]);
    assert property (@(posedge clk) disable iff (!rst_n) rearm_here |-> live[index] && !waiting[index] && in_flight[index]);
    assert property (@(posedge clk) disable iff (!rst_n) join_here |-> joinable[index] || (fill_here && count[index] != COUNT_W'(SECONDARIES)));
    assert property (@(posedge clk) disable iff (!rst_n) fill_here |-> live[index] && waiting[index]);
    assert property (@(posedge clk) disable iff (!rst_n) finish_here |-> in_flight[index]);
  end

  // free entries and occupancy
  always_comb begin
    free_count = '0;
    free_index = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      free_count = free_count + INDEX_W'(!live[index]);
      if (!live[index]) begin
        free_index = INDEX_W'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= INDEX_W'(ENTRIES) - free_count;
    end
  end

  // fill lookup
  always_comb begin
    fill_way = '0;
    fill_source = '0;
    fill_set = '0;
    fill_sector = '0;
    fill_stale = 1'b0;
    fill_no_install = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (fill_entry == INDEX_W'(index)) begin
        fill_way |= entry_way[index];
        fill_source |= entry_source[index];
        fill_set |= entry_set[index];
        fill_sector |= entry_sector[index];
        fill_stale |= stale[index];
        fill_no_install |= no_install[index];
      end
    end
  end

endmodule
