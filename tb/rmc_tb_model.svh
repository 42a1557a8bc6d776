class rmc_tb_model;
  rmc_tb_memory memory = new();

  // presented or accepted requests, by channel and ID
  rmc_tb_txn slot[2][256];
  int outstanding = 0;

  // window starts
  longint last_acquire[2][8];
  longint last_acquire_any[8];
  longint acked_acquire[8];
  longint reset_stamp = -1;
  bit strict_acquire = 0;

  // per-sector acceptance order of stores and atomics
  rmc_tb_txn last_write[bit [42:0]];
  int accept_order[bit [42:0]];
  int link_order[bit [42:0]];

  // per-sector link order of loads against stores and atomics
  rmc_tb_txn linked_write[bit [42:0]];
  longint load_fill_cycle[bit [42:0]];

  // CONTROL as last written, and whether loads accepted now are routed under it
  bit [31:0] control = CONTROL_RESET;
  bit control_settled = 1;
  bit control_doubt = 0;

  int epoch[8];
  int serial = 0;
  int errors = 0;
  longint cycle = 0;

  // port counts since the last core reset
  longint load_responses = 0;
  longint fill_answers = 0;
  longint link_loads = 0;
  longint link_fills = 0;
  longint responses[2];
  longint accepts[2];

  function new();
    clear_acquires();
    responses = '{0, 0};
    accepts = '{0, 0};
  endfunction

  function void clear_acquires();
    for (int peer = 0; peer < 8; peer++) begin
      last_acquire[0][peer] = -1;
      last_acquire[1][peer] = -1;
      last_acquire_any[peer] = -1;
      acked_acquire[peer] = -1;
      epoch[peer] = 0;
    end
  endfunction

  function void error(string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  static function string digest(bit [255:0] data);
    return $sformatf("%h..%h", data[255:224], data[31:0]);
  endfunction

  function rmc_tb_txn create(int channel, bit [2:0] opcode, bit [47:0] addr, bit [255:0] wdata, bit [31:0] mask);
    rmc_tb_txn txn = new(serial, channel, opcode, addr, wdata, mask);
    serial++;
    return txn;
  endfunction

  function void accept(rmc_tb_txn txn, longint when_cycle, longint stamp);
    bit [42:0] sector = txn.sector();
    int peer = txn.peer();
    longint window = reset_stamp;

    txn.accepted = 1;
    txn.accept_cycle = when_cycle;
    txn.accept_stamp = stamp;
    accepts[txn.channel]++;
    outstanding++;

    if (txn.is_acquire()) begin
      last_acquire[txn.channel][peer] = stamp;
      last_acquire_any[peer] = stamp;
      epoch[peer] = (epoch[peer] + 1) % 16;
    end else if (txn.is_load()) begin
      if (last_acquire[txn.channel][peer] > window) window = last_acquire[txn.channel][peer];
      if (acked_acquire[peer] > window) window = acked_acquire[peer];
      if ((strict_acquire || txn.strict) && last_acquire_any[peer] > window) window = last_acquire_any[peer];
      txn.window_stamp = window;
      txn.prior_write = last_write.exists(sector) ? last_write[sector] : null;
      txn.route_known = control_settled;
      txn.uncached = !caches(peer);
    end else begin
      if (!accept_order.exists(sector)) accept_order[sector] = 0;
      if (!link_order.exists(sector)) link_order[sector] = 0;
      txn.sector_order = accept_order[sector];
      accept_order[sector] = accept_order[sector] + 1;
      last_write[sector] = txn;
    end
  endfunction

  // A load's link request follows that of every older store or atomic to its sector, and its first one precedes
  // that of every younger one. The only exception is a load replayed after joining another load's fill as a
  // secondary target, which needs that fill to have come in after the load was accepted.
  function void load_request(rmc_tb_txn txn, longint when_cycle);
    bit [42:0] sector = txn.sector();
    rmc_tb_txn write;

    if (txn.prior_write != null && !txn.prior_write.named)
      error($sformatf("%s sent its link request at cycle %0d before %s, accepted ahead of it", txn.name(), when_cycle, txn.prior_write.name()));
    if (!linked_write.exists(sector)) return;
    write = linked_write[sector];
    if (write.accept_stamp < txn.accept_stamp) return;
    if (load_fill_cycle.exists(sector) && load_fill_cycle[sector] >= txn.accept_cycle) return;
    error($sformatf("%s, accepted at cycle %0d, sent its first link request at cycle %0d, after %s, accepted at cycle %0d, reached the link at cycle %0d",
                    txn.name(), txn.accept_cycle, when_cycle, write.name(), write.accept_cycle, write.link_cycle));
  endfunction

  // a load may return any version from its window start to its response
  function void check_window(rmc_tb_txn txn, bit [255:0] data, longint stamp);
    rmc_tb_sector entry = memory.get(txn.sector());
    int low = entry.index_at(txn.window_stamp);
    int high = entry.index_at(stamp);
    int older = -1;
    string match = "equals no version";

    if (txn.prior_write != null) begin
      if (txn.prior_write.version < 0) begin
        error($sformatf("%s answered before %s, accepted ahead of it, reached the link", txn.name(), txn.prior_write.name()));
        return;
      end
      if (txn.prior_write.version > low) low = txn.prior_write.version;
    end
    for (int i = low; i <= high; i++) begin
      if (entry.value[i] == data) return;
    end
    for (int i = 0; i < low; i++) begin
      if (entry.value[i] == data) older = i;
    end
    if (older >= 0) match = $sformatf("stale: equals version %0d", older);
    error($sformatf("%s returned %s, allowed versions %0d to %0d, %s", txn.name(), digest(data), low, high, match));
  endfunction

  function void respond(int channel, logic [7:0] id_value, logic [255:0] data, longint when_cycle, longint stamp);
    rmc_tb_txn txn;

    if (rmc_tb_unknown(id_value)) begin
      error($sformatf("response on channel %0d with an unknown ID", channel));
      return;
    end
    txn = slot[channel][id_value];
    if (txn == null || !txn.accepted) begin
      error($sformatf("response on channel %0d for ID %0d, which has no request outstanding", channel, id_value));
      return;
    end
    responses[channel]++;
    if (rmc_tb_unknown(data)) error($sformatf("%s answered with unknown data", txn.name()));

    if (txn.is_acquire()) begin
      if (data != 0) error($sformatf("%s acknowledged with data %s", txn.name(), digest(data)));
      if (txn.accept_stamp > acked_acquire[txn.peer()]) acked_acquire[txn.peer()] = txn.accept_stamp;
    end else if (txn.is_write()) begin
      if (!txn.fill_sent) error($sformatf("%s answered before its completion came from the link", txn.name()));
      else if (data != txn.fill_data) error($sformatf("%s answered %s, the link completed it with %s", txn.name(), digest(data), digest(txn.fill_data)));
    end else begin
      load_responses++;
      if (txn.route_known && txn.uncached && !txn.named)
        error($sformatf("%s, routed with CONTROL at %h, was answered without a link request", txn.name(), control));
      if (txn.named) begin
        if (!txn.fill_sent) error($sformatf("%s answered before the fill that it requested", txn.name()));
        else begin
          fill_answers++;
          if (data != txn.fill_data) error($sformatf("%s answered %s, its fill carried %s", txn.name(), digest(data), digest(txn.fill_data)));
        end
      end
      check_window(txn, data, stamp);
    end

    txn.done = 1;
    txn.rsp_data = data;
    txn.rsp_cycle = when_cycle;
    slot[channel][id_value] = null;
    outstanding--;
  endfunction

  // every accepted request is lost with the core reset
  function void core_reset();
    for (int channel = 0; channel < 2; channel++) begin
      for (int id = 0; id < 256; id++) begin
        if (slot[channel][id] != null && slot[channel][id].accepted) begin
          slot[channel][id].lost = 1;
          slot[channel][id] = null;
          outstanding--;
        end
      end
    end
    last_write.delete();
    foreach (accept_order[sector]) link_order[sector] = accept_order[sector];
    clear_acquires();
    control = CONTROL_RESET;
    if (!control_settled) control_doubt = 1;
    load_responses = 0;
    fill_answers = 0;
    link_loads = 0;
    link_fills = 0;
  endfunction

  function bit caches(int peer);
    return control[0] && control[8 + peer];
  endfunction

  // From the request of a CONTROL write to its acknowledge, a load can be routed on either side of it.
  // That holds for every load still unanswered, since it may wait in its channel's buffer.
  function void control_write_begin();
    control_settled = 0;
    control_doubt = 0;
    for (int channel = 0; channel < 2; channel++) begin
      for (int id = 0; id < 256; id++) if (slot[channel][id] != null) slot[channel][id].route_known = 0;
    end
  endfunction

  // with a core reset during the write, either may have come last, so nothing is settled until the next write
  function void control_write_end(bit [31:0] written);
    control = written & CONTROL_WRITABLE;
    control_settled = !control_doubt;
  endfunction

  // the cache is empty after the sweep, so nothing older than the release can be returned
  function void core_release(longint stamp);
    reset_stamp = stamp;
  endfunction

  function longint hits();
    return load_responses - fill_answers;
  endfunction

  function void report_outstanding(int limit);
    int shown = 0;
    for (int channel = 0; channel < 2; channel++) begin
      for (int id = 0; id < 256; id++) begin
        if (slot[channel][id] != null && slot[channel][id].accepted && shown < limit) begin
          string state = "";
          if (slot[channel][id].named) state = {state, ", sent to the link"};
          if (slot[channel][id].fill_sent) state = {state, ", answered by the link"};
          $display("  outstanding: %s accepted at cycle %0d%s", slot[channel][id].name(), slot[channel][id].accept_cycle, state);
          shown++;
        end
      end
    end
  endfunction
endclass
