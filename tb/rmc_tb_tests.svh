  int acquire_latency_limit = 8;

  // lines kept in the cache for hit traffic: peer 1, every way of sets 0 and 1 in every bank
  bit [47:0] hit_lines[8][$];

  task automatic warm_hit_lines();
    for (int bank = 0; bank < 8; bank++) begin
      for (int set = 0; set < 2; set++) begin
        for (int way = 0; way < 4; way++) hit_lines[bank].push_back(new_line(1, bank, set));
      end
    end
    reload_hit_lines();
  endtask

  task automatic reload_hit_lines();
    for (int bank = 0; bank < 8; bank++) begin
      for (int i = 0; i < hit_lines[bank].size(); i++) begin
        for (int sector = 0; sector < 4; sector++) void'(load((bank + i) % 2, sector_addr(hit_lines[bank][i], sector)));
      end
    end
    drain(5000);
  endtask

  function automatic bit [47:0] hit_addr(int bank, int index);
    return sector_addr(hit_lines[bank][index % hit_lines[bank].size()], (index / hit_lines[bank].size()) % 4);
  endfunction

  function automatic int responses_between(ref rmc_tb_txn list[$], input longint first, input longint last);
    int count = 0;
    foreach (list[i]) if (list[i].done && list[i].rsp_cycle >= first && list[i].rsp_cycle < last) count++;
    return count;
  endfunction

  // hits on both channels, each channel on the other half of the banks in every cycle
  task automatic hit_window(int window, output real rate);
    rmc_tb_txn stream[$];
    longint window_start;
    longint window_end;
    longint loads_before;

    for (int k = 0; k < 1200; k++) begin
      stream.push_back(load(0, hit_addr(k % 8, k / 8)));
      stream.push_back(load(1, hit_addr((k + 4) % 8, k / 8)));
    end
    wait_accepted(stream[400]);
    window_start = cycle + 10;
    window_end = window_start + window;
    loads_before = model.link_loads;
    while (cycle < window_end) step();
    if (model.link_loads != loads_before) model.error($sformatf("%0d link load requests in the hit window", model.link_loads - loads_before));
    drain(5000);
    rate = real'(responses_between(stream, window_start, window_end)) / real'(window);
  endtask

  task automatic test_workload();
    rmc_tb_txn stream[$];
    rmc_tb_txn first;
    longint window_start;
    longint window_end;
    longint fills_before;
    real hit_rate;
    real disabled_rate;
    int hit_latency = 0;
    int fill_latency = 0;
    int window = 600;

    link.latency_min = 10;
    link.latency_max = 30;
    link.reorder = 1;
    warm_hit_lines();
    hit_window(window, hit_rate);
    $display("FIGURE hits_per_cycle %0.3f", hit_rate);

    // the same hits with four other peers disabled
    reg_store(REG_CONTROL, 32'h0000_5601);
    hit_window(window, disabled_rate);
    $display("FIGURE hits_per_cycle_peers_disabled %0.3f", disabled_rate);
    if (disabled_rate < hit_rate - 0.01)
      model.error($sformatf("hits of peer 1 at %0.3f a cycle with peers 0, 3, 5 and 7 disabled, %0.3f with all enabled", disabled_rate, hit_rate));
    reg_store(REG_CONTROL, CONTROL_RESET);

    // one miss and one hit per cycle, with the link returning a fill every cycle
    stream.delete();
    link.latency_min = 24;
    link.latency_max = 24;
    link.reorder = 0;
    for (int k = 0; k < 1200; k++) begin
      stream.push_back(load(0, sector_addr(new_line(2, k % 8, 4 + (k / 8) % 28), 0)));
      void'(load(1, hit_addr((k + 4) % 8, k / 8)));
    end
    first = stream[400];
    wait_accepted(first);
    window_start = cycle + 10;
    window_end = window_start + window;
    while (cycle < window_start) step();
    fills_before = model.link_fills;
    while (cycle < window_end) step();
    $display("FIGURE fills_per_cycle %0.3f", real'(model.link_fills - fills_before) / real'(window));
    drain(5000);

    // uncontended latencies, every bank from both channels
    link.latency_min = 12;
    link.latency_max = 12;
    for (int bank = 0; bank < 8; bank++) begin
      for (int channel = 0; channel < 2; channel++) begin
        rmc_tb_txn txn = load(channel, hit_addr(bank, bank + channel));
        wait_txn(txn);
        if (txn.rsp_cycle - txn.accept_cycle > hit_latency) hit_latency = int'(txn.rsp_cycle - txn.accept_cycle);
        step(4);
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int channel = 0; channel < 2; channel++) begin
        rmc_tb_txn txn = load(channel, sector_addr(new_line(3, bank, 9), channel));
        wait_txn(txn);
        if (!txn.named) model.error($sformatf("%s to a new line never went to the link", txn.name()));
        else if (txn.rsp_cycle - txn.fill_cycle > fill_latency) fill_latency = int'(txn.rsp_cycle - txn.fill_cycle);
        step(4);
      end
    end
    $display("FIGURE hit_latency_cycles %0d", hit_latency);
    $display("FIGURE fill_latency_cycles %0d", fill_latency);
  endtask

  // requests of every kind on a small address set, so that they collide in sectors, sets and banks
  bit toggling = 0;

  task automatic toggle_cache();
    bit enable = 0;
    while (toggling) begin
      reg_store(REG_CONTROL, {16'd0, 8'(random.next()), 7'd0, enable});
      enable = !enable;
      repeat (random.range(40, 160)) @(posedge reg_clk);
    end
    reg_store(REG_CONTROL, CONTROL_RESET);
  endtask

  function automatic rmc_tb_txn random_request(int channel, ref bit [47:0] pool[$], input int loads, input int stores, input int atomics);
    bit [47:0] addr = pool[random.below(pool.size())];
    int pick = random.below(100);
    if (pick < loads) return load(channel, addr | 48'(random.below(32)));
    if (pick < loads + stores) return store(channel, addr | 48'(random.below(32)));
    if (pick < loads + stores + atomics) return atomic(channel, addr | 48'(random.below(32)));
    return acquire(channel, int'(addr[47:45]));
  endfunction

  task automatic random_pool(ref bit [47:0] pool[$]);
    bit [47:0] lines[$];
    for (int i = 0; i < 6; i++) lines.push_back(new_line(i < 4 ? 0 : 5, 2, 7));
    lines.push_back(new_line(0, 5, 7));
    lines.push_back(new_line(5, 0, 1));
    lines.push_back(new_line(0, 7, 31));
    foreach (lines[i]) begin
      for (int sector = 0; sector < 4; sector++) pool.push_back(lines[i] | (48'(sector) << 5));
    end
    link.peer_pool.delete();
    foreach (pool[i]) link.peer_pool.push_back(pool[i][47:5]);
  endtask

  task automatic test_random();
    bit [47:0] pool[$];
    int variant = seed % 3;
    int loads = variant == 1 ? 40 : 60;
    int stores = variant == 1 ? 30 : 15;
    int atomics = 10;

    random_pool(pool);
    link.latency_min = 1;
    link.latency_max = 60;
    link.reorder = 1;
    link.credit_delay_min = 1;
    link.credit_delay_max = 6;
    link.peer_write_percent = 2;
    agent[0].gap_percent = 15;
    agent[1].gap_percent = 15;
    if (variant == 2) begin
      loads = 55;
      toggling = 1;
      fork
        toggle_cache();
      join_none
    end
    for (int k = 0; k < 2500; k++) begin
      void'(random_request(0, pool, loads, stores, atomics));
      void'(random_request(1, pool, loads, stores, atomics));
    end
    while (agent[0].busy() || agent[1].busy()) begin
      step();
      if (random.below(500) == 0 && cycle > link.withhold_until + 50) link.withhold_until = cycle + random.range(20, 200);
    end
    toggling = 0;
    drain(20000);
    link.peer_write_percent = 0;
    repeat (200) @(posedge reg_clk);
    foreach (pool[i]) begin
      void'(load(0, pool[i]));
      void'(load(1, pool[i]));
    end
  endtask

  // more than sixteen acquires of one peer while its lines sit in the cache and fills are in flight
  task automatic test_storm();
    bit [47:0] targets[$];
    bit [47:0] others[$];
    bit [47:0] lines[$];
    rmc_tb_txn acquires[$];
    rmc_tb_txn last;
    int longest = 0;
    int held = 0;

    for (int set = 0; set < 8; set++) targets.push_back(new_line(3, 6, set));
    for (int bank = 0; bank < 8; bank++) begin
      for (int way = 0; way < 4; way++) targets.push_back(new_line(3, bank, 20 + bank % 4));
    end
    for (int bank = 0; bank < 4; bank++) others.push_back(new_line(3, bank, 12));
    for (int set = 16; set < 24; set++) lines.push_back(new_line(5, 6, set));
    foreach (targets[i]) for (int sector = 0; sector < 4; sector++) void'(load(i % 2, sector_addr(targets[i], sector)));
    foreach (others[i]) for (int sector = 0; sector < 4; sector++) void'(load(i % 2, sector_addr(others[i], sector)));
    foreach (lines[i]) for (int sector = 0; sector < 4; sector++) agent[1].stream.push_back(sector_addr(lines[i], sector));
    drain(5000);

    // channel 1 keeps bank 6 busy, so its scrubber only runs once it is given priority; the targets are
    // cached again at the start of each round and checked sixteen acquires later, when their epoch comes round
    link.latency_min = 20;
    link.latency_max = 80;
    link.reorder = 1;
    agent[1].stream_on = 1;
    for (int round = 0; round < 3; round++) begin
      if (round > 0) begin
        foreach (targets[i]) for (int sector = 0; sector < 4; sector++) void'(load(0, sector_addr(targets[i], sector)));
        while (agent[0].busy()) step();
        step(100);
      end
      foreach (targets[i]) for (int sector = 0; sector < 4; sector++) peer_write(targets[i] | (48'(sector) << 5));
      for (int r = 0; r < 16; r++) begin
        acquires.push_back(acquire(0, 3));
        if (r % 3 == 1) void'(load(0, sector_addr(others[random.below(others.size())], random.below(4))));
      end
      last = acquires[acquires.size() - 1];
      wait_accepted(last);
      if (!last.done) held++;
      // loads accepted after the acquires, on the other channel, must not hit a line older than them
      foreach (targets[i]) begin
        rmc_tb_txn txn = load(1, sector_addr(targets[i], i % 4));
        txn.strict = 1;
      end
      foreach (targets[i]) void'(load(0, sector_addr(targets[i], (i + 1) % 4)));
      foreach (acquires[i]) wait_txn(acquires[i]);
      step(40);
    end
    agent[1].stream_on = 0;
    drain(10000);
    foreach (acquires[i]) if (acquires[i].rsp_cycle - acquires[i].accept_cycle > longest) longest = int'(acquires[i].rsp_cycle - acquires[i].accept_cycle);
    $display("acquire storm: %0d acquires of peer 3, longest acknowledgement %0d cycles, %0d rounds with the last acquire accepted before the previous ones were acknowledged",
             acquires.size(), longest, held);

    foreach (targets[i]) for (int sector = 0; sector < 4; sector++) begin
      void'(load(0, sector_addr(targets[i], sector)));
      void'(load(1, sector_addr(targets[i], sector)));
    end
    foreach (others[i]) for (int sector = 0; sector < 4; sector++) void'(load(1, sector_addr(others[i], sector)));
    drain(5000);
    reg_expect(REG_EPOCHS, expected_epochs());
  endtask

  function automatic bit [31:0] expected_epochs();
    bit [31:0] value;
    for (int peer = 0; peer < 8; peer++) value[4 * peer +: 4] = 4'(model.epoch[peer]);
    return value;
  endfunction

  // rst_n alone in mid-traffic, then a request in the first cycle that ready is high
  task automatic test_reset_core();
    bit [47:0] pool[$];
    rmc_tb_txn held[2];
    longint release_cycle;
    longint wait_cycles;

    random_pool(pool);
    link.latency_min = 4;
    link.latency_max = 60;
    link.reorder = 1;
    link.peer_write_percent = 1;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 400; k++) begin
        void'(random_request(0, pool, 60, 20, 10));
        void'(random_request(1, pool, 60, 20, 10));
      end
      if (round == 1) reg_store(REG_CONTROL, 32'd0);
      step(random.range(150, 400));
      if (model.outstanding == 0) model.error("no traffic in flight when the core reset asserts");

      // one request waits on each channel across the reset
      for (int channel = 0; channel < 2; channel++) begin
        agent[channel].queue.delete();
        void'(load(channel, pool[random.below(pool.size())]));
      end
      reset_noise = 1;
      pulse_core_reset(random.range(3, 12));
      reset_noise = 0;
      release_cycle = cycle;
      held[0] = agent[0].current;
      held[1] = agent[1].current;
      if (held[0] == null || held[1] == null) model.error("no request waiting on both channels when the core reset ends");
      wait_ready(2000);
      for (int channel = 0; channel < 2; channel++) begin
        wait_cycles = first_ready_cycle[channel] - release_cycle;
        if (wait_cycles < 32 || wait_cycles > 41)
          model.error($sformatf("channel %0d ready %0d cycles after rst_n rose, not between a 32-set sweep and 40 cycles", channel, wait_cycles));
        if (held[channel] != null && (!held[channel].accepted || held[channel].accept_cycle != first_ready_cycle[channel]))
          model.error($sformatf("%s waiting at the end of the reset was not accepted in the first ready cycle %0d",
                                held[channel].name(), first_ready_cycle[channel]));
      end
      $display("core reset %0d: ready %0d cycles after release", round, first_ready_cycle[0] - release_cycle);
      drain(5000);
      reg_expect(REG_STATUS, {11'd0, 5'd0, 8'hff, 1'b0, 7'(LINK_CREDITS)});
      reg_expect(REG_CONTROL, CONTROL_RESET);
      reg_expect(REG_EPOCHS, expected_epochs());
      expect_counters();
    end
    link.peer_write_percent = 0;
    counts_after_reset();
  endtask

  // A core reset leaves no advance counted in any bank. Channel 0 keeps one bank busy with hits from the first
  // ready cycle, so that its scrubber cannot finish its first pass, while channel 1 makes seven acquires of every
  // peer but the one that owns the lines, each once the last is acknowledged. No count reaches 8, so the bank must
  // take no scrub priority and its hits keep coming. Each bank is reset twice, with lines of two peers.
  task automatic counts_after_reset();
    int longest = 0;
    $display("case counts_after_reset");
    link.latency_min = 4;
    link.latency_max = 8;
    link.reorder = 0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int half = 0; half < 2; half++) begin
        int owner = (bank + 4 * half) % 8;
        bit [47:0] sectors[$];
        rmc_tb_txn loads[$];
        longint first;
        int gap;
        for (int i = 0; i < 2; i++) begin
          bit [47:0] line = new_line(owner, bank, 16 + i);
          for (int sector = 0; sector < 4; sector++) sectors.push_back(sector_addr(line, sector));
        end
        drain(2000);

        // a load waits across the reset, so that the bank is busy from the first ready cycle
        loads_to(sectors, 1, loads, 1);
        pulse_core_reset(4);
        loads_to(sectors, 70, loads, 1);
        first = cycle;
        for (int round = 0; round < 7; round++) begin
          for (int peer = 0; peer < 8; peer++) begin
            rmc_tb_txn txn;
            if (peer == owner) continue;
            txn = acquire(1, peer);
            for (int waited = 0; waited < 200 && !txn.done; waited++) loads_to(sectors, 1, loads, 1);
          end
        end
        loads_to(sectors, 40, loads, 1);
        gap = longest_response_gap(loads, first);
        if (gap > longest) longest = gap;
        if (gap >= 16)
          model.error($sformatf("bank %0d paused its hits for %0d cycles with at most seven advances of any peer since the core reset", bank, gap));
        drain(2000);
      end
    end
    $display("counts after reset: longest gap in the hit responses of a bank %0d cycles", longest);
  endtask

  // register port resets: reg_rst_n alone, and rst_n alone during accesses
  task automatic test_reset_reg();
    bit [47:0] pool[$];
    longint accepted_before;
    int waited;
    bit [31:0] value;
    bit [31:0] previous;

    random_pool(pool);
    link.latency_min = 4;
    link.latency_max = 40;
    link.reorder = 1;
    for (int k = 0; k < 1500; k++) begin
      void'(random_request(0, pool, 70, 20, 10));
      void'(random_request(1, pool, 70, 20, 10));
    end
    step(100);
    reg_store(REG_CONTROL, 32'd0);

    // reg_rst_n alone before the acknowledge: the handshake drops, the core and the registers carry on
    for (int round = 0; round < 2; round++) begin
      accepted_before = model.accepts[0] + model.accepts[1];
      reg_raise(1'b0, REG_ID, '0, 1'b0);
      if (round == 0) begin
        @(posedge reg_clk);
      end else begin
        reg_wait_ack(1'b1, REG_ACK_RISE_LIMIT, waited);
      end
      #(reg_period_ns * 0.45);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (4) @(posedge reg_clk);
      if (model.accepts[0] + model.accepts[1] == accepted_before) model.error("no SM request accepted during reg_rst_n");
      #(reg_period_ns * 0.55);
      reg_rst_n = 1'b1;
      #(reg_period_ns * 0.1);
      reg_expect(REG_CONTROL, 32'd0, 32'hffff_ffff, 1'b1);
    end
    reg_store(REG_CONTROL, CONTROL_RESET);

    // rst_n alone while read A is acknowledged and held: reg_ack and reg_rdata hold until reg_req falls,
    // then read B completes on its own acknowledge with its own data
    for (int round = 0; round < 2; round++) begin
      reg_raise(1'b0, REG_ID, '0, 1'b0);
      reg_wait_ack(1'b1, REG_ACK_RISE_LIMIT, waited);
      fork
        pulse_core_reset(round == 0 ? 4 : 40);
      join_none
      repeat (round == 0 ? 6 : 14) @(posedge reg_clk);
      if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE) model.error($sformatf("read A across the core reset: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
      #(reg_period_ns * 0.2);
      reg_req = 1'b0;
      reg_wait_ack(1'b0, REG_ACK_FALL_LIMIT, waited);
      if (waited > REG_ACK_FALL_LIMIT) model.error($sformatf("reg_ack fell %0d reg_clk cycles after reg_req, across the core reset", waited));
      reg_expect(REG_CONTROL, CONTROL_RESET);
      wait_ready(2000);
      for (int k = 0; k < 200; k++) void'(random_request(k % 2, pool, 70, 20, 10));
      step(60);
    end

    // rst_n alone for 20 cycles from before the request reaches the core: the access waits for the reset to end,
    // reg_ack rises after rst_n and within the normal bound, a read returns the value after the reset and a write
    // takes effect
    for (int round = 0; round < 3; round++) begin
      drain(5000);
      repeat (round + 1) void'(acquire(round % 2, 3));
      drain(2000);
      reg_read(REG_EPOCHS, previous);
      if (round == 2) reg_raise(1'b1, REG_CONTROL, 32'd0, 1'b0);
      else reg_raise(1'b0, REG_EPOCHS, '0, 1'b0);
      if (round == 1) @(posedge reg_clk);
      fork
        pulse_core_reset(20);
      join_none
      reg_wait_ack(1'b1, 200, waited);
      value = reg_rdata;
      if (reg_ack !== 1'b1) model.error("access across the core reset never acknowledged");
      else if (waited > REG_ACK_RISE_LIMIT)
        model.error($sformatf("reg_ack of the access across the core reset rose %0d reg_clk cycles after reg_req", waited));
      if (rst_n !== 1'b1) model.error("reg_ack of the access across the core reset rose while rst_n was low");
      if (round < 2 && value != 0)
        model.error($sformatf("read across the core reset returned %h, not the value after the reset 0 (before it %h)", value, previous));
      #(reg_period_ns * 0.2);
      reg_req = 1'b0;
      reg_wait_ack(1'b0, REG_ACK_FALL_LIMIT, waited);
      if (round == 2) begin
        reg_read(REG_CONTROL, value);
        if (value != 0) model.error($sformatf("CONTROL reads %h after a write of 0 across the core reset", value));
        reg_store(REG_CONTROL, CONTROL_RESET);
      end
      reg_expect(REG_ID, ID_VALUE);
      wait_ready(2000);
    end

    // both resets, released in either order
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 100; k++) void'(random_request(k % 2, pool, 70, 20, 10));
      step(50);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      repeat (12) @(posedge reg_clk);
      if (round == 0) begin
        #(reg_period_ns * 0.3) rst_n = 1'b1;
        repeat (3) @(posedge reg_clk);
        #(reg_period_ns * 0.6) reg_rst_n = 1'b1;
      end else begin
        #(reg_period_ns * 0.3) reg_rst_n = 1'b1;
        repeat (3) @(posedge reg_clk);
        #(reg_period_ns * 0.6) rst_n = 1'b1;
      end
      #(reg_period_ns * 0.1);
      reg_expect(REG_ID, ID_VALUE, 32'hffff_ffff, 1'b1);
      wait_ready(2000);
      reg_expect(REG_CONTROL, CONTROL_RESET);
    end

    test_port_reset();
    test_port_reset_hold();
  endtask

  // every register, and the cache enable
  task automatic expect_counters();
    reg_expect(REG_MISSES, 32'(model.link_loads));
    reg_expect(REG_FILLS, 32'(model.link_fills));
    reg_expect(REG_HITS, 32'(model.hits()));
  endtask

  task automatic test_registers();
    bit [47:0] cached[$];
    bit [47:0] fresh[$];
    bit [47:0] lines[$];
    rmc_tb_txn txns[$];
    bit [31:0] occupancy_low;
    bit [31:0] occupancy_high;
    bit [31:0] value;
    int per_bank[8];
    longint misses_before;
    bit [7:0] unmapped[$] = '{8'h24, 8'h28, 8'h3c, 8'h40, 8'h80, 8'hfc};
    bit [7:0] read_only[$] = '{REG_ID, REG_STATUS, REG_OCCUPANCY_LO, REG_OCCUPANCY_HI, REG_EPOCHS, REG_HITS, REG_MISSES, REG_FILLS};

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTROL, CONTROL_RESET);
    reg_expect(REG_STATUS, {11'd0, 5'd0, 8'hff, 1'b0, 7'(LINK_CREDITS)});
    reg_expect(REG_OCCUPANCY_LO, 32'd0);
    reg_expect(REG_OCCUPANCY_HI, 32'd0);
    reg_expect(REG_EPOCHS, 32'd0);
    expect_counters();
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'd0);

    // writes to read-only and unmapped addresses are ignored
    foreach (read_only[i]) reg_store(read_only[i], 32'hffff_ffff);
    foreach (unmapped[i]) reg_store(unmapped[i], 32'hffff_ffff);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, {11'd0, 5'd0, 8'hff, 1'b0, 7'(LINK_CREDITS)});
    reg_expect(REG_EPOCHS, 32'd0);
    expect_counters();
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'd0);

    // counters
    link.latency_min = 5;
    link.latency_max = 25;
    link.reorder = 1;
    for (int i = 0; i < 16; i++) cached.push_back(new_line(2, i % 8, i / 8));
    foreach (cached[i]) for (int sector = 0; sector < 4; sector++) void'(load(sector % 2, sector_addr(cached[i], sector)));
    drain(5000);
    expect_counters();
    foreach (cached[i]) for (int sector = 0; sector < 4; sector++) void'(load(1 - sector % 2, sector_addr(cached[i], sector)));
    drain(5000);
    expect_counters();

    // epochs
    for (int peer = 0; peer < 8; peer++) begin
      repeat (peer * 3 + peer / 4) void'(acquire(peer % 2, peer));
    end
    drain(5000);
    reg_expect(REG_EPOCHS, expected_epochs());
    void'(acquire(0, 5));
    void'(acquire(1, 5));
    drain(5000);
    reg_expect(REG_EPOCHS, expected_epochs());

    // fill tracking occupancy, with fills held at the link
    link.hold = 1;
    for (int bank = 0; bank < 8; bank++) begin
      per_bank[bank] = bank % 4 + 1 + bank / 4;
      for (int i = 0; i < per_bank[bank]; i++) txns.push_back(load(i % 2, sector_addr(new_line(4, bank, 20 + i), i % 4)));
    end
    foreach (txns[i]) wait_named(txns[i]);
    step(20);
    reg_read(REG_OCCUPANCY_LO, occupancy_low);
    reg_read(REG_OCCUPANCY_HI, occupancy_high);
    for (int bank = 0; bank < 8; bank++) begin
      int live = int'(bank < 4 ? occupancy_low[8 * bank +: 5] : occupancy_high[8 * (bank - 4) +: 5]);
      if (live != per_bank[bank]) model.error($sformatf("bank %0d occupancy %0d with %0d fills held at the link", bank, live, per_bank[bank]));
    end
    if ((occupancy_low & 32'he0e0_e0e0) != 0 || (occupancy_high & 32'he0e0_e0e0) != 0)
      model.error($sformatf("occupancy registers set unused bits: %h %h", occupancy_high, occupancy_low));
    link.release_all(cycle);
    drain(5000);
    reg_expect(REG_OCCUPANCY_LO, 32'd0);
    reg_expect(REG_OCCUPANCY_HI, 32'd0);

    // link credits and bypass slots, with credits and completions held
    link.withhold_until = cycle + 100000;
    link.hold = 1;
    txns.delete();
    for (int i = 0; i < LINK_CREDITS + 6; i++) txns.push_back(store(i % 2, sector_addr(new_line(6, i % 8, 3), 0)));
    step(200);
    reg_read(REG_STATUS, value);
    if (value[6:0] != 0) model.error($sformatf("STATUS shows %0d credits with all %0d in use", value[6:0], LINK_CREDITS));
    if (value[20:16] != 6) model.error($sformatf("STATUS shows %0d bypass slots in use, 6 stores wait for credits", value[20:16]));
    link.withhold_until = cycle;
    link.release_all(cycle);
    drain(5000);
    reg_expect(REG_STATUS, {11'd0, 5'd0, 8'hff, 1'b0, 7'(LINK_CREDITS)});

    // cache disabled: every load misses and nothing is installed
    cached.delete();
    for (int i = 0; i < 8; i++) begin
      cached.push_back(new_line(0, i, 10));
      fresh.push_back(new_line(0, i, 9));
    end
    foreach (cached[i]) for (int sector = 0; sector < 2; sector++) void'(load(sector, sector_addr(cached[i], sector)));
    drain(5000);
    misses_before = model.link_loads;
    foreach (cached[i]) for (int sector = 0; sector < 2; sector++) void'(load(1 - sector, sector_addr(cached[i], sector)));
    drain(5000);
    if (model.link_loads != misses_before) model.error("loads of cached lines missed with the cache enabled");
    reg_store(REG_CONTROL, 32'hffff_fffe);
    reg_expect(REG_CONTROL, 32'h0000_ff00);
    txns.delete();
    misses_before = model.link_loads;
    for (int pass = 0; pass < 2; pass++) begin
      foreach (cached[i]) txns.push_back(load(i % 2, sector_addr(cached[i], pass)));
      foreach (fresh[i]) txns.push_back(load(1 - i % 2, sector_addr(fresh[i], 0)));
      drain(5000);
    end
    foreach (txns[i]) if (!txns[i].named) model.error($sformatf("%s with the cache disabled was not sent to the link", txns[i].name()));
    if (model.link_loads - misses_before != txns.size()) model.error($sformatf("%0d link loads for %0d loads with the cache disabled", model.link_loads - misses_before, txns.size()));
    expect_counters();

    // enabled again: lines fetched while disabled were never installed
    reg_store(REG_CONTROL, 32'hffff_ffff);
    reg_expect(REG_CONTROL, CONTROL_RESET);
    txns.delete();
    foreach (fresh[i]) txns.push_back(load(i % 2, sector_addr(fresh[i], 0)));
    drain(5000);
    foreach (txns[i]) if (!txns[i].named) model.error($sformatf("%s hit a line filled while the cache was disabled", txns[i].name()));
    foreach (fresh[i]) void'(load(i % 2, sector_addr(fresh[i], 0)));
    drain(5000);
    expect_counters();
  endtask

  // link credits withheld for 300 cycles, with stores and loads to one sector queued behind them
  task automatic test_credits();
    bit [47:0] line = new_line(1, 3, 5);
    bit [47:0] target = line | (48'd2 << 5);
    longint start;
    longint requests_before;
    rmc_tb_txn hits[$];

    warm_hit_lines();
    for (int sector = 0; sector < 4; sector++) void'(load(0, sector_addr(line, sector)));
    drain(5000);
    link.latency_min = 5;
    link.latency_max = 30;
    link.reorder = 1;

    for (int round = 0; round < 2; round++) begin
      link.withhold_until = cycle + 100000;
      requests_before = link.requests;
      for (int i = 0; i < LINK_CREDITS; i++) void'(load(i % 2, sector_addr(new_line(2, i % 4, 20), 0)));
      while (link.requests - requests_before < LINK_CREDITS) step();
      start = cycle;
      link.withhold_until = start + 300;
      if (round == 1) begin
        for (int i = 0; i < 16; i++) hits.push_back(load(i % 2, hit_addr(4 + i % 4, i)));
      end
      for (int i = 0; i < 12; i++) begin
        int channel = (i + round) % 2;
        case (i % 4)
          0: void'(store(channel, target | 48'(random.below(32))));
          1: void'(load(channel, target));
          2: void'(atomic(channel, target));
          default: void'(load(channel, target));
        endcase
        void'(load(1 - channel, sector_addr(line, i % 4)));
        if (i % 3 == 0) void'(store(1 - channel, sector_addr(line, (i / 3) % 4)));
        if (round == 1 && i == 5) void'(acquire(channel, 1));
        step(i % 3);
      end
      while (cycle < start + 300) step();
      foreach (hits[i]) if (!hits[i].done) model.error($sformatf("%s to a cached line waited for the withheld credits", hits[i].name()));
      if (link.last_request_cycle > start) model.error($sformatf("link request at cycle %0d while no credit was held", link.last_request_cycle));
      drain(5000);
      for (int sector = 0; sector < 4; sector++) begin
        void'(load(0, sector_addr(line, sector)));
        void'(load(1, sector_addr(line, sector)));
      end
      drain(5000);
    end
  endtask

  // design review findings 1 and 2, a store waiting for a full bypass table, and stores behind older loads
  task automatic test_directed_order();
    link.latency_min = 3;
    link.latency_max = 12;
    link.reorder = 1;
    back_to_back();
    install_collisions();
    bypass_full();
    set_held();
    held_entries();
    joins();
    aliases();
    neighbour_installs();
    rotation();
    clear_behind();
    link.reorder = 0;
    test_store_passes_load();
    store_at_install();
  endtask

  // a store clears a cached sector while the load of it follows one to four lookups behind in the bank, with the
  // line in each way of every bank; the load must not hit the cleared copy
  task automatic clear_behind();
    bit [47:0] lines[8][8];
    int near[8];
    $display("case clear_behind");
    for (int bank = 0; bank < 8; bank++) near[bank] = random.below(32);
    install_eight(lines, near);
    for (int way = 4; way < 8; way++) begin
      for (int behind = 1; behind <= 4; behind++) begin
        int channel = (way + behind) % 2;
        for (int bank = 0; bank < 8; bank++) begin
          void'(store(channel, sector_addr(lines[bank][way], 0)));
          for (int k = 1; k < behind; k++) void'(load(channel, sector_addr(lines[bank][4 + (way + k) % 4], 0)));
          void'(load(channel, sector_addr(lines[bank][way], 0)));
        end
        drain(2000);

        // a load one behind the clear was marked stale and installed nothing, so the sector is cached again
        for (int bank = 0; bank < 8; bank++) void'(load(1 - channel, sector_addr(lines[bank][way], 0)));
        drain(2000);
      end
    end
  endtask

  // eight lines installed one at a time into a set, after fill tracking entry 5 last served it: the victim
  // pointer takes the last four into every way and ends on the first of them
  task automatic install_eight(ref bit [47:0] lines[8][8], input int near[8]);
    for (int i = 0; i < 8; i++) begin
      for (int bank = 0; bank < 8; bank++) begin
        lines[bank][i] = new_line(2, bank, near[bank]);
        void'(load(bank % 2, sector_addr(lines[bank][i], 0)));
      end
      drain(2000);
    end
  endtask

  // the listed sectors must not reach the link again
  function automatic void expect_no_loads(int loads_before[bit [42:0]], string what);
    foreach (loads_before[sector]) begin
      if (link.sector_loads[sector] != loads_before[sector])
        model.error($sformatf("sector %h, %s, missed %0d times", sector, what, link.sector_loads[sector] - loads_before[sector]));
    end
  endfunction

  task automatic rotation();
    $display("case rotation");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      bit [47:0] lines[8][8];
      int near[8];
      int far[8];
      int loads_before[bit [42:0]];

      // entries 0 to 4 wait in other sets while entry 5 takes the near set
      link.hold = 1;
      for (int bank = 0; bank < 8; bank++) begin
        far[bank] = random.below(32);
        near[bank] = far[bank] ^ (1 << bit_index);
        for (int i = 0; i < 5; i++) void'(load(bank % 2, sector_addr(new_line(2, bank, (near[bank] + 1 + i) % 32), 0)));
        void'(load(bank % 2, sector_addr(new_line(2, bank, near[bank]), 0)));
      end
      for (int waited = 0; waited < 2000 && link.pending.size() < 48; waited++) step();
      if (link.pending.size() != 48) model.error($sformatf("%0d of 48 misses reached the link", link.pending.size()));
      link.release_all(cycle);
      drain(2000);
      install_eight(lines, near);

      // each new line of the far set is followed by hits to the near set, one to three lookups behind it
      for (int bank = 0; bank < 8; bank++) begin
        for (int i = 4; i < 8; i++) loads_before[lines[bank][i][47:5]] = link.sector_loads[lines[bank][i][47:5]];
        for (int i = 0; i < 6; i++) begin
          void'(load(0, sector_addr(new_line(2, bank, far[bank]), 0)));
          for (int k = 0; k < 3; k++) void'(load(0, sector_addr(lines[bank][4 + (i + k) % 4], 0)));
        end
      end
      drain(2000);
      expect_no_loads(loads_before, "among the last four installed in its set");

      // with the ways from the pointer on held by misses of their own lines, a new line takes the next way
      for (int held = 0; held < 4; held++) begin
        bit [47:0] fresh[8];
        loads_before.delete();
        install_eight(lines, near);
        link.hold = 1;
        for (int bank = 0; bank < 8; bank++) begin
          for (int i = 0; i < held; i++) void'(load(bank % 2, sector_addr(lines[bank][4 + i], 1)));
          fresh[bank] = new_line(2, bank, near[bank]);
          void'(load(bank % 2, sector_addr(fresh[bank], 0)));
        end
        for (int waited = 0; waited < 2000 && link.pending.size() < 8 * (held + 1); waited++) step();
        link.release_all(cycle);
        drain(2000);
        for (int bank = 0; bank < 8; bank++) begin
          loads_before[fresh[bank][47:5]] = link.sector_loads[fresh[bank][47:5]];
          void'(load(0, sector_addr(fresh[bank], 0)));
          for (int i = 4; i < 8; i++) begin
            if (i == 4 + held) continue;
            loads_before[lines[bank][i][47:5]] = link.sector_loads[lines[bank][i][47:5]];
            void'(load(1, sector_addr(lines[bank][i], 0)));
          end
        end
        drain(2000);
        expect_no_loads(loads_before, $sformatf("which the victim pointer should have kept with %0d ways held", held));
      end
    end
  endtask

  // fills install sectors 2 and 3 into one set while loads stream to those sectors of lines of the same tags,
  // which hold only sectors 0 and 1, in a set one bit away
  task automatic neighbour_installs();
    $display("case neighbour_installs");
    for (int bank = 0; bank < 8; bank++) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        int base = 4 + random.below(28);
        int tag = next_tag + 1;
        bit [47:0] near[$];
        rmc_tb_txn misses[$];
        next_tag += 4;
        for (int way = 0; way < 4; way++) near.push_back(rmc_tb_line(5, bank, base ^ (1 << bit_index), tag + way));
        foreach (near[i]) for (int sector = 0; sector < 2; sector++) void'(load(i % 2, sector_addr(near[i], sector)));
        drain(2000);
        link.hold = 1;
        for (int way = 0; way < 4; way++) begin
          for (int sector = 2; sector < 4; sector++) misses.push_back(load(sector % 2, sector_addr(rmc_tb_line(5, bank, base, tag + way), sector)));
        end
        foreach (misses[i]) wait_named(misses[i]);
        link.hold = 0;
        agent[0].stream.delete();
        agent[1].stream.delete();
        foreach (near[i]) for (int sector = 2; sector < 4; sector++) agent[(i + sector) % 2].stream.push_back(sector_addr(near[i], sector));
        agent[0].stream_on = 1;
        agent[1].stream_on = 1;
        foreach (misses[i]) link.release_at(misses[i], cycle + 1 + i);
        step(24);
        agent[0].stream_on = 0;
        agent[1].stream_on = 0;
        drain(2000);
      end
    end
    agent[0].stream.delete();
    agent[1].stream.delete();
  endtask

  // Four lines of a set wait for their fills, each in its own fill tracking entry, when a fifth line of the set
  // misses: it must take no way and install nothing. Every bank fills its entries in order, on one channel, so
  // the holders take entries 0 to 23 over the two rounds, the second shifted by four entries of another set.
  task automatic held_entries();
    $display("case held_entries");
    for (int round = 0; round < 2; round++) begin
      rmc_tb_txn early[$];
      rmc_tb_txn fifths[$];
      link.hold = 1;
      for (int bank = 0; bank < 8; bank++) begin
        int channel = bank % 2;
        int base = random.below(32);
        int groups = round == 0 ? 5 : 4;
        if (round == 1) for (int i = 0; i < 4; i++) early.push_back(load(channel, sector_addr(new_line(5, bank, (base + 20) % 32), 0)));
        for (int group = 0; group < groups; group++) begin
          bit [47:0] lines[5];
          foreach (lines[i]) lines[i] = new_line(5, bank, (base + 5 * group) % 32);
          for (int i = 0; i < 4; i++) begin
            rmc_tb_txn holder = load(channel, sector_addr(lines[i], 0));
            if (group < 4) early.push_back(holder);
          end
          fifths.push_back(load(channel, sector_addr(lines[4], 0)));
          if (group < 4) early.push_back(fifths[$]);
        end
      end

      // in the first round the fifth line of the last group waits for an entry until the first groups' fills return
      foreach (early[i]) wait_named(early[i]);
      foreach (early[i]) link.release_at(early[i], cycle);
      foreach (fifths[i]) wait_named(fifths[i]);
      link.release_all(cycle);
      drain(4000);
      foreach (fifths[i]) fifths[i] = load(i % 2, fifths[i].addr);
      drain(2000);
      foreach (fifths[i]) if (!fifths[i].named) model.error($sformatf("%s hit a line whose fill found every way of its set held", fifths[i].name()));
    end
  endtask

  // loads to one sector while its fill is in flight join it and send nothing more
  task automatic joins();
    $display("case joins");
    for (int bank = 0; bank < 8; bank++) begin
      bit [47:0] target = sector_addr(new_line(4, bank, 4 + random.below(28)), random.below(4));
      link.hold = 1;
      void'(load(bank % 2, target));
      for (int i = 0; i < 3; i++) begin
        step(i);
        void'(load((bank + i + 1) % 2, target));
      end
      for (int waited = 0; waited < 2000 && !link.sector_loads.exists(target[47:5]); waited++) step();
      step(40);
      link.hold = 0;
      link.release_all(cycle);
      drain(2000);
      void'(load(0, target));
      drain(2000);
      if (link.sector_loads[target[47:5]] != 1)
        model.error($sformatf("%0d link loads for five loads of sector %h, one expected", link.sector_loads[target[47:5]], target[47:5]));
    end

    // a second load joins each of all but one fill tracking entry of every bank
    begin
      bit [47:0] targets[$];
      link.hold = 1;
      for (int i = 0; i < MSHR_ENTRIES - 1; i++) begin
        for (int bank = 0; bank < 8; bank++) begin
          targets.push_back(sector_addr(new_line(4, bank, i % 32), 0));
          void'(load(bank % 2, targets[$]));
        end
      end
      for (int waited = 0; waited < 2000 && link.pending.size() < targets.size(); waited++) step();
      foreach (targets[i]) void'(load(1 - i % 8 % 2, targets[i]));
      step(300);
      link.release_all(cycle);
      drain(4000);
      foreach (targets[i]) begin
        if (link.sector_loads[targets[i][47:5]] != 1)
          model.error($sformatf("%0d link loads for two loads of sector %h, the second joining entry %0d", link.sector_loads[targets[i][47:5]], targets[i][47:5], i / 8));
      end
    end
  endtask

  // lines that differ only in one set bit, with the same tags, fill every way of each set in every bank
  task automatic aliases();
    $display("case aliases");
    for (int group = 0; group < 2; group++) begin
      for (int bank = 0; bank < 8; bank++) begin
        bit [47:0] lines[6][4];
        int base = 4 + random.below(28);
        int tag = next_tag + 1;
        next_tag += 4;
        for (int flip = 0; flip < 6; flip++) begin
          int set = flip == 0 ? base : base ^ (1 << (flip - 1));
          for (int way = 0; way < 4; way++) lines[flip][way] = rmc_tb_line(3, bank, set, tag + way);
        end

        // group 0 puts each flipped set right after the base set, group 1 fills one set at a time
        for (int pass = 0; pass < 2; pass++) begin
          for (int outer = 0; outer < (group == 0 ? 4 : 6); outer++) begin
            for (int sector = 0; sector < 4; sector++) begin
              for (int inner = 0; inner < (group == 0 ? 10 : 4); inner++) begin
                bit [47:0] line = group == 0 ? lines[inner % 2 == 0 ? 0 : inner / 2 + 1][outer] : lines[outer][inner];
                void'(load((inner + pass) % 2, sector_addr(line, sector)));
              end
            end
          end
        end
      end
      drain(5000);
    end
  endtask

  // five lines of one set miss with their fills held, so the fifth finds every way held and installs nothing
  task automatic set_held();
    $display("case set_held");
    for (int round = 0; round < 8; round++) begin
      int bank = round;
      int set = 4 + random.below(28);
      bit [47:0] lines[$];
      rmc_tb_txn misses[$];
      rmc_tb_txn again;
      for (int i = 0; i < 5; i++) lines.push_back(new_line(4, bank, set));
      link.hold = 1;
      foreach (lines[i]) begin
        misses.push_back(load(round % 2, sector_addr(lines[i], 0)));
        wait_named(misses[i]);
      end
      link.release_all(cycle);
      drain(2000);
      again = load(1 - round % 2, sector_addr(lines[4], 0));
      drain(2000);
      if (!again.named) model.error($sformatf("%s hit a line whose fill found every way of its set held", again.name()));
      foreach (lines[i]) void'(load(i % 2, sector_addr(lines[i], 0)));
      drain(2000);
    end
  endtask

  // loads and stores to one sector, back to back on one channel or across both
  task automatic back_to_back();
    $display("case back_to_back");
    for (int cached = 0; cached < 2; cached++) begin
      for (int store_first = 0; store_first < 2; store_first++) begin
        for (int pairing = 0; pairing < 3; pairing++) begin
          for (int trial = 0; trial < (cached && store_first ? 32 : 4); trial++) begin
            int gap = trial % 4;
            bit [47:0] line = new_line(4, (trial / 4 + gap + 4 * pairing) % 8, 4 + random.below(28));
            bit [47:0] target = sector_addr(line, random.below(4));
            int first_channel = pairing == 2 ? 1 : 0;
            int second_channel = pairing == 0 ? 0 : 1 - first_channel;
            if (cached) begin
              void'(load(1, target));
              drain(2000);
            end
            if (store_first) void'(store(first_channel, target));
            else void'(load(first_channel, target));
            step(gap);
            if (store_first) void'(load(second_channel, target));
            else void'(store(second_channel, target));
            void'(load(1 - second_channel, target));
            drain(2000);
            void'(load(0, target));
            void'(load(1, target));
            drain(2000);
          end
        end
      end
    end
  endtask

  // an invalidation and a fill install to one set in nearby cycles, with a younger load behind the invalidation
  task automatic install_collisions();
    $display("case install_collisions");
    for (int variant = 0; variant < 3; variant++) begin
      for (int offset = -3; offset <= 8; offset++) begin
        int bank = (offset + 3 + variant) % 8;
        int set = 4 + random.below(28);
        bit [47:0] line = new_line(4, bank, set);
        bit [47:0] other = new_line(4, bank, set);
        bit [47:0] target = line;
        rmc_tb_txn miss;
        longint start;

        // variant 0: the fill of another line in the set takes the tag write port
        // variant 1: the fill of the store's own sector is in flight
        // variant 2: the fill of another sector of the store's line
        if (variant != 1) begin
          void'(load(0, line));
          drain(2000);
        end
        link.hold = 1;
        case (variant)
          0: miss = load(1, sector_addr(other, 0));
          1: miss = load(1, sector_addr(line, 0));
          default: miss = load(1, sector_addr(line, 1));
        endcase
        wait_named(miss);
        link.hold = 0;
        start = cycle;
        void'(store(0, sector_addr(target, 0)));
        step(1);
        void'(load(1, sector_addr(target, 0)));
        link.release_at(miss, start + 3 + offset);
        drain(2000);
        void'(load(0, sector_addr(target, 0)));
        void'(load(1, sector_addr(target, 0)));
        void'(load(0, sector_addr(line, 1)));
        void'(load(1, sector_addr(other, 0)));
        drain(2000);
      end
    end
  endtask

  // stores fill the bypass table behind withheld credits; a later load of the last stored sector
  task automatic bypass_full();
    $display("case bypass_full");
    for (int round = 0; round < 2; round++) begin
      bit [47:0] target = sector_addr(new_line(5, 4, 11), 1);
      longint stalled = 0;
      rmc_tb_txn later;
      string outcome;
      void'(load(1, target));
      drain(2000);
      link.withhold_until = cycle + 100000;
      for (int i = 0; i < LINK_CREDITS; i++) void'(store(1, sector_addr(new_line(5, i % 8, 12), 0)));
      for (int i = 0; i < 48; i++) begin
        if (round == 0 || i % 2 == 0) void'(store(0, target));
        else void'(store(0, sector_addr(new_line(5, i % 8, 13), 2)));
      end
      while (stalled < 30 && cycle < link.withhold_until) begin
        step();
        if (agent[0].current != null) stalled++;
        else stalled = 0;
      end
      if (agent[0].queue.size() == 0) model.error("channel 0 never stalled on the bypass table");
      later = load(1, target);
      step(100);
      outcome = later.accepted ? "accepted" : "held at its port";
      $display("bypass table full: the later load on channel 1 was %0s while the store waited", outcome);
      link.withhold_until = cycle;
      drain(5000);
      void'(load(0, target));
      drain(2000);
    end
  endtask

  // design review findings 3, 7 and 8, and acquires seen across the two channels
  task automatic test_directed_acquire();
    link.latency_min = 4;
    link.latency_max = 20;
    link.reorder = 1;
    cleared_entry();
    warm_hit_lines();
    full_tracking();
    rearm_held();
    under_hits();
    other_sector();
    loads_after_acquire();
    refresh_in_flight();
    acquires_before_allocation();
    for (int bank = 0; bank < 8; bank++) wrap_guard(bank, bank == 4 || bank == 5 ? 0 : (bank + 4) % 8);
    reload_hit_lines();
    for (int bank = 0; bank < 8; bank++) guard_count(bank, bank == 4 || bank == 5 ? 0 : (bank + 4) % 8);
    for (int bank = 0; bank < 8; bank++) pass_count(bank);
    across_channels();
  endtask

  // a clear must keep the tag: a later install under a zeroed tag would serve tag 0
  task automatic cleared_entry();
    $display("case cleared_entry");
    for (int sector = 1; sector < 4; sector++) begin
      int bank = random.below(8);
      int set = random.below(32);
      bit [47:0] line = new_line(0, bank, set);
      bit [47:0] zero = rmc_tb_line(0, bank, set, 0);
      rmc_tb_txn miss;
      void'(load(0, line));
      drain(2000);
      link.hold = 1;
      miss = load(0, sector_addr(line, sector));
      wait_named(miss);
      link.hold = 0;
      void'(store(1, sector_addr(line, 0)));
      step(10);
      link.release_at(miss, cycle + 2);
      drain(2000);
      void'(load(0, sector_addr(zero, sector)));
      void'(load(1, sector_addr(line, sector)));
      drain(2000);
    end
  endtask

  // every fill tracking entry of a bank holds secondaries when an acquire arrives
  task automatic full_tracking();
    bit [47:0] lines[$];
    rmc_tb_txn first;
    rmc_tb_txn second;
    bit [31:0] occupancy_low;
    bit [31:0] occupancy_high;
    longint loads_before;
    int open;
    $display("case full_tracking");

    // every entry of every bank taken, some with a secondary, eight more misses waiting in each bank,
    // then the fills by entry number, downwards and then upwards, and a hit on every line
    for (int order = 0; order < 2; order++) begin
      link.hold = 1;
      for (int i = 0; i < MSHR_ENTRIES + 8; i++) begin
        for (int bank = 0; bank < 8; bank++) begin
          bit [47:0] line = new_line(6, bank, 4 + i % 28);
          lines.push_back(line);
          void'(load((i + bank) % 2, sector_addr(line, 0)));
          if (i % 3 == 0) void'(load((i + bank + 1) % 2, sector_addr(line, 0)));
        end
      end
      step(400);
      reg_read(REG_OCCUPANCY_LO, occupancy_low);
      reg_read(REG_OCCUPANCY_HI, occupancy_high);
      for (int bank = 0; bank < 8; bank++) begin
        int live = int'(bank < 4 ? occupancy_low[8 * bank +: 5] : occupancy_high[8 * (bank - 4) +: 5]);
        if (live != MSHR_ENTRIES || live != link.open_misses(bank))
          model.error($sformatf("bank %0d occupancy %0d, %0d misses open at the link", bank, live, link.open_misses(bank)));
      end
      $display("bank 5 holds %0d fill tracking entries with its fills held", occupancy_high[12:8]);
      link.hold = 0;
      link.release_by_entry(order == 0, cycle);
      drain(8000);
      loads_before = model.link_loads;
      foreach (lines[i]) void'(load(i % 2, sector_addr(lines[i], 0)));
      drain(5000);
      if (model.link_loads != loads_before) model.error($sformatf("%0d of %0d loads missed again after their fills", model.link_loads - loads_before, lines.size()));
      lines.delete();
    end

    // every entry of every bank holds a secondary when an acquire arrives, so every replay misses again
    link.hold = 1;
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      for (int bank = 0; bank < 8; bank++) lines.push_back(new_line(7, bank, i % 28));
    end
    foreach (lines[i]) begin
      void'(load(i % 2, sector_addr(lines[i], 0)));
      void'(load(1 - i % 2, sector_addr(lines[i], 0)));
      if (i % 8 == 3) begin
        void'(load(i % 2, sector_addr(lines[i], 0)));
        void'(load(1 - i % 2, sector_addr(lines[i], 0)));
      end
    end
    for (int waited = 0; waited < 3000 && open < 8 * MSHR_ENTRIES; waited++) begin
      step();
      open = 0;
      for (int bank = 0; bank < 8; bank++) open += link.open_misses(bank);
    end
    if (open != 8 * MSHR_ENTRIES) model.error($sformatf("%0d misses open at the link, %0d expected", open, 8 * MSHR_ENTRIES));

    // loads wait at the bank input while no entry is free, so the acquires queue behind them and are
    // taken while the fills come back one a cycle
    step(60);
    link.hold = 0;
    foreach (lines[i]) peer_write(lines[i]);
    first = acquire(0, 7);
    second = acquire(1, 7);
    foreach (lines[i]) if (i % 3 == 0) void'(load(1, sector_addr(lines[i], 0)));
    link.release_all(cycle);
    wait_txn(first, 2000);
    wait_txn(second, 2000);
    if (first.accept_cycle > link.last_fill_cycle || second.accept_cycle > link.last_fill_cycle)
      model.error("the acquires of the full-tracking case were taken after every fill had come back");
    drain(5000);
    foreach (lines[i]) if (i % 2 == 0) void'(load(i % 4 / 2, sector_addr(lines[i], 0)));
    drain(2000);
  endtask

  // Every entry of every bank has one secondary when an acquire arrives, so every replay misses again and re-arms
  // its entry. With those requests held at the link, no entry is free: a new miss must wait at the bank's input
  // and must not reuse the tag of an entry whose request is outstanding.
  task automatic rearm_held();
    bit [47:0] lines[$];
    rmc_tb_txn acquires[2];
    rmc_tb_txn late[$];
    int open;
    $display("case rearm_held");
    link.hold = 1;
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      for (int bank = 0; bank < 8; bank++) lines.push_back(new_line(3, bank, (i + 8) % 32));
    end
    foreach (lines[i]) begin
      void'(load(i % 2, sector_addr(lines[i], 1)));
      void'(load(1 - i % 2, sector_addr(lines[i], 1)));
    end
    for (int waited = 0; waited < 3000 && link.pending.size() < lines.size(); waited++) step();
    step(20);
    acquires[0] = acquire(0, 3);
    acquires[1] = acquire(1, 3);
    wait_txn(acquires[0], 500);
    wait_txn(acquires[1], 500);

    // the fills come back and the requests of the re-armed entries are held in turn
    link.release_all(cycle);
    link.hold = 1;
    for (int waited = 0; waited < 3000 && open < lines.size(); waited++) begin
      step();
      open = 0;
      foreach (link.pending[k]) if (link.pending[k].held) open++;
    end
    if (open != lines.size()) model.error($sformatf("%0d re-armed misses open at the link, %0d expected", open, lines.size()));
    for (int bank = 0; bank < 8; bank++) late.push_back(load(bank % 2, sector_addr(new_line(3, bank, 2), 0)));
    step(100);
    foreach (late[i]) if (late[i].named) model.error($sformatf("%s reached the link while every fill tracking entry of its bank waited", late[i].name()));
    link.release_all(cycle);
    drain(5000);
  endtask

  // acknowledgements rank above bank responses, so a hit stream on the channel cannot hold one back
  task automatic under_hits();
    int longest = 0;
    $display("case under_hits");
    reload_hit_lines();
    for (int bank = 0; bank < 8; bank++) for (int i = 0; i < hit_lines[bank].size(); i++) agent[0].stream.push_back(hit_addr(bank, i));
    agent[0].stream_on = 1;
    step(100);
    for (int round = 0; round < 4; round++) begin
      rmc_tb_txn txn = acquire(0, 2);
      wait_txn(txn, 1000);
      if (txn.rsp_cycle - txn.accept_cycle > longest) longest = int'(txn.rsp_cycle - txn.accept_cycle);
      step(30);
    end
    agent[0].stream_on = 0;
    agent[0].stream.delete();
    drain(2000);
    $display("acquire under a hit stream: longest acknowledgement %0d cycles", longest);
    if (longest > acquire_latency_limit) model.error($sformatf("acquire under a hit stream took %0d cycles", longest));
  endtask

  // miss to sector 0, acquire, miss to sector 1 of the same line, then sector 1 must hit
  task automatic other_sector();
    $display("case other_sector");
    for (int round = 0; round < 2; round++) begin
      bit [47:0] line = new_line(7, random.below(8), random.below(32));
      longint loads_before;
      void'(load(round, sector_addr(line, 0)));
      drain(2000);
      peer_write(line);
      wait_txn(acquire(1 - round, 7), 500);
      void'(load(round, sector_addr(line, 1)));
      drain(2000);
      loads_before = model.link_loads;
      for (int i = 0; i < 4; i++) begin
        void'(load(i % 2, sector_addr(line, 1)));
        step(3);
      end
      drain(2000);
      if (model.link_loads != loads_before) model.error($sformatf("sector 1 of %h missed again after its refill at the new epoch", line));
      void'(load(0, sector_addr(line, 0)));
      drain(2000);
    end
  endtask

  // loads right behind an acquire, while a hit stream keeps the bank's scrubber from the old lines
  task automatic loads_after_acquire();
    bit [47:0] lines[$];
    $display("case loads_after_acquire");
    for (int set = 8; set < 16; set++) lines.push_back(new_line(6, 2, set));
    foreach (lines[i]) for (int sector = 0; sector < 4; sector++) void'(load(i % 2, sector_addr(lines[i], sector)));
    drain(2000);
    for (int i = 0; i < hit_lines[2].size(); i++) agent[1].stream.push_back(hit_addr(2, i));
    agent[1].stream_on = 1;
    for (int round = 0; round < 3; round++) begin
      step(20);
      foreach (lines[i]) for (int sector = 0; sector < 4; sector++) peer_write(lines[i] | (48'(sector) << 5));
      void'(acquire(0, 6));
      foreach (lines[i]) void'(load(0, sector_addr(lines[i], (i + round) % 4)));
      while (agent[0].busy()) step();
    end
    agent[1].stream_on = 0;
    agent[1].stream.delete();
    drain(2000);
  endtask

  // a fill in flight across an acquire, after a miss to another sector has moved its line to the new epoch
  task automatic refresh_in_flight();
    $display("case refresh_in_flight");
    for (int round = 0; round < 4; round++) begin
      bit [47:0] line = new_line(7, random.below(8), random.below(32));
      rmc_tb_txn first;
      link.hold = 1;
      first = load(round % 2, sector_addr(line, 0));
      wait_named(first);
      link.hold = 0;
      peer_write(line);
      wait_txn(acquire(round % 2, 7), 500);
      wait_txn(load(1 - round % 2, sector_addr(line, 1)), 500);
      link.release_at(first, cycle + round);
      drain(2000);
      void'(load(0, sector_addr(line, 0)));
      void'(load(1, sector_addr(line, 0)));
      drain(2000);
    end
  endtask

  // an acquire lands while misses of absent sectors of current lines wait to allocate, their fills come
  // back after a scrub pass has covered it, and fifteen more acquires bring the epoch round
  task automatic acquires_before_allocation();
    int bank = 1;
    int peer = 2;
    $display("case acquires_before_allocation");
    for (int round = 0; round < 4; round++) begin
      bit [47:0] lines[$];
      rmc_tb_txn misses[$];
      for (int i = 0; i < 12; i++) lines.push_back(new_line(peer, bank, (i * 5 + round * 7) % 32));
      foreach (lines[i]) void'(load(i % 2, sector_addr(lines[i], 0)));
      drain(2000);

      link.hold = 1;
      foreach (lines[i]) misses.push_back(load(0, sector_addr(lines[i], 1)));
      step(2 + 2 * round);
      wait_txn(acquire(1, peer), 500);
      for (int waited = 0; waited < 2000 && link.open_misses(bank) < lines.size(); waited++) step();
      link.hold = 0;
      step(150);

      // hits between the acquires keep the bank busy, so that its scrubber runs only once it has priority
      link.release_all(cycle);
      foreach (misses[i]) wait_txn(misses[i], 1000);
      foreach (lines[i]) peer_write(lines[i] | (48'd1 << 5));
      for (int k = 0; k < 15; k++) begin
        void'(acquire(k % 2, peer));
        for (int i = 0; i < 3; i++) void'(load(k % 2, hit_addr(bank, 3 * k + i)));
      end
      foreach (lines[i]) void'(load(0, sector_addr(lines[i], 1)));
      drain(2000);
    end
  endtask

  // an acquire held by the wrap guard; a later load on the other channel must not hit an older line
  task automatic wrap_guard(int bank, int peer);
    bit [47:0] line = new_line(peer, bank, 2);
    rmc_tb_txn acquires[$];
    rmc_tb_txn txn;
    int longest = 0;
    $display("case wrap_guard, bank %0d, peer %0d", bank, peer);
    for (int sector = 0; sector < 4; sector++) void'(load(0, sector_addr(line, sector)));
    drain(2000);
    for (int i = 0; i < hit_lines[bank].size(); i++) agent[1].stream.push_back(hit_addr(bank, i));
    agent[1].stream_on = 1;
    step(50);
    for (int sector = 0; sector < 4; sector++) peer_write(line | (48'(sector) << 5));
    for (int i = 0; i < 24; i++) acquires.push_back(acquire(0, peer));
    for (int waited = 0; waited < 3000 && txn == null && !acquires[23].done; waited++) begin
      step();
      foreach (acquires[i]) begin
        if (txn == null && acquires[i].accepted && !acquires[i].done && cycle - acquires[i].accept_cycle > 12) begin
          txn = load(1, sector_addr(line, 0));
          txn.strict = 1;
          $display("wrap guard: %s held, load on channel 1 sent at cycle %0d", acquires[i].name(), cycle);
        end
      end
    end
    if (txn == null) model.error("the wrap guard never held an acquire of 24 back to back");
    foreach (acquires[i]) wait_txn(acquires[i], 3000);
    agent[1].stream_on = 0;
    agent[1].stream.delete();
    drain(2000);
    foreach (acquires[i]) if (acquires[i].rsp_cycle - acquires[i].accept_cycle > longest) longest = int'(acquires[i].rsp_cycle - acquires[i].accept_cycle);
    $display("wrap guard: longest acknowledgement %0d cycles", longest);
  endtask

  // loads to one bank queued on both channels, so that its read port has no idle slot for the scrubber
  task automatic hits_for(int bank, int cycles, ref rmc_tb_txn hits[$]);
    repeat (cycles) begin
      for (int channel = 0; channel < 2; channel++)
        if (agent[channel].queue.size() == 0) hits.push_back(load(channel, hit_addr(bank, hits.size())));
      step();
    end
  endtask

  // loads to the listed sectors in turn, one a channel whenever its queue is empty
  task automatic loads_to(ref bit [47:0] sectors[$], input int cycles, ref rmc_tb_txn sent[$], input int channels = 2);
    repeat (cycles) begin
      for (int channel = 0; channel < channels; channel++)
        if (agent[channel].queue.size() == 0) sent.push_back(load(channel, sectors[sent.size() % sectors.size()]));
      step();
    end
  endtask

  // bank responses alone: a load answered from the link is left out
  function automatic int longest_response_gap(ref rmc_tb_txn hits[$], input longint after);
    longint cycles[$];
    int longest = 0;
    foreach (hits[i]) if (hits[i].done && !hits[i].named && hits[i].rsp_cycle >= after) cycles.push_back(hits[i].rsp_cycle);
    cycles.sort();
    for (int i = 1; i < cycles.size(); i++) if (cycles[i] - cycles[i - 1] > longest) longest = int'(cycles[i] - cycles[i - 1]);
    return longest;
  endfunction

  // one bank's own uncovered count, with every other bank idle so that their passes cover each advance
  // within two passes: the bank must take scrub priority at 8 and close the guard at 14 by itself
  task automatic guard_count(int bank, int peer);
    $display("case guard_count, bank %0d, peer %0d", bank, peer);
    for (int round = 0; round < 2; round++) begin
      rmc_tb_txn hits[$];
      rmc_tb_txn acquires[$];
      rmc_tb_txn burst[$];
      longint priority_from;
      longint held_until = 0;
      int slowest = 0;
      int gap;
      step(150);

      // eight acquires, each covered in the idle banks before the next
      hits_for(bank, 50, hits);
      for (int i = 0; i < 8; i++) begin
        acquires.push_back(acquire(i % 2, peer));
        hits_for(bank, 70, hits);
      end
      priority_from = acquires[7].accept_cycle;
      hits_for(bank, 80, hits);

      // A pass that covers the first acquire starts only once the bank is in priority and then takes
      // every read slot for 32 sets. The bank's response queue can close part of that gap, so 24 is asked.
      gap = longest_response_gap(hits, priority_from);
      $display("guard count: bank %0d round %0d longest gap in its hit responses %0d cycles", bank, round, gap);
      if (gap < 24) model.error($sformatf("bank %0d gave its scrubber no priority at a count of 8 (longest response gap %0d cycles)", bank, gap));

      // The pass under way when the hits resume must have started before the next advances, so the bank
      // stays busy through its end. Two idle lengths put the scrubber at two places in that pass.
      foreach (hits[i]) wait_txn(hits[i], 500);
      step(4 + 8 * round);

      // seven more under the hit stream, then a burst on both channels
      hits_for(bank, 50, hits);
      for (int i = 0; i < 7; i++) begin
        acquires.push_back(acquire(i % 2, peer));
        hits_for(bank, 70, hits);
      end
      for (int i = 0; i < 16; i++) burst.push_back(acquire(i % 2, peer));
      foreach (burst[i]) wait_txn(burst[i], 200);
      foreach (acquires[i]) if (acquires[i].rsp_cycle - acquires[i].accept_cycle > slowest) slowest = int'(acquires[i].rsp_cycle - acquires[i].accept_cycle);
      if (slowest > acquire_latency_limit) model.error($sformatf("bank %0d: an acquire at a count below 14 took %0d cycles", bank, slowest));

      // The first burst acquire brings the count to 8, the seventh to 14. None of those advances is covered
      // before a pass that starts with the priority has read all 32 sets, so the eighth waits at least that long.
      for (int i = 0; i < 8; i++) if (burst[i].rsp_cycle > held_until) held_until = burst[i].rsp_cycle;
      $display("guard count: bank %0d round %0d first eight of the burst answered %0d cycles after the first", bank, round, held_until - burst[0].rsp_cycle);
      if (held_until - burst[0].rsp_cycle < 30)
        model.error($sformatf("bank %0d: the guard let the first eight of a burst through in %0d cycles after seven advances under hits",
                              bank, held_until - burst[0].rsp_cycle));
      slowest = 0;
      foreach (burst[i]) if (burst[i].rsp_cycle - burst[i].accept_cycle > slowest) slowest = int'(burst[i].rsp_cycle - burst[i].accept_cycle);
      $display("guard count: bank %0d round %0d longest acknowledgement in the burst %0d cycles", bank, round, slowest);
      drain(2000);
    end
  endtask

  // Eight acquires of one peer while a scrub pass that started before them is stalled under hits: that pass ends
  // with all eight still uncovered, so the bank keeps its scrub priority through the next pass of 32 reads as well.
  // Each peer is acquired at two idle lengths half a pass apart, counted from the end of the last priority, so
  // that in one of them the stalled pass has at most half its sets left and a count lost at its end shows.
  task automatic pass_count(int bank);
    bit [47:0] sectors[2][$];
    int order[8] = '{0, 1, 2, 3, 4, 5, 7, 6};
    int shortest = 1000;
    int gap;
    $display("case pass_count, bank %0d", bank);

    // the hits go to lines of peer 6, or of peer 7 while peer 6 is acquired
    for (int owner = 0; owner < 2; owner++) begin
      for (int i = 0; i < 4; i++) begin
        bit [47:0] line = new_line(6 + owner, bank, 8 + 4 * owner + i);
        for (int sector = 0; sector < 4; sector++) sectors[owner].push_back(sector_addr(line, sector));
      end
    end

    foreach (order[k]) begin
      int peer = order[k];
      int owner = peer == 6 ? 1 : 0;
      if (k == 0 || k == 7) begin
        foreach (sectors[owner][i]) void'(load(i % 2, sectors[owner][i]));
        drain(2000);
        priority_pause(bank, peer, sectors[owner], 0, gap);
      end
      for (int half = 0; half < 2; half++) begin
        priority_pause(bank, peer, sectors[owner], 16 * half, gap);
        if (gap < shortest) shortest = gap;
      end
    end
    $display("pass count: bank %0d shortest pause in its hit responses %0d cycles", bank, shortest);
  endtask

  task automatic priority_pause(int bank, int peer, bit [47:0] sectors[$], int idle, output int gap);
    rmc_tb_txn hits[$];
    rmc_tb_txn acquires[$];
    step(idle);
    loads_to(sectors, 20, hits);
    for (int i = 0; i < 8; i++) begin
      acquires.push_back(acquire(i % 2, peer));
      loads_to(sectors, 2, hits);
    end
    for (int waited = 0; waited < 200 && !acquires[7].accepted; waited++) loads_to(sectors, 1, hits);
    loads_to(sectors, 80, hits);

    // the rest of the stalled pass and a whole pass, less what the response queue holds
    gap = longest_response_gap(hits, acquires[7].accept_cycle);
    if (gap < 24)
      model.error($sformatf("bank %0d kept no scrub priority for a whole pass after eight acquires of peer %0d in a pass (longest response gap %0d cycles)",
                            bank, peer, gap));
    drain(2000);
  endtask

  // channel 1 has a fill of old data in flight, channel 0's acquire is acknowledged, channel 1 loads again
  task automatic across_channels();
    $display("case across_channels");
    for (int offset = 0; offset < 4; offset++) begin
      bit [47:0] target = sector_addr(new_line(5, random.below(8), random.below(32)), random.below(4));
      rmc_tb_txn first;
      rmc_tb_txn again;
      link.hold = 1;
      first = load(1, target);
      wait_named(first);
      link.hold = 0;
      peer_write(target);
      wait_txn(acquire(0, 5), 500);
      again = load(1, target);
      link.release_at(first, cycle + 2 * offset);
      drain(2000);
    end
  endtask

  // the peers' cache enables of CONTROL
  task automatic test_peer_enable();
    link.latency_min = 4;
    link.latency_max = 20;
    link.reorder = 1;
    control_field();
    each_peer();
    write_in_flight();
  endtask

  task automatic control_field();
    bit [31:0] patterns[$] = '{32'h0000_0000, 32'hffff_ffff, 32'hffff_00fe, 32'h5a5a_a5a5, 32'ha5a5_5a5a};
    bit [7:0] others[$] = '{REG_ID, REG_STATUS, REG_EPOCHS, 8'h24, 8'h84, 8'h05};
    $display("case control_field");
    reg_expect(REG_CONTROL, CONTROL_RESET);
    for (int peer = 0; peer < 8; peer++) begin
      patterns.push_back(CONTROL_RESET ^ (32'h100 << peer));
      patterns.push_back((32'h100 << peer) | 32'(peer % 2));
    end
    foreach (patterns[i]) begin
      reg_store(REG_CONTROL, patterns[i]);
      reg_expect(REG_CONTROL, patterns[i] & CONTROL_WRITABLE);
    end

    // writes to other addresses leave it alone, also where only an upper address bit differs
    reg_store(REG_CONTROL, 32'h0000_a501);
    foreach (others[i]) reg_store(others[i], 32'h0000_0000);
    reg_expect(REG_CONTROL, 32'h0000_a501);

    // a core reset enables every peer again
    pulse_core_reset(4);
    wait_ready(2000);
    reg_expect(REG_CONTROL, CONTROL_RESET);
  endtask

  // One peer disabled at a time, with a line of every peer cached: only that peer's loads miss, its fills install
  // nothing, a store or atomic still clears its sector and an acquire still advances its epoch. Once it is enabled
  // again, the lines cached before hit.
  task automatic each_peer();
    bit [47:0] lines[8];
    $display("case each_peer");
    foreach (lines[peer]) begin
      lines[peer] = new_line(peer, (3 * peer) % 8, 6);
      for (int sector = 0; sector < 4; sector++) void'(load(sector % 2, sector_addr(lines[peer], sector)));
    end
    drain(2000);

    for (int peer = 0; peer < 8; peer++) begin
      bit [47:0] fresh = new_line(peer, (peer + 5) % 8, 7);
      int cached = peer % 4;
      int cleared = (peer + 1) % 4;
      bit acquired = peer == 6;
      rmc_tb_txn reads[8];
      rmc_tb_txn again[3];

      reg_store(REG_CONTROL, CONTROL_RESET & ~(32'h100 << peer));
      foreach (lines[owner]) reads[owner] = load((owner + peer / 2) % 2, sector_addr(lines[owner], cached));
      void'(load(peer % 2, sector_addr(fresh, 0)));
      if (peer % 2 == 1) void'(atomic(1, sector_addr(lines[peer], cleared)));
      else void'(store(0, sector_addr(lines[peer], cleared)));
      if (acquired) void'(acquire(1, peer));
      drain(2000);
      foreach (reads[owner]) begin
        if (owner == peer && !reads[owner].named)
          model.error($sformatf("%s hit with the cache of its peer disabled", reads[owner].name()));
        if (owner != peer && reads[owner].named)
          model.error($sformatf("%s missed with only peer %0d disabled", reads[owner].name(), peer));
      end
      if (acquired) reg_expect(REG_EPOCHS, expected_epochs());

      reg_store(REG_CONTROL, CONTROL_RESET);
      again[0] = load(peer % 2, sector_addr(lines[peer], cached));
      again[1] = load(1 - peer % 2, sector_addr(fresh, 0));
      again[2] = load(peer % 2, sector_addr(lines[peer], cleared));
      drain(2000);
      if (again[0].named != acquired)
        model.error($sformatf("%s %s once its peer was enabled again", again[0].name(), acquired ? "hit a line older than an acquire" : "missed a line cached before its peer was disabled"));
      if (!again[1].named) model.error($sformatf("%s hit a sector fetched while its peer was disabled", again[1].name()));
      if (!again[2].named) model.error($sformatf("%s hit a sector cleared while its peer was disabled", again[2].name()));
      if (acquired) begin
        for (int sector = 0; sector < 4; sector++) void'(load(sector % 2, sector_addr(lines[peer], sector)));
        drain(2000);
      end
    end
  endtask

  // A CONTROL write lands while loads of one peer are past the route and while others queue before it. Past the
  // route are misses waiting for their fills at the link, which fill every entry of bank 0, and loads parked at
  // bank 0's input. Queued on channel 1 are loads behind a store that waits for a bypass slot on channel 0. The
  // loads past the route keep the setting they were routed with and the queued ones take the new one. Round 0
  // disables the peer, round 1 enables it again.
  task automatic write_in_flight();
    $display("case write_in_flight");
    for (int round = 0; round < 2; round++) begin
      int peer = round == 0 ? 4 : 2;
      bit [31:0] disabled = CONTROL_RESET & ~(32'h100 << peer);
      bit routed_cached = round == 0;
      bit [47:0] cached[$];
      rmc_tb_txn flying[$];
      rmc_tb_txn parked[$];
      rmc_tb_txn queued[$];
      rmc_tb_txn later[$];
      int stalled = 0;
      int waiting = 0;

      for (int bank = 0; bank < 4; bank++) begin
        cached.push_back(sector_addr(new_line(peer, bank, 9), 0));
        void'(load(bank % 2, cached[bank]));
      end
      drain(2000);
      reg_store(REG_CONTROL, routed_cached ? CONTROL_RESET : disabled);

      // misses routed under the old setting, their fills held
      link.hold = 1;
      link.withhold_until = cycle + 100000;
      for (int i = 0; i < 8; i++) flying.push_back(load(i % 2, sector_addr(new_line(peer, i, 10), 0)));
      for (int i = 1; i < MSHR_ENTRIES; i++) flying.push_back(load(i % 2, sector_addr(new_line(peer, 0, 13 + i % 16), 0)));
      foreach (flying[i]) wait_named(flying[i]);
      for (int i = 0; i < 4; i++) parked.push_back(load(i % 2, sector_addr(new_line(peer, 0, 2 + i), 0)));
      foreach (parked[i]) wait_accepted(parked[i]);
      step(20);
      foreach (parked[i]) if (parked[i].named) model.error($sformatf("%s reached the link while bank 0 had no free entry", parked[i].name()));

      // stores take the other credits and fill the bypass table, and the next one stops channel 0
      for (int i = flying.size(); i < LINK_CREDITS + 12; i++) void'(store(0, sector_addr(new_line(1, i % 8, 11), 0)));
      for (int waited = 0; waited < 2000 && stalled < 20; waited++) begin
        longint accepts_before = model.accepts[0];
        step();
        if (agent[0].current != null && model.accepts[0] == accepts_before) stalled++;
        else stalled = 0;
      end
      if (stalled < 20) model.error("channel 0 never stalled on the bypass table");

      // new lines, cached lines and the sector of a miss in flight, all behind the store
      for (int i = 0; i < 4; i++) begin
        queued.push_back(load(1, sector_addr(new_line(peer, 4 + i, 12), 0)));
        queued.push_back(load(1, cached[i]));
      end
      queued.push_back(load(1, flying[0].addr));
      step(30);
      foreach (queued[i]) begin
        if (queued[i].done || queued[i].named) model.error($sformatf("%s passed an older store of channel 0", queued[i].name()));
        if (queued[i].accepted) waiting++;
      end
      $display("write in flight, round %0d: %0d of %0d queued loads accepted before the write", round, waiting, queued.size());

      reg_store(REG_CONTROL, routed_cached ? disabled : CONTROL_RESET);
      link.withhold_until = cycle;
      link.release_all(cycle);
      drain(5000);
      for (int i = 1; i < 8; i += 2) begin
        if (queued[i].named == routed_cached) continue;
        model.error($sformatf("%s, queued across the write that %s its peer, %s", queued[i].name(), routed_cached ? "disabled" : "enabled",
                              routed_cached ? "hit" : "missed a cached line"));
      end

      // A load past the route installed only if it was routed cached. The sector of the first miss is installed in
      // both rounds, by its own fill or by the queued load that joined it and then missed.
      reg_store(REG_CONTROL, CONTROL_RESET);
      foreach (flying[i]) later.push_back(load(i % 2, flying[i].addr));
      foreach (parked[i]) later.push_back(load(i % 2, parked[i].addr));
      for (int i = 0; i < 8; i += 2) later.push_back(load(i % 4 / 2, queued[i].addr));
      drain(2000);
      foreach (later[i]) begin
        bit expect_miss = i == 0 ? 0 : i < flying.size() + parked.size() ? !routed_cached : routed_cached;
        if (later[i].named != expect_miss)
          model.error($sformatf("%s %s after the write of round %0d", later[i].name(), expect_miss ? "hit a sector that should not have been installed" : "missed", round));
      end
    end
  endtask
