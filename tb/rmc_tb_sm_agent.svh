class rmc_tb_sm_agent;
  int channel = 0;
  rmc_tb_model model;
  rmc_tb_random random;

  rmc_tb_txn queue[$];
  rmc_tb_txn current;
  int gap_percent = 0;

  // background loads, sent whenever the queue is empty
  bit [47:0] stream[$];
  int stream_next = 0;
  bit stream_on = 0;

  function new(int channel, rmc_tb_model model, rmc_tb_random random);
    this.channel = channel;
    this.model = model;
    this.random = random;
  endfunction

  function void accepted(longint when_cycle, longint stamp);
    model.accept(current, when_cycle, stamp);
    current = null;
  endfunction

  function int free_id();
    int start = random.below(256);
    for (int step = 0; step < 256; step++) begin
      int id = (start + step) % 256;
      if (model.slot[channel][id] == null) return id;
    end
    return -1;
  endfunction

  // valid stays high, with the same request, until the port accepts it
  function void plan();
    int id;
    if (current != null) return;
    if (gap_percent > 0 && random.chance(gap_percent)) return;
    if (queue.size() == 0 && stream_on && stream.size() > 0) begin
      queue.push_back(model.create(channel, 3'b000, stream[stream_next], '0, '0));
      stream_next = (stream_next + 1) % stream.size();
    end
    if (queue.size() == 0) return;
    id = free_id();
    if (id < 0) return;
    current = queue.pop_front();
    current.id = 8'(id);
    model.slot[channel][id] = current;
  endfunction

  function bit busy();
    return current != null || queue.size() > 0;
  endfunction
endclass
