  // a store or atomic to a cached sector, accepted while an older load of that sector waits on the other
  // channel behind a request that can't leave
  task automatic test_store_passes_load();
    link.latency_min = 3;
    link.latency_max = 6;
    for (int load_channel = 0; load_channel < 2; load_channel++) begin
      full_bank(load_channel, 0, 0);
      full_bank(load_channel, 1, 0);
      full_table(load_channel, 1, 0);
    end
    full_table(0, 0, 0);
    for (int load_channel = 0; load_channel < 2; load_channel++) begin
      full_bank(load_channel, 0, 1);
      full_table(load_channel, 1, 1);
    end
  endtask

  function automatic int banks_apart(int bank);
    return (bank + 1 + random.below(7)) % 8;
  endfunction

  function automatic rmc_tb_txn sector_write(int channel, bit [47:0] addr, bit atomic_write);
    if (atomic_write) return atomic(channel, addr);
    return enqueue(channel, OP_STORE, addr, random.data(), '1);
  endfunction

  // the load must hit its cached copy, or miss ahead of the write
  function automatic void expect_first(rmc_tb_txn cached, rmc_tb_txn write);
    if (!cached.done || !write.done) return;
    if (!cached.named) $display("  %s hit, %s reached the link at cycle %0d", cached.name(), write.name(), write.link_cycle);
    else if (cached.link_cycle < write.link_cycle)
      $display("  %s missed at cycle %0d, ahead of %s at cycle %0d", cached.name(), cached.link_cycle, write.name(), write.link_cycle);
    else
      model.error($sformatf("%s of a cached sector missed at cycle %0d, after %s, accepted at cycle %0d, reached the link at cycle %0d",
                            cached.name(), cached.link_cycle, write.name(), write.accept_cycle, write.link_cycle));
  endfunction

  function automatic void expect_accepted(rmc_tb_txn txn, longint due);
    if (txn.accept_cycle != due) model.error($sformatf("%s accepted at cycle %0d, %0d expected", txn.name(), txn.accept_cycle, due));
  endfunction

  // Every fill tracking entry of bank far waits for a held fill and eight more loads fill its input queue, so
  // load first waits at its channel's head for a bank credit and the load of the cached sector waits behind it.
  // With limit at 1 the link layer keeps back all credits but one.
  task automatic full_bank(int load_channel, int limit, bit atomic_write);
    int store_channel = 1 - load_channel;
    int near = random.below(8);
    int far = banks_apart(near);
    bit [47:0] target = sector_addr(new_line(3, near, random.below(32)), random.below(4));
    rmc_tb_txn misses[$];
    rmc_tb_txn first;
    rmc_tb_txn cached;
    rmc_tb_txn write;
    longint start;
    int sent = 0;

    $display("case full_bank: load on channel %0d, %0s on channel %0d, link credits %0d", load_channel,
             atomic_write ? "atomic" : "store", store_channel, limit > 0 ? limit : LINK_CREDITS);
    if (limit > 0) begin
      link.credit_limit = limit;
      for (int i = 0; i < LINK_CREDITS; i++) void'(load(i % 2, sector_addr(new_line(3, far, i), 0)));
      drain(3000);
      if (link.design_credits != limit) model.error($sformatf("the block holds %0d link credits, %0d expected", link.design_credits, limit));
    end
    void'(load(load_channel, target));
    drain(2000);

    link.hold = 1;
    for (int i = 0; i < MSHR_ENTRIES + 8; i++) misses.push_back(load(i % 2, sector_addr(new_line(3, far, i), 0)));
    for (int waited = 0; waited < 2000 && sent < MSHR_ENTRIES; waited++) begin
      step();
      sent = 0;
      foreach (misses[i]) if (misses[i].named) sent++;
    end
    link.hold = 0;
    while (agent[0].busy() || agent[1].busy()) step();
    step(20);
    sent = 0;
    foreach (misses[i]) if (misses[i].named) sent++;
    if (sent != MSHR_ENTRIES) model.error($sformatf("%0d loads of bank %0d reached the link with its fills held, %0d expected", sent, far, MSHR_ENTRIES));

    first = load(load_channel, sector_addr(new_line(3, far, 0), 1));
    cached = load(load_channel, target);
    wait_accepted(first);
    start = first.accept_cycle;
    step(2);
    write = sector_write(store_channel, target, atomic_write);
    while (cycle < start + 64) step();
    expect_accepted(cached, start + 1);
    expect_accepted(write, start + 4);
    if (cached.done) model.error($sformatf("%s answered before bank %0d's fills came back", cached.name(), far));

    link.release_all(cycle);
    wait_txn(cached, 2000);
    wait_txn(write, 2000);
    expect_first(cached, write);
    link.credit_limit = 0;
    drain(3000);
  endtask

  // Eight stores take the bypass table with the link credits held, and a ninth waits at the head of their
  // channel. Load first, of another bank, and the load of the cached sector are held behind it on the other
  // channel, and the write is accepted delay cycles after the cached load.
  task automatic full_table(int load_channel, int delay, bit atomic_write);
    int store_channel = 1 - load_channel;
    int near = random.below(8);
    int far = banks_apart(near);
    bit [47:0] target = sector_addr(new_line(4, near, random.below(32)), random.below(4));
    longint requests_before;
    rmc_tb_txn blocker;
    rmc_tb_txn first;
    rmc_tb_txn cached;
    rmc_tb_txn write;

    $display("case full_table: load on channel %0d, %0s on channel %0d, accepted %0s", load_channel,
             atomic_write ? "atomic" : "store", store_channel, delay == 0 ? "with the load" : "a cycle after it");
    void'(load(load_channel, target));
    drain(2000);

    link.withhold_until = cycle + 100000;
    requests_before = link.requests;
    for (int i = 0; i < LINK_CREDITS; i++) void'(load(i % 2, sector_addr(new_line(4, far, i), 0)));
    for (int waited = 0; waited < 2000 && link.requests - requests_before < LINK_CREDITS; waited++) step();
    for (int i = 0; i < 8; i++) void'(store(store_channel, sector_addr(new_line(4, banks_apart(near), i), 0)));
    blocker = store(store_channel, sector_addr(new_line(4, banks_apart(near), 8), 0));
    wait_accepted(blocker);
    step(20);

    first = load(load_channel, sector_addr(new_line(4, far, 0), 0));
    cached = load(load_channel, target);
    step(1 + delay);
    write = sector_write(store_channel, target, atomic_write);
    wait_accepted(write);
    step(20);
    expect_accepted(cached, first.accept_cycle + 1);
    expect_accepted(write, cached.accept_cycle + delay);
    if (blocker.named || first.done || cached.done) model.error("the held store did not hold the loads");

    link.withhold_until = cycle;
    wait_txn(cached, 2000);
    wait_txn(write, 2000);
    expect_first(cached, write);
    drain(3000);
  endtask

  // Every fill tracking entry of a bank waits for a held fill. Each fill is let go in turn, offset cycles after
  // a store to its sector is accepted on either channel, and a load of the sector follows once both are done.
  // In one offset the store's invalidation is in the decide stage in the install cycle, which must keep the
  // fill out, and the offsets around it leave room for the pipeline to move by a few cycles.
  task automatic store_at_install();
    $display("case store_at_install");
    link.latency_min = 4;
    link.latency_max = 4;
    for (int round = 0; round < 14; round++) begin
      int offset = round / 2;
      int store_channel = round % 2;
      int bank = round % 8;
      int base = random.below(32);
      rmc_tb_txn misses[$];
      rmc_tb_txn by_entry[MSHR_ENTRIES];

      // one line a set, so every miss takes a way
      link.hold = 1;
      for (int i = 0; i < MSHR_ENTRIES; i++) misses.push_back(load(i % 2, sector_addr(new_line(4, bank, (base + i) % 32), random.below(4))));
      foreach (misses[i]) wait_named(misses[i]);
      link.hold = 0;
      foreach (misses[i]) begin
        rmc_tb_response response = link.find(misses[i]);
        if (response != null) by_entry[response.tag[13:9]] = misses[i];
      end

      for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
        rmc_tb_txn miss = by_entry[entry];
        rmc_tb_txn write;
        rmc_tb_txn later;
        if (miss == null) begin
          model.error($sformatf("no load of bank %0d waits in fill tracking entry %0d", bank, entry));
          continue;
        end
        link.release_at(miss, cycle + 1 + offset);
        write = store(store_channel, miss.addr);
        wait_txn(miss, 200);
        wait_txn(write, 200);
        if (miss.fill_cycle - write.accept_cycle != offset)
          model.error($sformatf("%s filled %0d cycles after %s was accepted, %0d planned", miss.name(), miss.fill_cycle - write.accept_cycle, write.name(), offset));
        step(2);
        later = load(1 - store_channel, miss.addr);
        wait_txn(later, 200);
        if (!later.named)
          model.error($sformatf("%s hit, though %s cleared the sector while the fill of entry %0d came in %0d cycles after it",
                                later.name(), write.name(), entry, offset));
      end
      drain(2000);
    end
  endtask
