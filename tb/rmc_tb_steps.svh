  bit ended = 0;

  task automatic end_run();
    if (ended) return;
    ended = 1;
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s seed %0d", model.errors, test_name, seed);
      $error("%0d mismatches", model.errors);
    end
    $finish;
  endtask

  task automatic step(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  function automatic rmc_tb_txn enqueue(int channel, bit [2:0] opcode, bit [47:0] addr, bit [255:0] wdata = '0, bit [31:0] mask = '0);
    rmc_tb_txn txn = model.create(channel, opcode, addr, wdata, mask);
    agent[channel].queue.push_back(txn);
    return txn;
  endfunction

  function automatic rmc_tb_txn load(int channel, bit [47:0] addr);
    return enqueue(channel, OP_LOAD, addr, random.data(), random.mask());
  endfunction

  function automatic rmc_tb_txn store(int channel, bit [47:0] addr);
    return enqueue(channel, OP_STORE, addr, random.data(), random.mask());
  endfunction

  function automatic rmc_tb_txn atomic(int channel, bit [47:0] addr);
    return enqueue(channel, 3'b100 | 3'(random.below(4)), addr, random.data(), random.mask());
  endfunction

  // the peer sits in [47:45]; the other bits carry noise that the block must ignore
  function automatic rmc_tb_txn acquire(int channel, int peer);
    return enqueue(channel, OP_ACQUIRE, {3'(peer), 45'(random.next())}, random.data(), random.mask());
  endfunction

  function automatic bit [47:0] new_line(int peer, int bank, int set);
    next_tag++;
    return rmc_tb_line(peer, bank, set, next_tag);
  endfunction

  // byte offset bits are noise too
  function automatic bit [47:0] sector_addr(bit [47:0] line, int sector);
    return line | (48'(sector) << 5) | 48'(random.below(32));
  endfunction

  function automatic void peer_write(bit [47:0] addr);
    link.peer_write(addr[47:5], random.data(), 32'hffff_ffff, cycle * 8 + 5);
  endfunction

  task automatic wait_txn(rmc_tb_txn txn, int limit = 5000);
    int waited = 0;
    while (!txn.done && waited < limit) begin
      step();
      waited++;
    end
    if (!txn.done) model.error($sformatf("%s not answered within %0d cycles", txn.name(), limit));
  endtask

  task automatic wait_accepted(rmc_tb_txn txn, int limit = 5000);
    int waited = 0;
    while (!txn.accepted && waited < limit) begin
      step();
      waited++;
    end
    if (!txn.accepted) model.error($sformatf("%s not accepted within %0d cycles", txn.name(), limit));
  endtask

  task automatic wait_named(rmc_tb_txn txn, int limit = 2000);
    int waited = 0;
    while (!txn.named && waited < limit) begin
      step();
      waited++;
    end
    if (!txn.named) model.error($sformatf("%s never reached the link within %0d cycles", txn.name(), limit));
  endtask

  task automatic drain(int limit);
    int waited = 0;
    while (waited < limit && (agent[0].busy() || agent[1].busy() || model.outstanding > 0 || !link.idle())) begin
      step();
      waited++;
    end
    if (waited >= limit) begin
      model.error($sformatf("not drained after %0d cycles: %0d requests outstanding, %0d link responses waiting",
                            limit, model.outstanding, link.pending.size()));
      model.report_outstanding(8);
    end
  endtask

  task automatic wait_ready(int limit);
    int waited = 0;
    while (!(ready_seen[0] && ready_seen[1]) && waited < limit) begin
      step();
      waited++;
    end
    if (!(ready_seen[0] && ready_seen[1])) model.error($sformatf("SM request ready not high %0d cycles after the core reset", limit));
  endtask

  task automatic power_on_reset();
    #0.005;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    reset_acted = 1;
    repeat (6) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge reg_clk);
    #(reg_period_ns * 0.6);
    reg_rst_n = 1'b1;
    wait_ready(2000);
  endtask

  // asserted and released between edges, as a reset from outside would be
  task automatic pulse_core_reset(int cycles);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
  endtask
