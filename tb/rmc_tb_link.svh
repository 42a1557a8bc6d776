class rmc_tb_response;
  bit [17:0] tag = 0;
  bit [255:0] data = 0;
  longint due = 0;
  bit held = 0;
  bit late = 0;
  rmc_tb_txn txn;
endclass

class rmc_tb_link;
  rmc_tb_model model;
  rmc_tb_random random;

  // credits
  int credits_total = 0;
  int design_credits = 0;
  longint credit_due[$];
  longint withhold_until = -1;
  int credit_delay_min = 1;
  int credit_delay_max = 1;

  // Credits beyond this many in the block are kept back (0: none), so a run can see a
  // link layer with fewer buffers than the block's LINK_CREDITS.
  int credit_limit = 0;

  // fills and completions
  int latency_min = 8;
  int latency_max = 8;
  int late_percent = 0;
  bit reorder = 0;
  bit hold = 0;
  rmc_tb_response pending[$];
  bit miss_open[bit [7:0]];

  // writes by other GPUs
  int peer_write_percent = 0;
  bit [42:0] peer_pool[$];
  longint peer_writes = 0;

  // what is driven in the coming cycle
  rmc_tb_response driven;
  bit credit_driven = 0;

  longint requests = 0;
  longint last_fill_cycle = 0;
  int sector_loads[bit [42:0]];
  longint last_request_cycle = -1;

  function new(rmc_tb_model model, rmc_tb_random random, int credits_total);
    this.model = model;
    this.random = random;
    this.credits_total = credits_total;
    design_credits = credits_total;
  endfunction

  function void receive(bit [2:0] opcode, bit [47:0] addr, bit [17:0] tag, bit [255:0] wdata, bit [31:0] mask,
                        longint when_cycle, longint stamp);
    bit [42:0] sector = addr[47:5];
    rmc_tb_txn txn = model.slot[tag[8]][tag[7:0]];
    rmc_tb_response response;
    bit [255:0] old;

    requests++;
    last_request_cycle = when_cycle;
    if (design_credits <= 0) model.error($sformatf("link request with tag %h sent without a credit", tag));
    else design_credits--;
    credit_due.push_back(when_cycle + random.range(credit_delay_min, credit_delay_max));

    if (tag[16:14] != rmc_tb_bank_of(addr))
      model.error($sformatf("link request tag %h names bank %0d, address %h hashes to bank %0d", tag, tag[16:14], addr, rmc_tb_bank_of(addr)));
    if (txn == null || !txn.accepted) begin
      model.error($sformatf("link request tag %h address %h names no outstanding request", tag, addr));
      return;
    end
    if (txn.named) begin
      model.error($sformatf("link request tag %h names %s a second time", tag, txn.name()));
      return;
    end

    response = new();
    response.tag = tag;
    response.txn = txn;
    response.due = when_cycle + random.range(latency_min, latency_max);
    response.held = hold;
    txn.named = 1;
    txn.link_cycle = when_cycle;

    if (!tag[17]) begin
      if (opcode != 3'b000 || addr[4:0] != 0 || mask != 0 || wdata != 0)
        model.error($sformatf("link load miss tag %h has opcode %b address %h mask %h, wdata %s", tag, opcode, addr, mask, rmc_tb_model::digest(wdata)));
      if (!txn.is_load() || txn.sector() != sector)
        model.error($sformatf("link load miss address %h tag %h names %s", addr, tag, txn.name()));
      if (tag[13:9] >= MSHR_ENTRIES)
        model.error($sformatf("link load miss tag %h names fill tracking entry %0d", tag, tag[13:9]));
      if (miss_open.exists(tag[16:9]))
        model.error($sformatf("link load miss reuses tag %h of bank %0d entry %0d before its fill", tag, tag[16:14], tag[13:9]));
      miss_open[tag[16:9]] = 1;
      model.load_request(txn, when_cycle);
      model.link_loads++;
      sector_loads[sector] = sector_loads.exists(sector) ? sector_loads[sector] + 1 : 1;
      response.data = model.memory.current(sector);
      response.late = random.chance(late_percent);
    end else begin
      if (!txn.is_write() || opcode != txn.opcode || addr != txn.addr || wdata != txn.wdata || mask != txn.mask)
        model.error($sformatf("link bypass request opcode %b address %h mask %h tag %h does not match %s", opcode, addr, mask, tag, txn.name()));
      if (tag[13:9] >= 8)
        model.error($sformatf("link bypass request tag %h names slot %0d", tag, tag[13:9]));
      if (txn.sector_order != model.link_order[txn.sector()])
        model.error($sformatf("%s reached the link as write %0d to its sector, accepted as write %0d",
                              txn.name(), model.link_order[txn.sector()], txn.sector_order));
      if (txn.sector_order + 1 > model.link_order[txn.sector()]) model.link_order[txn.sector()] = txn.sector_order + 1;
      if (!model.linked_write.exists(txn.sector()) || model.linked_write[txn.sector()].accept_stamp < txn.accept_stamp)
        model.linked_write[txn.sector()] = txn;
      old = model.memory.current(txn.sector());
      if (txn.opcode == 3'b001) begin
        txn.version = model.memory.write(txn.sector(), rmc_tb_memory::merge(old, txn.wdata, txn.mask), stamp);
        response.data = random.data();
      end else begin
        txn.version = model.memory.write(txn.sector(), rmc_tb_memory::atomic(txn.opcode[1:0], old, txn.wdata, txn.mask), stamp);
        response.data = old;
      end
    end
    pending.push_back(response);
  endfunction

  // the block sampled the fill or credit driven in the last cycle
  function void sampled(longint when_cycle);
    if (driven != null) begin
      driven.txn.fill_sent = 1;
      driven.txn.fill_data = driven.data;
      driven.txn.fill_cycle = when_cycle;
      last_fill_cycle = when_cycle;
      if (!driven.tag[17]) begin
        miss_open.delete(driven.tag[16:9]);
        model.load_fill_cycle[driven.txn.sector()] = when_cycle;
        model.link_fills++;
      end
    end
    if (credit_driven) design_credits++;
    driven = null;
    credit_driven = 0;
  endfunction

  function void plan(longint when_cycle, longint stamp);
    int chosen = -1;
    int ready[$];

    for (int i = 0; i < pending.size(); i++) begin
      if (!pending[i].held && pending[i].due <= when_cycle) begin
        ready.push_back(i);
        if (!reorder) break;
      end
    end
    if (ready.size() > 0) chosen = reorder ? ready[random.below(ready.size())] : ready[0];
    if (chosen >= 0) begin
      driven = pending[chosen];
      pending.delete(chosen);
      if (driven.late) driven.data = model.memory.current(driven.txn.sector());
    end

    if (when_cycle >= withhold_until && credit_due.size() > 0 && credit_due[0] <= when_cycle && !limited()) begin
      credit_driven = 1;
      void'(credit_due.pop_front());
    end

    if (peer_write_percent > 0 && peer_pool.size() > 0 && random.chance(peer_write_percent))
      peer_write(peer_pool[random.below(peer_pool.size())], random.data(), random.mask(), stamp);
  endfunction

  function void peer_write(bit [42:0] sector, bit [255:0] data, bit [31:0] mask, longint stamp);
    void'(model.memory.write(sector, rmc_tb_memory::merge(model.memory.current(sector), data, mask), stamp));
    peer_writes++;
  endfunction

  // the link layer discards its state with the core reset
  function void reset();
    pending.delete();
    credit_due.delete();
    miss_open.delete();
    design_credits = credits_total;
    driven = null;
    credit_driven = 0;
  endfunction

  function rmc_tb_response find(rmc_tb_txn txn);
    foreach (pending[i]) if (pending[i].txn == txn) return pending[i];
    return null;
  endfunction

  function void release_at(rmc_tb_txn txn, longint when_cycle);
    rmc_tb_response response = find(txn);
    if (response == null) begin
      model.error($sformatf("%s has no response waiting at the link", txn.name()));
      return;
    end
    response.held = 0;
    response.due = when_cycle;
  endfunction

  // fills of each bank in the order of their entries, one bank a cycle
  function void release_by_entry(bit downwards, longint when_cycle);
    foreach (pending[i]) begin
      if (pending[i].held && !pending[i].tag[17]) begin
        int rank = downwards ? 31 - int'(pending[i].tag[13:9]) : int'(pending[i].tag[13:9]);
        pending[i].held = 0;
        pending[i].due = when_cycle + 8 * rank + int'(pending[i].tag[16:14]);
      end
    end
    release_all(when_cycle + 8 * 32);
  endfunction

  function void release_all(longint when_cycle);
    hold = 0;
    foreach (pending[i]) begin
      if (pending[i].held) begin
        pending[i].held = 0;
        pending[i].due = when_cycle + random.range(0, latency_max - latency_min);
      end
    end
  endfunction

  function int open_misses(int bank);
    int count = 0;
    foreach (pending[i]) if (!pending[i].tag[17] && pending[i].tag[16:14] == bank) count++;
    if (driven != null && !driven.tag[17] && driven.tag[16:14] == bank) count++;
    return count;
  endfunction

  function bit limited();
    return credit_limit > 0 && design_credits >= credit_limit;
  endfunction

  function bit idle();
    return pending.size() == 0 && driven == null && (credit_due.size() == 0 || limited());
  endfunction
endclass
