  // register port handshake inside the top, for one access across a core reset
  localparam bit [31:0] PORT_READ_CONTROL = 32'h0000_3c01;
  localparam bit [31:0] PORT_WRITE_CONTROL = 32'h0000_5a00;
  localparam int PORT_MOMENTS = 7;
  localparam int PORT_PHASES = 10;

  bit port_watch = 0;
  int port_accesses;
  realtime port_access_time;
  bit [31:0] port_access_value;
  bit port_access_in_reset;
  bit port_access_at_assert;
  bit port_access_rst_low;
  logic port_core_reset_last;
  bit port_sampled;
  realtime port_sample_time;
  bit port_changed;
  realtime port_change_time;
  bit [31:0] port_change_value;
  bit port_loaded;
  realtime port_load_time;
  bit [31:0] port_load_value;
  bit port_write_watch;
  bit [31:0] port_written;
  int port_applied;
  realtime port_applied_time;
  realtime port_request_time;
  bit port_acknowledged;
  realtime port_ack_time;
  bit port_ack_rst_low;
  bit port_released;
  realtime port_release_time;
  int port_edges;
  longint clock_edge_ps = -1;

  // reset of the case
  bit port_reset_done;
  realtime port_assert_time;
  bit port_assert_core_ack;
  bit port_assert_reg_ack;
  int port_assert_accesses;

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

  // the access, and the core reset that the registers see at its edge
  always @(posedge clk) begin
    clock_edge_ps = picoseconds($realtime);
    if (port_watch && dut.u_regs.core_access === 1'b1) begin
      port_accesses++;
      if (port_accesses == 1) begin
        port_access_time = $realtime;
        port_access_value = dut.u_regs.read_value;
        port_access_in_reset = dut.u_regs.rst_n === 1'b0;
        port_access_at_assert = port_access_in_reset && port_core_reset_last === 1'b1;
        port_access_rst_low = rst_n === 1'b0;
      end
    end
    port_core_reset_last = dut.u_regs.rst_n;
  end

  always @(dut.u_regs.core_rdata_q) begin
    if (port_watch && port_accesses > 0 && !port_changed && dut.u_regs.core_rdata_q !== port_access_value) begin
      port_changed = 1;
      port_change_time = $realtime;
      port_change_value = dut.u_regs.core_rdata_q;
    end
  end

  // first synchronizer stage, loading edge, and reg_clk edges after the release
  always @(posedge reg_clk) begin
    if (port_watch) begin
      if (port_accesses > 0 && !port_sampled) begin
        port_sampled = 1;
        port_sample_time = $realtime;
      end
      if (!port_loaded && dut.u_regs.request_q === 1'b1 && dut.u_regs.core_ack_seen === 1'b1) begin
        port_loaded = 1;
        port_load_time = $realtime;
        port_load_value = dut.u_regs.core_rdata_q;
      end
      if (port_released && !port_acknowledged) port_edges++;
    end
  end

  always @(posedge reg_ack) begin
    if (port_watch && !port_acknowledged) begin
      port_acknowledged = 1;
      port_ack_time = $realtime;
      port_ack_rst_low = rst_n === 1'b0;
    end
  end

  always @(posedge rst_n) begin
    if (port_watch && !port_released) begin
      port_released = 1;
      port_release_time = $realtime;
    end
  end

  always @(dut.u_regs.cache_enable_q or dut.u_regs.peer_disable_q) begin
    if (port_write_watch && {16'b0, ~dut.u_regs.peer_disable_q, 7'b0, dut.u_regs.cache_enable_q} === port_written) begin
      port_applied++;
      port_applied_time = $realtime;
    end
  end

  function automatic string port_moment_name(int moment);
    case (moment)
      0: return "with reg_req";
      1: return "100 ps after request_q rose";
      2: return "100 ps before the access edge";
      3: return "100 ps after core_ack_q rose";
      4: return "100 ps after the synchronizer took core_ack_q";
      5: return "100 ps after core_ack_seen rose";
      default: return "100 ps before the loading edge";
    endcase
  endfunction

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

  // polls a handshake flop 100 ps after each edge of its clock
  task automatic port_wait_request();
    int waited = 0;
    do begin
      @(posedge reg_clk);
      #0.1;
      waited++;
    end while (dut.u_regs.request_q !== 1'b1 && waited < 10);
  endtask

  task automatic port_wait_core(bit acknowledge);
    int waited = 0;
    do begin
      @(posedge clk);
      #0.1;
      waited++;
    end while ((acknowledge ? dut.u_regs.core_ack_q : dut.u_regs.core_request) !== 1'b1 && waited < 40);
  endtask

  task automatic port_reset_at(int moment, int length);
    int phase_ps;
    case (moment)
      0: ;
      1: port_wait_request();
      2: begin
        port_wait_core(1'b0);
        #(period_ns - 0.2);
      end
      default: begin
        port_wait_core(1'b1);
        if (moment >= 4) begin
          @(posedge reg_clk);
          #0.1;
        end
        if (moment >= 5) @(posedge reg_clk);
        if (moment == 5) #0.1;
        if (moment == 6) #(reg_period_ns - 0.1);
      end
    endcase

    // Keep rst_n 50 ps clear of the edges of clk, where the bench's own reset checks would race with it.
    phase_ps = clock_phase_ps(picoseconds($realtime));
    if (phase_ps < 50) #(real'(50 - phase_ps) / 1000.0);
    if (phase_ps > picoseconds(period_ns) - 50) #(real'(picoseconds(period_ns) - phase_ps + 50) / 1000.0);
    port_assert_time = $realtime;
    port_assert_core_ack = dut.u_regs.core_ack_q === 1'b1;
    port_assert_reg_ack = reg_ack === 1'b1;
    port_assert_accesses = port_accesses;
    rst_n = 1'b0;
    #(length * period_ns);
    rst_n = 1'b1;
    port_reset_done = 1;
  endtask

  // outcomes over the cases
  int port_cases = 0;
  int port_failed_cases = 0;
  int port_made[4] = '{default: 0};
  int port_made_low = 0;
  int port_before = 0;
  int port_after = 0;
  int port_lost = 0;
  int port_taken = 0;
  int port_early_acks = 0;
  int port_rise_most[4][PORT_MOMENTS] = '{default: '{default: -1}};
  realtime port_rise_most_ns = 0;
  realtime port_release_lag_ns = -1;
  int port_release_lag_edges = -1;
  bit port_phase_seen[int];

  bit [47:0] port_hit_sector;

  function automatic string port_made_name(int made);
    case (made)
      0: return "before the reset";
      1: return "at the edge where the core reset asserted";
      2: return "in the core reset";
      default: return "after the reset";
    endcase
  endfunction

  // kinds: 0 reads HITS, 1 reads CONTROL, 2 writes CONTROL
  task automatic port_case(int kind, int row, int length, int phase_ps, int moment);
    bit write = kind == 2;
    bit [7:0] address = kind == 0 ? REG_HITS : REG_CONTROL;
    bit [31:0] data = write ? PORT_WRITE_CONTROL : '0;
    bit [31:0] prior;
    bit [31:0] cleared;
    bit [31:0] expected;
    bit [31:0] value;
    bit [31:0] control;
    int waited;
    int fall_cycles;
    int made;
    int errors_before = model.errors;
    int sample_phase;
    string name = $sformatf("%s of %s, rst_n %0d cycles %s, reg_clk %0d ps after clk",
                            write ? string'("write") : string'("read"), kind == 0 ? string'("HITS") : string'("CONTROL"),
                            length, port_moment_name(moment), phase_ps);

    // preset
    wait_ready(2000);
    if (kind == 0) begin
      rmc_tb_txn first;
      reg_store(REG_CONTROL, CONTROL_RESET);
      first = load(0, port_hit_sector);
      wait_txn(first, 500);
      for (int k = 0; k < 4 + port_cases % 13; k++) void'(load(k % 2, port_hit_sector));
      drain(2000);
      step(4);
      prior = 32'(model.hits());
      cleared = '0;
    end else begin
      prior = kind == 1 ? PORT_READ_CONTROL : CONTROL_RESET;
      cleared = CONTROL_RESET;
      reg_store(REG_CONTROL, prior);
    end

    // the synchronizer takes core_ack_q three reg_clk edges after the one before reg_req rises
    align_reg_clk(phase_ps - int'(port_modulo(3 * picoseconds(reg_period_ns), picoseconds(period_ns))));
    port_accesses = 0;
    port_sampled = 0;
    port_changed = 0;
    port_loaded = 0;
    port_acknowledged = 0;
    port_released = 0;
    port_edges = 0;
    port_applied = 0;
    port_reset_done = 0;
    port_written = data;
    port_write_watch = write;
    port_watch = 1;

    reg_raise(write, address, data, 1'b0);
    port_request_time = $realtime;
    fork
      port_reset_at(moment, length);
    join_none
    reg_wait_ack(1'b1, 40, waited);
    value = reg_rdata;
    if (reg_ack !== 1'b1) model.error($sformatf("%s: not acknowledged", name));
    else if (waited > REG_ACK_RISE_LIMIT)
      model.error($sformatf("%s: reg_ack rose %0d reg_clk cycles after reg_req", name, waited));
    if (write) model.control_write_end(data);
    #(reg_period_ns * 0.2);
    reg_req = 1'b0;
    reg_wait_ack(1'b0, REG_ACK_FALL_LIMIT, fall_cycles);
    if (reg_ack !== 1'b0) model.error($sformatf("%s: reg_ack did not fall", name));
    wait (port_reset_done);
    step(4);
    port_watch = 0;

    // the reset came where the case wants it
    if (moment >= 3 && (!port_assert_core_ack || port_assert_reg_ack))
      model.error($sformatf("%s: rst_n asserted with core_ack_q %b and reg_ack %b", name, port_assert_core_ack, port_assert_reg_ack));
    if (moment < 3 && (port_assert_accesses != 0 || port_assert_reg_ack))
      model.error($sformatf("%s: rst_n asserted after %0d accesses", name, port_assert_accesses));
    sample_phase = clock_phase_ps(picoseconds(port_sample_time));
    if (moment >= 3) port_phase_seen[sample_phase] = 1;
    if (moment >= 3 && port_sampled && sample_phase != phase_ps)
      model.error($sformatf("%s: the synchronizer took core_ack_q %0d ps after clk", name, sample_phase));

    // one access, whose data holds until the reg_clk side has loaded it
    if (port_accesses != 1)
      model.error($sformatf("%s: the core made the access %0d times", name, port_accesses));
    if (!port_loaded)
      model.error($sformatf("%s: rdata_q never loaded", name));
    else if (port_changed && port_change_time <= port_load_time)
      model.error($sformatf("%s: core_rdata_q changed from %h to %h %0.3f ns after the access and %0.3f ns before rdata_q loaded it",
                            name, port_access_value, port_change_value, port_change_time - port_access_time,
                            port_load_time - port_change_time));
    else if (port_load_value !== port_access_value)
      model.error($sformatf("%s: rdata_q loaded %h, the access read %h", name, port_load_value, port_access_value));

    // outcome, by where the access fell against the core reset
    // The registers reset at the first clk edge of the core reset, so an access at that edge still reads the value
    // before it, and a write there is lost.
    if (port_accesses > 0) begin
      if (port_access_at_assert) made = 1;
      else if (port_access_in_reset) made = 2;
      else if (port_access_time > port_assert_time) made = 3;
      else made = 0;
      port_made[made]++;
      if (port_access_rst_low) port_made_low++;

      if (!write) begin
        expected = made >= 2 ? cleared : prior;
        if (value !== port_access_value || value !== expected)
          model.error($sformatf("%s: read made %s returned %h, the access read %h, expected %h (before the reset %h, after it %h)",
                                name, port_made_name(made), value, port_access_value, expected, prior, cleared));
        if (value === prior) port_before++;
        else if (value === cleared) port_after++;
      end else begin
        expected = made == 3 ? data : CONTROL_RESET;
        reg_read(REG_CONTROL, control);
        if (control == PORT_WRITE_CONTROL) port_taken++;
        else if (control == CONTROL_RESET) port_lost++;
        if (control !== expected)
          model.error($sformatf("%s: CONTROL reads %h after a write made %s, expected %h", name, control, port_made_name(made), expected));
        if (port_applied > (made == 1 || made == 2 ? 0 : 1))
          model.error($sformatf("%s: CONTROL took the value of a write made %s %0d times", name, port_made_name(made), port_applied));
        if (control == PORT_WRITE_CONTROL && port_applied > 0 && port_applied_time >= port_ack_time)
          model.error($sformatf("%s: CONTROL took the written value %0.3f ns after reg_ack rose",
                                name, port_applied_time - port_ack_time));
      end
    end

    // reg_ack against reg_req and against the release of rst_n
    if (port_acknowledged) begin
      if (waited > port_rise_most[row][moment]) port_rise_most[row][moment] = waited;
      if (port_ack_time - port_request_time > port_rise_most_ns) port_rise_most_ns = port_ack_time - port_request_time;
      if (port_ack_rst_low) port_early_acks++;
      if (port_released && port_release_time < port_ack_time) begin
        if (port_ack_time - port_release_time > port_release_lag_ns) port_release_lag_ns = port_ack_time - port_release_time;
        if (port_edges > port_release_lag_edges) port_release_lag_edges = port_edges;
      end
    end

    port_cases++;
    if (model.errors != errors_before) port_failed_cases++;
  endtask

  // rst_n across a register access: after the core's acknowledge and before reg_ack, or before the access
  task automatic test_port_reset();
    int lengths[4] = '{4, 5, 6, 20};
    int most = 0;
    string phases = "";

    link.latency_min = 4;
    link.latency_max = 8;
    link.reorder = 0;
    port_hit_sector = sector_addr(new_line(1, 2, 3), 1);

    foreach (lengths[index]) begin
      for (int phase = 0; phase < PORT_PHASES; phase++) begin
        for (int moment = 0; moment < PORT_MOMENTS; moment++) begin
          int phase_ps = int'(picoseconds(period_ns) * phase / PORT_PHASES);
          port_case((phase + moment) % 2, index, lengths[index], phase_ps, moment);
          port_case(2, index, lengths[index], phase_ps, moment);
        end
      end
    end
    wait_ready(2000);

    foreach (port_phase_seen[phase]) phases = {phases, $sformatf(" %0d", phase)};
    $display("port reset: %0d cases, %0d failed", port_cases, port_failed_cases);
    $display("port reset: accesses made before the reset %0d, at the edge where the core reset asserted %0d, later in it %0d, after it %0d",
             port_made[0], port_made[1], port_made[2], port_made[3]);
    $display("port reset: accesses made with rst_n low %0d", port_made_low);
    $display("port reset: reads returning the value before the reset %0d, the reset value %0d", port_before, port_after);
    $display("port reset: writes lost %0d, taken %0d, reg_ack rising while rst_n was low %0d", port_lost, port_taken, port_early_acks);
    $display("port reset: reg_clk phases after clk at the synchronizer (ps):%s", phases);
    foreach (lengths[index]) begin
      string counts = "";
      for (int moment = 0; moment < PORT_MOMENTS; moment++) begin
        counts = {counts, port_rise_most[index][moment] < 0 ? " -" : $sformatf(" %0d", port_rise_most[index][moment])};
        if (port_rise_most[index][moment] > most) most = port_rise_most[index][moment];
      end
      $display("port reset: rst_n %0d cycles, largest count of reg_clk cycles from reg_req rising to reg_ack rising, by moment:%s",
               lengths[index], counts);
    end
    $display("port reset: largest time from reg_req rising to reg_ack rising %0.3f ns", port_rise_most_ns);
    $display("port reset: largest lag from rst_n rising to reg_ack rising %0.3f ns, at most %0d reg_clk edges after rst_n rose",
             port_release_lag_ns, port_release_lag_edges);
    $display("FIGURE reg_ack_rise_across_reset_cycles %0d", most);
  endtask
