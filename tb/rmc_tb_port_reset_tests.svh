  // rst_n across a register access, swept over its handshake
  localparam bit [31:0] PORT_READ_CONTROL = 32'h0000_3c01;
  localparam bit [31:0] PORT_WRITE_CONTROL = 32'h0000_5a00;
  localparam int PORT_PHASES = 4;
  localparam real PORT_STEP_NS = 2.0;

  longint clock_edge_ps = -1;
  realtime port_raise_time;
  realtime port_ack_time;
  bit port_ack_rst_low;
  bit port_reset_done;
  realtime port_release_time;
  bit port_assert_ack;
  bit port_watch = 0;
  int port_edges;

  function automatic longint picoseconds(realtime moment);
    return longint'(moment * 1000.0);
  endfunction

  function automatic longint port_modulo(longint value, longint divisor);
    return ((value % divisor) + divisor) % divisor;
  endfunction

  // time from the last rising edge of clk
  function automatic int clock_phase_ps(longint moment_ps);
    return int'(port_modulo(moment_ps - clock_edge_ps, picoseconds(period_ns)));
  endfunction

  always @(posedge clk) clock_edge_ps = picoseconds($realtime);

  always @(posedge reg_req) port_raise_time = $realtime;

  always @(posedge reg_ack) begin
    port_ack_time = $realtime;
    port_ack_rst_low = rst_n === 1'b0;
  end

  // reg_clk edges from the release of rst_n to reg_ack
  always @(posedge reg_clk) if (port_watch && port_reset_done && reg_ack !== 1'b1) port_edges++;

  // Stretch one low phase of reg_clk so that its next rising edge comes offset_ps after a rising edge of clk.
  // The generator reads reg_period_ns as it schedules each phase, so the change is made and undone 100 ps
  // after the edges, once the generator has scheduled the phase before.
  task automatic align_reg_clk(int offset_ps);
    real saved = reg_period_ns;
    longint stretch_ps;
    @(posedge reg_clk);
    stretch_ps = port_modulo(offset_ps - clock_phase_ps(picoseconds($realtime + reg_period_ns)), picoseconds(period_ns));
    #0.1;
    reg_period_ns = saved + 2.0 * real'(stretch_ps) / 1000.0;
    @(negedge reg_clk);
    #0.1;
    reg_period_ns = saved;
  endtask

  task automatic port_pulse(realtime offset_ns, int length);
    int phase_ps;
    #(offset_ns);

    // Keep rst_n 50 ps clear of the edges of clk, where the bench's own reset checks would race with it.
    phase_ps = clock_phase_ps(picoseconds($realtime));
    if (phase_ps < 50) #(real'(50 - phase_ps) / 1000.0);
    else if (phase_ps > picoseconds(period_ns) - 50) #(real'(picoseconds(period_ns) - phase_ps + 50) / 1000.0);
    port_assert_ack = reg_ack === 1'b1;
    rst_n = 1'b0;
    #(length * period_ns);
    rst_n = 1'b1;
    port_release_time = $realtime;
    port_reset_done = 1;
  endtask

  // outcomes over the cases
  int port_cases = 0;
  int port_failed_cases = 0;
  int port_before = 0;
  int port_after = 0;
  int port_lost = 0;
  int port_taken = 0;
  int port_early_acks = 0;
  int port_rise_most[4] = '{default: -1};
  realtime port_rise_most_ns = 0;
  realtime port_release_lag_ns = -1;
  int port_release_lag_edges = -1;
  bit [47:0] port_hit_sector;
  logic [31:0] port_control = 'x;

  // kinds: 0 reads HITS, 1 reads CONTROL, 2 writes CONTROL
  task automatic port_case(int kind, int row, int length, int phase_ps, realtime offset_ns);
    bit write = kind == 2;
    bit [7:0] address = kind == 0 ? REG_HITS : REG_CONTROL;
    bit [31:0] data = write ? PORT_WRITE_CONTROL : '0;
    bit [31:0] prior;
    bit [31:0] cleared;
    bit [31:0] value;
    int rise;
    int fall;
    int errors_before = model.errors;
    string name = $sformatf("%s of %s, rst_n %0d cycles from %0.1f ns after reg_req, reg_clk %0d ps after clk",
                            write ? string'("write") : string'("read"), kind == 0 ? string'("HITS") : string'("CONTROL"),
                            length, offset_ns, phase_ps);

    // preset
    // Every case ends in a reset that clears CONTROL, so a write needs no preset, and the hits need a store
    // of CONTROL only where the last case may have left the cache disabled.
    if (kind == 0) begin
      rmc_tb_txn first;
      wait_ready(2000);
      if (port_control !== CONTROL_RESET || !model.control_settled) reg_store(REG_CONTROL, CONTROL_RESET);
      first = load(0, port_hit_sector);
      wait_txn(first, 500);
      for (int k = 0; k < 2 + port_cases % 5; k++) void'(load(k % 2, port_hit_sector));
      drain(2000);
      step(4);
      prior = 32'(model.hits());
      cleared = '0;
      if (prior == 0) model.error($sformatf("%s: no hits before the access", name));
    end else if (kind == 1) begin
      prior = PORT_READ_CONTROL;
      cleared = CONTROL_RESET;
      reg_store(REG_CONTROL, prior);
    end

    // the access, with rst_n asserted offset_ns after reg_req
    align_reg_clk(phase_ps);
    port_reset_done = 0;
    port_edges = 0;
    port_watch = 1;
    reg_raise(write, address, data, 1'b0);
    fork
      port_pulse(offset_ns, length);
    join_none
    reg_wait_ack(1'b1, REG_ACK_RISE_LIMIT, rise);
    value = reg_rdata;
    if (reg_ack !== 1'b1) model.error($sformatf("%s: not acknowledged", name));
    else if (rise > REG_ACK_RISE_LIMIT)
      model.error($sformatf("%s: reg_ack rose %0d reg_clk cycles after reg_req", name, rise));
    if (write) model.control_write_end(data);
    #(reg_period_ns * 0.2);
    reg_req = 1'b0;
    reg_wait_ack(1'b0, REG_ACK_FALL_LIMIT, fall);
    if (reg_ack !== 1'b0) model.error($sformatf("%s: reg_ack did not fall", name));
    wait (port_reset_done);
    port_watch = 0;
    if (port_assert_ack) model.error($sformatf("%s: rst_n asserted after reg_ack rose", name));

    // reg_ack against reg_req and against the release of rst_n
    if (rise > port_rise_most[row]) port_rise_most[row] = rise;
    if (port_ack_time - port_raise_time > port_rise_most_ns) port_rise_most_ns = port_ack_time - port_raise_time;
    if (port_ack_rst_low) port_early_acks++;
    else if (port_ack_time - port_release_time > port_release_lag_ns) begin
      port_release_lag_ns = port_ack_time - port_release_time;
      port_release_lag_edges = port_edges;
    end

    // outcome, and the next access
    // An acknowledge that rises while rst_n is low is for an access that the core made before the reset, so a read
    // returns the value before it and a write is undone by it. With rst_n asserted within one reg_clk cycle of
    // reg_req, the request cannot have reached the core, so the access waits for the reset to end: reg_ack stays low
    // while rst_n is low, a read returns the value after the reset and a write takes effect.
    if (port_ack_rst_low && offset_ns <= reg_period_ns)
      model.error($sformatf("%s: reg_ack rose while rst_n was low, for an access not made before the reset", name));
    if (!write) begin
      if (value === prior) port_before++;
      else if (value === cleared) port_after++;
      else model.error($sformatf("%s: returned %h, neither the value before the reset %h nor after it %h", name, value, prior, cleared));
      if (port_ack_rst_low && value !== prior)
        model.error($sformatf("%s: acknowledged while rst_n was low with %h, not the value before the reset %h", name, value, prior));
      if (offset_ns <= reg_period_ns && value !== cleared)
        model.error($sformatf("%s: returned %h, not the value after the reset %h", name, value, cleared));
      reg_read(address, value);
      if (value !== cleared) model.error($sformatf("%s: the next access read %h, expected %h", name, value, cleared));
    end else begin
      reg_read(REG_CONTROL, value);
      if (value == PORT_WRITE_CONTROL) port_taken++;
      else if (value == CONTROL_RESET) port_lost++;
      else model.error($sformatf("%s: CONTROL reads %h after the access, neither lost %h nor written %h",
                                 name, value, CONTROL_RESET, PORT_WRITE_CONTROL));
      if (port_ack_rst_low && value != CONTROL_RESET)
        model.error($sformatf("%s: acknowledged while rst_n was low, and CONTROL reads %h after the reset", name, value));
      if (offset_ns <= reg_period_ns && value != PORT_WRITE_CONTROL)
        model.error($sformatf("%s: CONTROL reads %h after the reset, not the write %h", name, value, PORT_WRITE_CONTROL));
    end
    if (address == REG_CONTROL) port_control = value;

    port_cases++;
    if (model.errors != errors_before) port_failed_cases++;
  endtask

  // rst_n asserted every PORT_STEP_NS from reg_req rising to reg_ack rising, so from before the access to after
  // the core's acknowledge
  task automatic test_port_reset();
    int lengths[4] = '{4, 5, 6, 20};
    int most = 0;
    realtime shortest = 1.0e9;
    realtime longest = 0;
    int steps = 0;
    string phases = "";

    link.latency_min = 4;
    link.latency_max = 8;
    link.reorder = 0;
    drain(5000);
    wait_ready(2000);
    port_hit_sector = sector_addr(new_line(1, 2, 3), 1);

    for (int phase = 0; phase < PORT_PHASES; phase++) begin
      int phase_ps = int'(picoseconds(period_ns) * phase / PORT_PHASES);
      realtime span;
      phases = {phases, $sformatf(" %0d", phase_ps)};

      // the handshake without a reset
      align_reg_clk(phase_ps);
      reg_expect(REG_ID, ID_VALUE);
      span = port_ack_time - port_raise_time;
      if (span < shortest) shortest = span;
      if (span > longest) longest = span;

      foreach (lengths[index]) begin
        for (int moment = 0; moment * PORT_STEP_NS < span; moment++) begin
          port_case(2 - port_cases % 3, index, lengths[index], phase_ps, moment * PORT_STEP_NS);
          if (moment + 1 > steps) steps = moment + 1;
        end
      end
    end
    wait_ready(2000);
    reg_store(REG_CONTROL, CONTROL_RESET);

    $display("port reset: %0d cases, %0d failed", port_cases, port_failed_cases);
    $display("port reset: reg_ack %0.3f to %0.3f ns after reg_req without a reset, rst_n asserted 0 to %0.1f ns after reg_req in steps of %0.1f ns",
             shortest, longest, (steps - 1) * PORT_STEP_NS, PORT_STEP_NS);
    $display("port reset: reg_clk edge before reg_req at%s ps after clk", phases);
    $display("port reset: reads returning the value before the reset %0d, the reset value %0d", port_before, port_after);
    $display("port reset: writes lost %0d, taken %0d, reg_ack rising while rst_n was low %0d", port_lost, port_taken, port_early_acks);
    foreach (lengths[index]) begin
      $display("port reset: rst_n %0d cycles, largest count of reg_clk cycles from reg_req rising to reg_ack rising %0d",
               lengths[index], port_rise_most[index]);
      if (port_rise_most[index] > most) most = port_rise_most[index];
    end
    $display("port reset: largest time from reg_req rising to reg_ack rising %0.3f ns", port_rise_most_ns);
    $display("port reset: largest lag from rst_n rising to reg_ack rising %0.3f ns, %0d reg_clk edges",
             port_release_lag_ns, port_release_lag_edges);
    $display("FIGURE reg_ack_rise_across_reset_cycles %0d", most);
  endtask

  // An access whose request reaches the core only while rst_n holds it in reset: reg_req raised while rst_n is low,
  // or one reg_clk cycle before rst_n asserts. rst_n alone is held low for 20 and 100 cycles, at four phases of
  // reg_clk against clk. reg_ack stays low until rst_n has risen, a write to CONTROL reads back after the reset and
  // a read of HITS returns the value after the reset, 0 with no traffic since.
  localparam bit [31:0] HOLD_WRITE_CONTROL = 32'h0000_b200;

  int hold_cases = 0;
  int hold_failed_cases = 0;
  realtime hold_lag_most_ns = -1;
  int hold_lag_most_edges = -1;
  realtime hold_wait_most_ns = 0;

  // kinds: 0 reads HITS, 2 writes CONTROL; timings: 0 reg_req one reg_clk cycle before rst_n, 1 reg_req while rst_n is low
  task automatic hold_case(int kind, int timing, int length, int phase_ps);
    bit write = kind == 2;
    bit [7:0] address = write ? REG_CONTROL : REG_HITS;
    bit [31:0] data = write ? HOLD_WRITE_CONTROL : '0;
    bit [31:0] prior;
    bit [31:0] value;
    int waited;
    int fall;
    int errors_before = model.errors;
    string name = $sformatf("%s of %s, rst_n %0d cycles, reg_req %s, reg_clk %0d ps after clk",
                            write ? string'("write") : string'("read"), write ? string'("CONTROL") : string'("HITS"), length,
                            timing == 0 ? string'("one reg_clk cycle before rst_n asserts") : string'("while rst_n is low"),
                            phase_ps);

    // preset: hits counted before the reset, with the cache enabled
    wait_ready(2000);
    if (!write) begin
      rmc_tb_txn first;
      reg_store(REG_CONTROL, CONTROL_RESET);
      first = load(0, port_hit_sector);
      wait_txn(first, 500);
      for (int k = 0; k < 3; k++) void'(load(k % 2, port_hit_sector));
      drain(2000);
      step(4);
      prior = 32'(model.hits());
      if (prior == 0) model.error($sformatf("%s: no hits before the access", name));
    end else begin
      reg_read(REG_CONTROL, prior);
    end

    align_reg_clk(phase_ps);
    port_reset_done = 0;
    port_edges = 0;
    port_watch = 1;
    port_ack_rst_low = 0;
    if (timing == 0) begin
      reg_raise(write, address, data, 1'b0);
      fork
        port_pulse(reg_period_ns, length);
      join_none
    end else begin
      fork
        port_pulse(0.0, length);
      join_none
      wait (rst_n === 1'b0);
      #(length * period_ns / 4.0);
      reg_raise(write, address, data, 1'b0);
      if (rst_n !== 1'b0) model.error($sformatf("%s: rst_n had risen before reg_req", name));
    end
    reg_wait_ack(1'b1, length / 5 + REG_ACK_RISE_LIMIT + 10, waited);
    value = reg_rdata;
    if (reg_ack !== 1'b1) model.error($sformatf("%s: not acknowledged", name));
    if (!port_reset_done || port_ack_rst_low) model.error($sformatf("%s: reg_ack rose while rst_n was low", name));
    else begin
      if (port_ack_time - port_release_time > hold_lag_most_ns) begin
        hold_lag_most_ns = port_ack_time - port_release_time;
        hold_lag_most_edges = port_edges;
      end
      if (port_ack_time - port_raise_time > hold_wait_most_ns) hold_wait_most_ns = port_ack_time - port_raise_time;
    end
    if (write) model.control_write_end(data);
    #(reg_period_ns * 0.2);
    reg_req = 1'b0;
    reg_wait_ack(1'b0, REG_ACK_FALL_LIMIT, fall);
    if (reg_ack !== 1'b0) model.error($sformatf("%s: reg_ack did not fall", name));
    wait (port_reset_done);
    port_watch = 0;

    // outcome
    if (write) begin
      reg_read(REG_CONTROL, value);
      if (value !== HOLD_WRITE_CONTROL)
        model.error($sformatf("%s: CONTROL reads %h after the reset, not the write %h (before it %h)", name, value, HOLD_WRITE_CONTROL, prior));
      port_control = value;
    end else begin
      if (value !== 32'd0)
        model.error($sformatf("%s: returned %h, not the value after the reset 0 (before it %h)", name, value, prior));
      reg_read(REG_HITS, value);
      if (value !== 32'd0) model.error($sformatf("%s: the next read of HITS returned %h, expected 0", name, value));
    end

    hold_cases++;
    if (model.errors != errors_before) hold_failed_cases++;
  endtask

  task automatic test_port_reset_hold();
    int lengths[2] = '{20, 100};

    link.latency_min = 4;
    link.latency_max = 8;
    link.reorder = 0;
    drain(5000);
    port_hit_sector = sector_addr(new_line(1, 2, 3), 1);
    foreach (lengths[index]) begin
      for (int phase = 0; phase < PORT_PHASES; phase++) begin
        int phase_ps = int'(picoseconds(period_ns) * phase / PORT_PHASES);
        for (int timing = 0; timing < 2; timing++) begin
          hold_case(2, timing, lengths[index], phase_ps);
          hold_case(0, timing, lengths[index], phase_ps);
        end
      end
    end
    wait_ready(2000);
    reg_store(REG_CONTROL, CONTROL_RESET);

    $display("port reset hold: %0d cases, %0d failed", hold_cases, hold_failed_cases);
    $display("port reset hold: largest lag from rst_n rising to reg_ack rising %0.3f ns, %0d reg_clk edges",
             hold_lag_most_ns, hold_lag_most_edges);
    $display("port reset hold: largest time from reg_req rising to reg_ack rising %0.3f ns", hold_wait_most_ns);
    $display("FIGURE reg_ack_after_core_reset_edges %0d", hold_lag_most_edges);
  endtask
