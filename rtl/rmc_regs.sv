module rmc_regs
  import rmc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        reg_clk,
  input  logic                        reg_rst_n,
  // reg_rst_n synchronized to clk, for the clk side of the handshake
  input  logic                        handshake_rst_n,

  // register port, on reg_clk
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  // configuration and status, on clk
  output logic                        cache_enable,
  output logic [PEERS-1:0]            peer_enable,
  input  logic [6:0]                  credits,
  input  logic [BANKS-1:0]            sweep_done,
  input  logic [4:0]                  slots_in_use,
  input  logic [BANKS-1:0][INDEX_W-1:0] occupancy,
  input  logic [PEERS*EPOCH_W-1:0]    epochs,
  input  logic [1:0]                  bank_sent,
  input  logic                        miss_event,
  input  logic                        fill_event
);

  localparam logic [31:0] IDENTITY = 32'h524D_4331;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CONTROL      = 8'h04;
  localparam logic [7:0] ADDR_STATUS       = 8'h08;
  localparam logic [7:0] ADDR_OCCUPANCY_LO = 8'h0C;
  localparam logic [7:0] ADDR_OCCUPANCY_HI = 8'h10;
  localparam logic [7:0] ADDR_EPOCHS       = 8'h14;
  localparam logic [7:0] ADDR_HITS         = 8'h18;
  localparam logic [7:0] ADDR_MISSES       = 8'h1C;
  localparam logic [7:0] ADDR_FILLS        = 8'h20;

  // port side, on reg_clk
  // The access is held in these registers from a cycle before the request
  // to the core rises until the core's acknowledge has fallen, so the core
  // samples them as qualified data.
  logic        start;
  logic        pending_q;
  logic        request_q;
  logic        ack_q;
  logic        core_ack_seen;
  logic        hold_write_q;
  logic [7:0]  hold_addr_q;
  logic        hold_enable_q;
  logic [PEERS-1:0] hold_peer_disable_q;
  logic [31:0] core_rdata_q;
  logic [31:0] rdata_q;
  logic        core_request;
  logic        core_ack_q;
  logic        core_access;

  // A new access waits for the core's acknowledge of the last one to fall,
  // and reg_ack stays high until reg_req falls.
  assign start = reg_req && !ack_q && !pending_q && !request_q && !core_ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      pending_q <= start;
      if (pending_q) begin
        request_q <= 1'b1;
      end else if (core_ack_seen) begin
        request_q <= 1'b0;
      end
      if (request_q && core_ack_seen) begin
        ack_q <= 1'b1;
      end else if (!reg_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write_q <= reg_write;
      hold_addr_q <= reg_addr;
      hold_enable_q <= reg_wdata[0];
      hold_peer_disable_q <= ~reg_wdata[15:8];
    end
  end

  // read data is not reset, so it holds while reg_ack is high
  always_ff @(posedge reg_clk) begin
    if (request_q && core_ack_seen) begin
      rdata_q <= core_rdata_q;
    end
  end

  assign reg_ack = ack_q && reg_rst_n;
  assign reg_rdata = rdata_q;

  rmc_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack_q),
    .q     (core_ack_seen)
  );

  // core side, on clk
  // The handshake is reset with reg_rst_n, not with rst_n, so that a core
  // reset cannot take back an acknowledge that the reg_clk side may have
  // caught and have the access made again. The acknowledge stays high until
  // the request falls, so the read data does not change until the reg_clk
  // side has loaded it. The core makes an access and raises its acknowledge
  // only while rst_n is high: a request that reaches the core while the
  // registers are held in reset waits for the reset to end.
  rmc_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_q),
    .q     (core_request)
  );

  assign core_access = core_request && !core_ack_q && rst_n;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      core_ack_q <= 1'b0;
    end else begin
      core_ack_q <= core_request && (core_ack_q || rst_n);
    end
  end

  // registers
  logic        cache_enable_q;
  // The peers' enables are kept inverted, as disables that reset to 0, as
  // release 1.4 needed for the spare flops without a set that carried them.
  logic [PEERS-1:0] peer_disable_q;
  logic [31:0] hits_q;
  logic [31:0] misses_q;
  logic [31:0] fills_q;
  logic [BANKS-1:0][INDEX_W-1:0] occupancy_q;
  logic [1:0]  hit_increment_q;
  logic        miss_event_q;
  logic        fill_event_q;

  // events are registered before they count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_enable_q <= 1'b1;
      peer_disable_q <= '0;
      hits_q <= '0;
      misses_q <= '0;
      fills_q <= '0;
      occupancy_q <= '0;
      hit_increment_q <= '0;
      miss_event_q <= 1'b0;
      fill_event_q <= 1'b0;
    end else begin
      if (core_access && hold_write_q && hold_addr_q == ADDR_CONTROL) begin
        cache_enable_q <= hold_enable_q;
        peer_disable_q <= hold_peer_disable_q;
      end
      hit_increment_q <= {bank_sent[0] && bank_sent[1], bank_sent[0] ^ bank_sent[1]};
      miss_event_q <= miss_event;
      fill_event_q <= fill_event;
      hits_q <= hits_q + {30'b0, hit_increment_q};
      misses_q <= misses_q + {31'b0, miss_event_q};
      fills_q <= fills_q + {31'b0, fill_event_q};
      occupancy_q <= occupancy;
    end
  end

  assign cache_enable = cache_enable_q;
  assign peer_enable = ~peer_disable_q;

  // read
  logic [31:0] read_value;
  logic [31:0] occupancy_low;
  logic [31:0] occupancy_high;

  always_comb begin
    occupancy_low = '0;
    occupancy_high = '0;
    for (int bank = 0; bank < 4; bank++) begin
      occupancy_low[8 * bank +: INDEX_W] = occupancy_q[bank];
      occupancy_high[8 * bank +: INDEX_W] = occupancy_q[bank + 4];
    end
  end

  always_comb begin
    case (hold_addr_q)
      ADDR_ID:           read_value = IDENTITY;
      ADDR_CONTROL:      read_value = {16'b0, ~peer_disable_q, 7'b0, cache_enable_q};
      ADDR_STATUS:       read_value = {11'b0, slots_in_use, sweep_done, 1'b0, credits};
      ADDR_OCCUPANCY_LO: read_value = occupancy_low;
      ADDR_OCCUPANCY_HI: read_value = occupancy_high;
      ADDR_EPOCHS:       read_value = epochs;
      ADDR_HITS:         read_value = hits_q;
      ADDR_MISSES:       read_value = misses_q;
      ADDR_FILLS:        read_value = fills_q;
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_access) begin
      core_rdata_q <= read_value;
    end
  end

  // checks
  assert property (@(posedge reg_clk) disable iff (!reg_rst_n) reg_ack |-> !request_q && !pending_q);
  assert property (@(posedge reg_clk) disable iff (!reg_rst_n) start |-> !core_ack_seen);

  // The core's acknowledge does not fall while the request is high, so the
  // core makes an access once for each request. The read data crosses to
  // reg_clk under a maximum delay and no hold check, so it must not change
  // from the access until the request falls with the load of rdata_q, two
  // reg_clk edges after the synchronizer first took the acknowledge.
  assert property (@(posedge clk) disable iff (!handshake_rst_n) core_ack_q && request_q |=> core_ack_q);
  assert property (@(posedge clk) disable iff (!handshake_rst_n) core_ack_q && request_q |=> $stable(core_rdata_q));
  assert property (@(posedge reg_clk) disable iff (!reg_rst_n) request_q && core_ack_seen |-> core_ack_q);

  // No access is made or acknowledged while the core reset holds the
  // registers.
  assert property (@(posedge clk) disable iff (!handshake_rst_n) !rst_n && !core_ack_q |=> !core_ack_q);

  // The held access crosses to clk under a maximum delay and no hold check,
  // so it must not change from the request until the acknowledge is seen.
  assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
    pending_q || request_q || core_ack_seen |=> $stable({hold_write_q, hold_addr_q, hold_enable_q, hold_peer_disable_q}));

endmodule
