  // register port master, four-phase on reg_clk
  localparam int REG_ACK_RISE_LIMIT = 10;
  localparam int REG_ACK_FALL_LIMIT = 2;

  bit reg_last_ack = 0;
  logic [31:0] reg_last_rdata = '0;

  task automatic reg_raise(bit write, bit [7:0] address, bit [31:0] data, bit immediate);
    if (!immediate) begin
      @(posedge reg_clk);
      #(reg_period_ns * 0.2);
    end
    if (write && address == REG_CONTROL) model.control_write_begin();
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  // counts reg_clk edges until reg_ack matches the level, or the limit passes
  task automatic reg_wait_ack(logic level, int limit, output int waited);
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== level && waited < limit + 20 && reg_rst_n === 1'b1);
  endtask

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data, output bit [31:0] value,
                            input bit immediate = 0);
    int waited;
    value = '0;
    reg_raise(write, address, data, immediate);
    reg_wait_ack(1'b1, REG_ACK_RISE_LIMIT, waited);
    if (reg_ack !== 1'b1) begin
      model.error($sformatf("register access to %h not acknowledged", address));
      reg_req = 1'b0;
      return;
    end
    if (waited > REG_ACK_RISE_LIMIT)
      model.error($sformatf("reg_ack of the access to %h rose %0d reg_clk cycles after reg_req", address, waited));
    if (waited == 1) model.error($sformatf("reg_ack high in the first reg_clk cycle of the access to %h", address));
    value = reg_rdata;
    if (write && address == REG_CONTROL) model.control_write_end(data);
    if (!write && rmc_tb_unknown(reg_rdata)) model.error($sformatf("register read of %h returned %h", address, reg_rdata));
    #(reg_period_ns * 0.2);
    reg_req = 1'b0;
    reg_wait_ack(1'b0, REG_ACK_FALL_LIMIT, waited);
    if (reg_ack !== 1'b0 || waited > REG_ACK_FALL_LIMIT)
      model.error($sformatf("reg_ack of the access to %h fell %0d reg_clk cycles after reg_req", address, waited));
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] value, input bit immediate = 0);
    reg_access(1'b0, address, '0, value, immediate);
  endtask

  task automatic reg_store(input bit [7:0] address, input bit [31:0] data, input bit immediate = 0);
    bit [31:0] value;
    reg_access(1'b1, address, data, value, immediate);
  endtask

  task automatic reg_expect(input bit [7:0] address, input bit [31:0] expected, input bit [31:0] mask = 32'hffff_ffff,
                            input bit immediate = 0);
    bit [31:0] value;
    reg_read(address, value, immediate);
    if ((value & mask) != (expected & mask))
      model.error($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  // handshake rules, as seen by the master
  always @(posedge reg_clk) begin
    if (reset_acted && reg_rst_n === 1'b1) begin
      if (reg_ack === 1'b1 && !reg_last_ack && reg_req !== 1'b1)
        model.error("reg_ack rose while reg_req was low");
      if (reg_ack === 1'b0 && reg_last_ack && reg_req === 1'b1)
        model.error("reg_ack fell while reg_req was still high");
      if (reg_ack === 1'b1 && reg_last_ack && reg_write === 1'b0 && reg_rdata !== reg_last_rdata)
        model.error($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_last_rdata, reg_rdata));
    end else if (reset_acted && reg_ack !== 1'b0) begin
      model.error("reg_ack high during reg_rst_n");
    end
    reg_last_ack = reg_ack === 1'b1;
    reg_last_rdata = reg_rdata;
  end

  always @(negedge reg_rst_n) begin
    #0.001;
    if (reset_acted && reg_ack !== 1'b0) model.error("reg_ack still high 1 ps after reg_rst_n asserted");
  end
