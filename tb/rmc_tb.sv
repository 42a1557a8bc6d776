`timescale 1ns/1ps

module rmc_tb;
  import rmc_pkg::*;
  import rmc_tb_pkg::*;

  localparam int LINK_CREDITS = 32;
  localparam bit [31:0] ID_VALUE = 32'h524d_4331;

  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h04;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_OCCUPANCY_LO = 8'h0c;
  localparam bit [7:0] REG_OCCUPANCY_HI = 8'h10;
  localparam bit [7:0] REG_EPOCHS = 8'h14;
  localparam bit [7:0] REG_HITS = 8'h18;
  localparam bit [7:0] REG_MISSES = 8'h1c;
  localparam bit [7:0] REG_FILLS = 8'h20;

  // clocks and resets
  real period_ns = 1.0;
  real reg_period_ns = 5.03;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // SM crossbar
  logic sm_req0_valid = 1'b0;
  logic sm_req0_ready;
  logic [ADDR_W-1:0] sm_req0_addr = '0;
  logic [ID_W-1:0] sm_req0_id = '0;
  logic [2:0] sm_req0_opcode = '0;
  logic [DATA_W-1:0] sm_req0_wdata = '0;
  logic [MASK_W-1:0] sm_req0_mask = '0;
  logic sm_rsp0_valid;
  logic [ID_W-1:0] sm_rsp0_id;
  logic [DATA_W-1:0] sm_rsp0_data;
  logic sm_req1_valid = 1'b0;
  logic sm_req1_ready;
  logic [ADDR_W-1:0] sm_req1_addr = '0;
  logic [ID_W-1:0] sm_req1_id = '0;
  logic [2:0] sm_req1_opcode = '0;
  logic [DATA_W-1:0] sm_req1_wdata = '0;
  logic [MASK_W-1:0] sm_req1_mask = '0;
  logic sm_rsp1_valid;
  logic [ID_W-1:0] sm_rsp1_id;
  logic [DATA_W-1:0] sm_rsp1_data;

  // link layer
  logic link_req_valid;
  logic [2:0] link_req_opcode;
  logic [ADDR_W-1:0] link_req_addr;
  logic [LINK_TAG_W-1:0] link_req_tag;
  logic [DATA_W-1:0] link_req_wdata;
  logic [MASK_W-1:0] link_req_mask;
  logic link_req_credit = 1'b0;
  logic link_fill_valid = 1'b0;
  logic [LINK_TAG_W-1:0] link_fill_tag = '0;
  logic [DATA_W-1:0] link_fill_data = '0;

  // register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // test
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  rmc_top dut (.*);

  // bench state
  rmc_tb_random random;
  rmc_tb_model model;
  rmc_tb_link link;
  rmc_tb_sm_agent agent[2];
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 150000;
  event cycle_done;
  int reset_edges = 0;
  bit reset_acted = 0;
  bit reset_noise = 0;
  longint first_ready_cycle[2] = '{default: 0};
  bit ready_seen[2] = '{default: 0};
  int next_tag = 64;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    model = new();
    link = new(model, random, LINK_CREDITS);
    agent[0] = new(0, model, random);
    agent[1] = new(1, model, random);
  end

  initial begin
    #(period_ns / 2.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // register clock at 199 MHz, slower than its limit, so that its edges walk across those of clk
  initial begin
    #0.37;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // one cycle: sample the ports, update the model, plan the next inputs
  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;
    if (!reset_acted) begin
      reset_edges = 1;
    end else if (rst_n === 1'b1) begin
      observe();
      reset_edges = 0;
    end else begin
      observe_reset();
      reset_edges++;
    end
    agent[0].plan();
    agent[1].plan();
    if (rst_n === 1'b1) link.plan(cycle, cycle * 8 + 5);

    sm_req0_valid <= agent[0].current != null;
    if (agent[0].current != null) begin
      sm_req0_addr <= agent[0].current.addr;
      sm_req0_id <= agent[0].current.id;
      sm_req0_opcode <= agent[0].current.opcode;
      sm_req0_wdata <= agent[0].current.wdata;
      sm_req0_mask <= agent[0].current.mask;
    end
    sm_req1_valid <= agent[1].current != null;
    if (agent[1].current != null) begin
      sm_req1_addr <= agent[1].current.addr;
      sm_req1_id <= agent[1].current.id;
      sm_req1_opcode <= agent[1].current.opcode;
      sm_req1_wdata <= agent[1].current.wdata;
      sm_req1_mask <= agent[1].current.mask;
    end
    link_fill_valid <= link.driven != null;
    if (link.driven != null) begin
      link_fill_tag <= link.driven.tag;
      link_fill_data <= link.driven.data;
    end
    link_req_credit <= link.credit_driven;
    if (rst_n !== 1'b1 && reset_noise) begin
      link_fill_valid <= random.chance(50);
      link_fill_tag <= 18'(random.next());
      link_fill_data <= random.data();
      link_req_credit <= random.chance(50);
    end

    if (cycle > watchdog_cycles) begin
      model.error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      end_run();
    end
    if (model.errors >= 20) end_run();
    ->cycle_done;
  end

  function automatic void observe();
    longint stamp = cycle * 8;

    if (reset_edges > 0) model.core_release(stamp);
    for (int channel = 0; channel < 2; channel++) begin
      logic ready = channel == 0 ? sm_req0_ready : sm_req1_ready;
      if (ready === 1'b1 && !ready_seen[channel]) begin
        ready_seen[channel] = 1;
        first_ready_cycle[channel] = cycle;
      end
      if (agent[channel].current != null && ready === 1'b1) agent[channel].accepted(cycle, stamp + channel);
    end
    if (sm_rsp0_valid === 1'b1) model.respond(0, sm_rsp0_id, sm_rsp0_data, cycle, stamp + 2);
    else if (sm_rsp0_valid !== 1'b0) model.error("sm_rsp0_valid unknown");
    if (sm_rsp1_valid === 1'b1) model.respond(1, sm_rsp1_id, sm_rsp1_data, cycle, stamp + 2);
    else if (sm_rsp1_valid !== 1'b0) model.error("sm_rsp1_valid unknown");
    if (link_req_valid === 1'b1) link.receive(link_req_opcode, link_req_addr, link_req_tag, link_req_wdata, link_req_mask, cycle, stamp + 3);
    else if (link_req_valid !== 1'b0) model.error("link_req_valid unknown");
    link.sampled(cycle);
  endfunction

  // no port accepts a transfer while the core is in reset
  function automatic void observe_reset();
    if (reset_edges == 0) begin
      model.core_reset();
      link.reset();
    end
    if (sm_req0_ready !== 1'b0 || sm_req1_ready !== 1'b0 || sm_rsp0_valid !== 1'b0 || sm_rsp1_valid !== 1'b0 || link_req_valid !== 1'b0)
      model.error($sformatf("during the core reset: ready %b%b rsp_valid %b%b link_req_valid %b",
                            sm_req0_ready, sm_req1_ready, sm_rsp0_valid, sm_rsp1_valid, link_req_valid));
    ready_seen[0] = 0;
    ready_seen[1] = 0;
    link.driven = null;
    link.credit_driven = 0;
  endfunction

  // the asynchronous assertion forces the valids and readies low at once
  always @(negedge rst_n) begin
    #0.001;
    if (reset_acted && (sm_req0_ready !== 1'b0 || sm_req1_ready !== 1'b0 || sm_rsp0_valid !== 1'b0 || sm_rsp1_valid !== 1'b0 || link_req_valid !== 1'b0))
      model.error($sformatf("1 ps after rst_n asserted: ready %b%b rsp_valid %b%b link_req_valid %b",
                            sm_req0_ready, sm_req1_ready, sm_rsp0_valid, sm_rsp1_valid, link_req_valid));
  end

  // four-state check of the control outputs once each reset has acted
  bit core_armed = 0;
  bit reg_armed = 0;
  always @(posedge clk) if (rst_n === 1'b1) core_armed <= 1'b1;
  always @(posedge reg_clk) if (reg_rst_n === 1'b1) reg_armed <= 1'b1;

  always @(posedge clk or negedge clk) begin
    if (core_armed && rmc_tb_unknown({sm_req0_ready, sm_req1_ready, sm_rsp0_valid, sm_rsp1_valid, link_req_valid, scan_out}))
      model.error($sformatf("FOURSTATE control output unknown: ready %b%b rsp_valid %b%b link_req_valid %b scan_out %b",
                            sm_req0_ready, sm_req1_ready, sm_rsp0_valid, sm_rsp1_valid, link_req_valid, scan_out));
  end

  always @(posedge reg_clk or negedge reg_clk) begin
    if (reg_armed && rmc_tb_unknown(reg_ack)) model.error("FOURSTATE reg_ack unknown");
  end

  `include "rmc_tb_regs.svh"
  `include "rmc_tb_steps.svh"
  `include "rmc_tb_tests.svh"
  `include "rmc_tb_order_tests.svh"
  `include "rmc_tb_port_reset_tests.svh"

  initial begin
    #0.01;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "storm": test_storm();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "registers": test_registers();
      "credits": test_credits();
      "directed_order": test_directed_order();
      "directed_acquire": test_directed_acquire();
      "peer_enable": test_peer_enable();
      default: model.error($sformatf("unknown test %s", test_name));
    endcase
    drain(20000);
    end_run();
  end
endmodule
