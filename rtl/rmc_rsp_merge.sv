module rmc_rsp_merge
  import rmc_pkg::*;
#(
  parameter bit CHANNEL = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // bank responses waiting at the spine
  input  logic [BANKS-1:0]             candidate,
  input  logic [BANKS-1:0][ID_W-1:0]   held_id,
  input  logic [BANKS-1:0][DATA_W-1:0] held_data,
  output logic [BANKS-1:0]             grant,
  output logic [BANKS-1:0]             grant_next,

  // link-originated responses, one cycle ahead and in their cycle
  input  logic                         link_next_valid,
  input  logic                         link_next_channel,
  input  logic                         link_valid,
  input  logic                         link_channel,
  input  logic [ID_W-1:0]              link_id,
  input  logic [DATA_W-1:0]            link_data,

  // acquire acknowledgements
  input  logic                         ack_valid,
  input  logic [ID_W-1:0]              ack_id,
  output logic                         ack_sent,

  // SM crossbar
  output logic                         sm_rsp_valid,
  output logic [ID_W-1:0]              sm_rsp_id,
  output logic [DATA_W-1:0]            sm_rsp_data,
  output logic                         bank_sent
);

  // The output slot of the next cycle is given out here, a cycle ahead:
  // first to the link, which has no backpressure, then to an acknowledgement,
  // then to one waiting bank response.
  logic link_next;
  logic ack_pick;
  logic ack_pick_q;
  logic [ID_W-1:0] ack_id_q;
  logic [BANKS-1:0] grant_q;

  assign link_next = link_next_valid && link_next_channel == CHANNEL;
  assign ack_pick = !link_next && ack_valid;
  assign ack_sent = ack_pick;

  rmc_round_robin #(
    .WIDTH (BANKS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate),
    .enable  (!link_next && !ack_pick),
    .grant   (grant_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      ack_pick_q <= 1'b0;
    end else begin
      grant_q <= grant_next;
      ack_pick_q <= ack_pick;
    end
  end

  always_ff @(posedge clk) begin
    ack_id_q <= ack_id;
  end

  assign grant = grant_q;
  assign bank_sent = |grant_q;

  // merge down the spine
  logic [ID_W-1:0]   bank_id;
  logic [DATA_W-1:0] bank_data;

  always_comb begin
    bank_id = '0;
    bank_data = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      bank_id = bank_id | ({ID_W{grant_q[bank]}} & held_id[bank]);
      bank_data = bank_data | ({DATA_W{grant_q[bank]}} & held_data[bank]);
    end
  end

  // output register at the port
  logic              link_now;
  logic              rsp_valid_next;
  logic [ID_W-1:0]   rsp_id_next;
  logic [DATA_W-1:0] rsp_data_next;
  logic              rsp_clk;

  assign link_now = link_valid && link_channel == CHANNEL;

  always_comb begin
    rsp_valid_next = 1'b1;
    rsp_id_next = bank_id;
    rsp_data_next = bank_data;
    if (link_now) begin
      rsp_id_next = link_id;
      rsp_data_next = link_data;
    end else if (ack_pick_q) begin
      rsp_id_next = ack_id_q;
      rsp_data_next = '0;
    end else if (!bank_sent) begin
      rsp_valid_next = 1'b0;
    end
  end

  logic rsp_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid_next;
    end
  end

  assign sm_rsp_valid = rsp_valid_q && rst_n;

  rmc_clock_gate u_gate (
    .clk       (clk),
    .enable    (rsp_valid_next),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    sm_rsp_id <= rsp_id_next;
    sm_rsp_data <= rsp_data_next;
  end

  // checks: every response that was given the slot goes out in it
  assert property (@(posedge clk) disable iff (!rst_n) link_now |-> !bank_sent && !ack_pick_q);
  assert property (@(posedge clk) disable iff (!rst_n) ack_pick_q |-> !bank_sent);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant_q));
  assert property (@(posedge clk) disable iff (!rst_n) (grant_next & ~candidate) == '0);

endmodule
