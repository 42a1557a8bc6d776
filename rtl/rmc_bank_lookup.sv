module rmc_bank_lookup
  import rmc_pkg::*;
  import rmc_bank_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [PEERS-1:0][EPOCH_W-1:0]    epoch,
  input  logic [PEERS-1:0]                 advance,

  // read slot requesters
  input  logic                             head_valid,
  input  lookup_t                          head,
  output logic                             head_pop,
  input  logic                             replay_valid,
  input  lookup_t                          replay_op,
  output logic                             replay_take,
  input  logic                             scrub_valid,
  input  logic [SET_W-1:0]                 scrub_set,
  input  logic                             scrub_urgent,
  output logic                             scrub_take,
  output logic                             scrub_done,
  output logic [SET_W-1:0]                 scrub_done_set,
  input  logic                             init_busy,
  input  logic [SET_W-1:0]                 init_set,

  // tag arrays
  output logic                             tag_read_enable,
  output logic [SET_W-1:0]                 tag_read_set,
  input  tag_entry_t [WAYS-1:0]            tag_read_data,
  output tag_write_t                       tag_write,

  // fill tracking
  input  logic [ENTRIES-1:0]               joinable,
  input  logic [ENTRIES-1:0]               holds_way,
  input  logic [ENTRIES-1:0][SOURCE_W-1:0] entry_source,
  input  logic [ENTRIES-1:0][TAG_W-1:0]    entry_tag,
  input  logic [ENTRIES-1:0][SET_W-1:0]    entry_set,
  input  logic [ENTRIES-1:0][SECTOR_W-1:0] entry_sector,
  input  logic [ENTRIES-1:0][1:0]          entry_way,
  input  logic [INDEX_W-1:0]               free_count,
  input  logic [INDEX_W-1:0]               free_index,
  output logic                             allocate,
  output logic                             allocate_rearm,
  output logic [INDEX_W-1:0]               allocate_index,
  output lookup_t                          allocate_op,
  output logic [1:0]                       allocate_way,
  output logic                             allocate_stale,
  output logic                             allocate_no_install,
  output logic                             join_valid,
  output logic [INDEX_W-1:0]               join_index,
  output logic [ENTRIES-1:0]               mark_stale,
  output logic                             replay_finish,
  output logic [INDEX_W-1:0]               replay_index,

  // fill stage
  input  logic                             fill_valid,
  input  logic [INDEX_W-1:0]               fill_entry,
  input  logic [1:0]                       fill_way,
  input  logic [SOURCE_W-1:0]              fill_source,
  input  logic [SET_W-1:0]                 fill_set,
  input  logic [SECTOR_W-1:0]              fill_sector,
  input  logic                             fill_stale,
  input  logic                             fill_no_install,

  // data arrays, one sector-wide pair each
  output logic [1:0]                       data_enable,
  output logic [1:0]                       data_write,
  output logic [1:0][7:0]                  data_address,

  // queues
  input  logic                             rsp_space,
  output logic                             rsp_reserve,
  output logic                             read_valid,
  output logic                             read_pair,
  output logic                             read_channel,
  output logic [ID_W-1:0]                  read_id,
  input  logic                             miss_space,
  output logic                             miss_push,
  output miss_t                            miss_entry
);

  logic stall;
  logic fire;

  // read slot: replay, request, invalidation, scrub; the scrubber goes first once it is urgent
  lookup_t    scrub_op;
  lookup_t    select_op;
  logic       select_valid;
  logic [1:0] loads_ahead;
  logic       head_allowed;
  logic       t_valid;
  lookup_t    t_op;

  assign scrub_op = '{kind: LOOKUP_SCRUB, set: scrub_set, default: '0};

  logic d_valid;
  lookup_t d_op;

  // a load enters only when a fill tracking entry is left for every load ahead of it
  assign loads_ahead = 2'(t_valid && t_op.kind == LOOKUP_LOAD) + 2'(d_valid && d_op.kind == LOOKUP_LOAD);
  assign head_allowed = head_valid && (head.kind == LOOKUP_INVAL || free_count > INDEX_W'(loads_ahead));

  always_comb begin
    select_valid = 1'b0;
    select_op = scrub_op;
    head_pop = 1'b0;
    replay_take = 1'b0;
    scrub_take = 1'b0;
    if (!stall && !init_busy) begin
      if (scrub_urgent && scrub_valid) begin
        select_valid = 1'b1;
        scrub_take = 1'b1;
      end else if (replay_valid) begin
        select_valid = 1'b1;
        select_op = replay_op;
        replay_take = 1'b1;
      end else if (head_allowed) begin
        select_valid = 1'b1;
        select_op = head;
        head_pop = 1'b1;
      end else if (scrub_valid) begin
        select_valid = 1'b1;
        scrub_take = 1'b1;
      end
    end
  end

  // a stalled lookup reads its set again, since the array holds read data for one cycle only
  assign tag_read_enable = stall ? t_valid : select_valid;
  assign tag_read_set = stall ? t_op.set : select_op.set;

  // tag read stage
  logic t_advanced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else if (!stall) begin
      t_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      t_op <= select_op;
      t_advanced <= advance[select_op.source];
    end else begin
      t_advanced <= t_advanced || advance[t_op.source];
    end
  end

  // fill tracking matches, found a cycle ahead of the decision
  logic [ENTRIES-1:0] t_sector_match;
  logic [ENTRIES-1:0] t_set_match;
  logic               fresh_allocate;
  logic               same_set_dt;
  logic               same_sector_dt;

  assign same_set_dt = d_op.set == t_op.set;
  assign same_sector_dt = same_set_dt && d_op.source == t_op.source && d_op.tag == t_op.tag && d_op.sector == t_op.sector;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      t_set_match[index] = entry_set[index] == t_op.set;
      t_sector_match[index] = t_set_match[index] && entry_source[index] == t_op.source &&
                              entry_tag[index] == t_op.tag && entry_sector[index] == t_op.sector;
      if (fresh_allocate && free_index == INDEX_W'(index)) begin
        t_set_match[index] = same_set_dt;
        t_sector_match[index] = same_sector_dt;
      end
    end
  end

  // decision stage
  tag_entry_t [WAYS-1:0] d_tags;
  tag_write_t            write_previous;
  logic                  d_advanced;
  logic                  d_invalidated;
  logic [ENTRIES-1:0]    d_sector_match;
  logic [ENTRIES-1:0]    d_set_match;
  logic                  invalidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (!stall) begin
      d_valid <= t_valid;
    end
  end

  // every tag write not yet seen by a read is merged into the lookup of its set
  // The write of the previous cycle is kept with its way enables already
  // matched against both candidate sets, so that the merge at the decision
  // stage costs one multiplexer and no compare.
  tag_entry_t [WAYS-1:0] d_lookup_tags;
  logic [WAYS-1:0]       previous_hits_t;
  logic [WAYS-1:0]       previous_hits_d;
  logic                  stalled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_previous.way <= '0;
      previous_hits_t <= '0;
      previous_hits_d <= '0;
      stalled <= 1'b0;
    end else begin
      write_previous.way <= tag_write.way;
      previous_hits_t <= tag_write.set == t_op.set ? tag_write.way : '0;
      previous_hits_d <= tag_write.set == d_op.set ? tag_write.way : '0;
      stalled <= stall;
    end
  end

  always_ff @(posedge clk) begin
    write_previous.set <= tag_write.set;
    write_previous.data <= tag_write.data;
    write_previous.mask <= tag_write.mask;
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      d_lookup_tags[way] = d_tags[way];
      if (stalled ? previous_hits_d[way] : previous_hits_t[way]) begin
        d_lookup_tags[way] = (d_tags[way] & ~write_previous.mask) | (write_previous.data & write_previous.mask);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      d_op <= t_op;
      d_advanced <= t_advanced || advance[t_op.source];
      d_invalidated <= invalidate && same_sector_dt;
      d_sector_match <= t_sector_match;
      d_set_match <= t_set_match;
      for (int way = 0; way < WAYS; way++) begin
        d_tags[way] <= tag_forward(tag_read_data[way], write_previous, way, t_op.set);
      end
    end else begin
      d_advanced <= d_advanced || advance[d_op.source];
      d_tags <= d_lookup_tags;
    end
  end

  logic                d_lookup;
  logic                d_load;
  logic                d_replay;
  logic                d_inval;
  logic                d_scrub;
  logic [EPOCH_W-1:0]  op_epoch;
  logic [WAYS-1:0]     tag_match;
  logic [WAYS-1:0]     current;
  logic [WAYS-1:0]     sector_valid;
  logic [WAYS-1:0]     hit_way;
  logic [WAYS-1:0]     old_way;
  logic [WAYS-1:0]     empty_way;
  logic [WAYS-1:0]     held;
  logic                hit;
  logic                hit_pair;
  logic                hit_low;

  assign d_lookup = d_valid && (d_op.kind == LOOKUP_LOAD || d_op.kind == LOOKUP_REPLAY);
  assign d_load = d_valid && d_op.kind == LOOKUP_LOAD;
  assign d_replay = d_valid && d_op.kind == LOOKUP_REPLAY;
  assign d_inval = d_valid && d_op.kind == LOOKUP_INVAL;
  assign d_scrub = d_valid && d_op.kind == LOOKUP_SCRUB;
  assign op_epoch = epoch[d_op.source];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_match[way] = d_lookup_tags[way].tag == d_op.tag && d_lookup_tags[way].source == d_op.source;
      current[way] = d_lookup_tags[way].epoch == op_epoch;
      sector_valid[way] = d_lookup_tags[way].valid[d_op.sector];
      hit_way[way] = tag_match[way] && current[way] && sector_valid[way];
      old_way[way] = d_lookup_tags[way].valid != '0 && d_lookup_tags[way].epoch != epoch[d_lookup_tags[way].source];
      empty_way[way] = d_lookup_tags[way].valid == '0;
    end
  end

  assign hit = d_lookup && !d_op.uncached && hit_way != '0;
  assign hit_pair = hit_way[2] || hit_way[3];
  assign hit_low = hit_way[1] || hit_way[3];

  // ways held by live entries of this set, apart from a replay's own entry
  always_comb begin
    held = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (d_set_match[index] && holds_way[index] && !(d_op.kind == LOOKUP_REPLAY && d_op.index == INDEX_W'(index))) begin
        held[entry_way[index]] = 1'b1;
      end
    end
  end

  // secondary target
  logic                secondary;
  logic                join_found;
  logic [INDEX_W-1:0]  join_entry;

  always_comb begin
    join_found = 1'b0;
    join_entry = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (d_sector_match[index] && joinable[index]) begin
        join_found = 1'b1;
        join_entry = INDEX_W'(index);
      end
    end
  end

  assign secondary = d_load && !d_op.uncached && !hit && join_found;

  // allocation: the line's own way, else a free victim, else no install
  logic                miss;
  logic [WAYS-1:0]     open_way;
  logic [1:0]          line_way;
  logic [1:0]          victim_way;
  logic                line_present;
  logic                line_current;
  logic                victim_found;
  logic                victim_rotate;
  logic [1:0]          victim_pointer;
  logic [1:0]          way_choice;
  logic                allocate_write;
  logic                no_install;

  assign miss = d_lookup && !hit && !secondary;
  assign open_way = ~held;
  assign line_present = tag_match != '0;
  assign line_current = (tag_match & current) != '0;

  always_comb begin
    line_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (tag_match[way]) begin
        line_way = 2'(way);
      end
    end
  end

  always_comb begin
    victim_found = 1'b0;
    victim_way = '0;
    victim_rotate = 1'b0;
    for (int step = WAYS - 1; step >= 0; step--) begin
      if (open_way[2'(victim_pointer + 2'(step))]) begin
        victim_found = 1'b1;
        victim_way = 2'(victim_pointer + 2'(step));
        victim_rotate = 1'b1;
      end
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (open_way[way] && old_way[way]) begin
        victim_way = 2'(way);
        victim_rotate = 1'b0;
      end
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (open_way[way] && empty_way[way]) begin
        victim_way = 2'(way);
        victim_rotate = 1'b0;
      end
    end
  end

  always_comb begin
    way_choice = line_way;
    allocate_write = 1'b0;
    no_install = 1'b0;
    if (d_op.uncached) begin
      no_install = 1'b1;
    end else if (line_present) begin
      allocate_write = !line_current;
    end else if (victim_found) begin
      way_choice = victim_way;
      allocate_write = 1'b1;
    end else begin
      no_install = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pointer <= '0;
    end else if (fire && miss && !d_op.uncached && !line_present && victim_rotate) begin
      victim_pointer <= victim_way + 1'b1;
    end
  end

  // invalidation and scrub clears touch sector valid bits only
  logic [WAYS-1:0] inval_way;
  logic [WAYS-1:0] scrub_way;

  assign inval_way = tag_match & sector_valid;
  assign scrub_way = old_way;

  tag_write_t decision_write;

  // only the way enables wait for the decision, since the mask keeps clears to valid bits
  always_comb begin
    decision_write.set = d_op.set;
    decision_write.data = '0;
    decision_write.data.epoch = op_epoch;
    decision_write.data.source = d_op.source;
    decision_write.data.tag = d_op.tag;
    decision_write.mask = '0;
    decision_write.way = '0;
    if (d_inval) begin
      decision_write.mask.valid[d_op.sector] = 1'b1;
      decision_write.way = inval_way;
    end else if (d_scrub) begin
      decision_write.mask.valid = '1;
      decision_write.way = scrub_way;
    end else begin
      decision_write.mask = '1;
      if (miss && allocate_write) begin
        decision_write.way[way_choice] = 1'b1;
      end
    end
  end

  // stalls: the fill owns the write port and its data pair, and the queues must have room
  logic may_write;
  logic needs_miss;

  assign needs_miss = miss || d_inval;
  // A fill stalls every lookup that may write, decided before the victim is
  // known, to keep the victim choice off the stall path.
  assign may_write = (d_lookup && !hit) || (d_inval && inval_way != '0) || (d_scrub && scrub_way != '0);
  assign stall = d_valid && ((may_write && fill_valid) ||
                             (hit && fill_valid && fill_way[1] == hit_pair) ||
                             (hit && !rsp_space) ||
                             (needs_miss && !miss_space));
  assign fire = d_valid && !stall;
  assign invalidate = fire && d_inval;

  // fill install
  // An install sees the stale flag set in its own cycle by an acquire or by an
  // invalidation of its sector in the decision stage.
  logic install;
  logic fill_invalidated;

  always_comb begin
    fill_invalidated = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (fill_entry == INDEX_W'(index)) begin
        fill_invalidated = d_inval && d_sector_match[index];
      end
    end
  end

  assign install = fill_valid && !fill_stale && !fill_no_install && !advance[fill_source] && !fill_invalidated;

  // tag write port: initial sweep, fill install, then the decision stage
  always_comb begin
    tag_write = decision_write;
    if (init_busy) begin
      tag_write.way = '1;
      tag_write.set = init_set;
      tag_write.data = '0;
      tag_write.mask = '1;
    end else if (install) begin
      tag_write.way = '0;
      tag_write.way[fill_way] = 1'b1;
      tag_write.set = fill_set;
      tag_write.data = '0;
      tag_write.data.valid[fill_sector] = 1'b1;
      tag_write.mask = '0;
      tag_write.mask.valid[fill_sector] = 1'b1;
    end else if (!fire) begin
      tag_write.way = '0;
    end
  end

  // data arrays: row is {set, way[0], sector} within the pair of way[1]
  logic [1:0] fill_write;
  logic [1:0] hit_read;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign fill_write[pair] = install && fill_way[1] == 1'(pair);
    assign hit_read[pair] = fire && hit && hit_pair == 1'(pair);
    assign data_enable[pair] = fill_write[pair] || hit_read[pair];
    assign data_write[pair] = fill_write[pair];
    assign data_address[pair] = fill_write[pair] ? {fill_set, fill_way[0], fill_sector} : {d_op.set, hit_low, d_op.sector};
  end

  // response follows the data array read
  assign rsp_reserve = fire && hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rsp_reserve;
    end
  end

  always_ff @(posedge clk) begin
    read_pair <= hit_pair;
    read_channel <= d_op.channel;
    read_id <= d_op.id;
  end

  // miss stream
  assign miss_push = fire && needs_miss;
  assign miss_entry.bypass = d_inval;
  assign miss_entry.index = d_inval ? d_op.index : allocate_index;
  assign miss_entry.channel = d_op.channel;
  assign miss_entry.id = d_op.id;
  assign miss_entry.source = d_op.source;
  assign miss_entry.tag = d_op.tag;
  assign miss_entry.set = d_op.set;
  assign miss_entry.sector = d_op.sector;

  // fill tracking updates
  assign fresh_allocate = fire && miss && !d_replay;
  assign allocate = fire && miss;
  assign allocate_rearm = d_replay;
  assign allocate_index = d_replay ? d_op.index : free_index;
  assign allocate_op = d_op;
  assign allocate_way = way_choice;
  assign allocate_stale = d_advanced || advance[d_op.source] || d_invalidated;
  assign allocate_no_install = no_install;
  assign join_valid = fire && secondary;
  assign join_index = join_entry;
  assign mark_stale = invalidate ? d_sector_match : '0;
  assign replay_finish = fire && d_replay;
  assign replay_index = d_op.index;
  assign scrub_done = fire && d_scrub;
  assign scrub_done_set = d_op.set;

  // a way held by a live entry is never a victim, and a load always finds an entry
  assert property (@(posedge clk) disable iff (!rst_n) fire && miss && allocate_write && !line_present |-> !held[way_choice]);
  assert property (@(posedge clk) disable iff (!rst_n) fresh_allocate |-> free_count != '0);
  assert property (@(posedge clk) disable iff (!rst_n) !(hit_read[0] && fill_write[0]) && !(hit_read[1] && fill_write[1]));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(hit_way));

endmodule
