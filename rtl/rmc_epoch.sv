module rmc_epoch
  import rmc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // acquires from the bank route
  input  logic                                  acquire_issue,
  input  logic                                  acquire_channel,
  input  logic [SOURCE_W-1:0]                   acquire_peer,
  input  logic [ID_W-1:0]                       acquire_id,
  output logic [1:0]                            acquire_ready,
  output logic [PEERS-1:0]                      peer_ready,

  // broadcast to the banks
  output logic [PEERS*EPOCH_W-1:0]              epoch_value,
  output logic [PEERS-1:0]                      epoch_advance,
  input  logic [BANKS-1:0][PEERS*EPOCH_W-1:0]   scrub_uncovered,

  // acknowledgements
  output logic [1:0]                            ack_valid,
  output logic [1:0][ID_W-1:0]                  ack_id,
  input  logic [1:0]                            ack_sent
);

  // An acquire counts as on its way until the banks' uncovered counts show
  // it. A bank must show an advance within WINDOW - 1 cycles of its pulse.
  localparam int WINDOW = 8;
  localparam int GUARD = 14;

  // epochs
  // The issue decision comes late, so every next epoch is ready before it.
  logic [PEERS-1:0][EPOCH_W-1:0] epoch_q;
  logic [PEERS-1:0][EPOCH_W-1:0] epoch_next;
  logic [PEERS-1:0]              advance;
  logic [PEERS-1:0]              advance_q;

  always_comb begin
    for (int peer = 0; peer < PEERS; peer++) begin
      epoch_next[peer] = epoch_q[peer] + 1'b1;
      advance[peer] = acquire_issue && acquire_peer == SOURCE_W'(peer);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_q <= '0;
      advance_q <= '0;
    end else begin
      for (int peer = 0; peer < PEERS; peer++) begin
        if (advance[peer]) begin
          epoch_q[peer] <= epoch_next[peer];
        end
      end
      advance_q <= advance;
    end
  end

  assign epoch_value = epoch_q;
  assign epoch_advance = advance_q;

  // largest uncovered count of each peer over the banks
  logic [BANKS-1:0][PEERS-1:0][EPOCH_W-1:0]   uncovered_q;
  logic [BANKS/2-1:0][PEERS-1:0][EPOCH_W-1:0] pair_largest;
  logic [BANKS/4-1:0][PEERS-1:0][EPOCH_W-1:0] quad_largest;
  logic [PEERS-1:0][EPOCH_W-1:0]              largest;
  logic [PEERS-1:0][EPOCH_W-1:0]              largest_q;

  // a tree of three levels
  always_comb begin
    for (int peer = 0; peer < PEERS; peer++) begin
      for (int pair = 0; pair < BANKS / 2; pair++) begin
        pair_largest[pair][peer] = uncovered_q[2 * pair][peer] > uncovered_q[2 * pair + 1][peer]
                                 ? uncovered_q[2 * pair][peer] : uncovered_q[2 * pair + 1][peer];
      end
      for (int quad = 0; quad < BANKS / 4; quad++) begin
        quad_largest[quad][peer] = pair_largest[2 * quad][peer] > pair_largest[2 * quad + 1][peer]
                                 ? pair_largest[2 * quad][peer] : pair_largest[2 * quad + 1][peer];
      end
      largest[peer] = quad_largest[0][peer] > quad_largest[1][peer] ? quad_largest[0][peer] : quad_largest[1][peer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncovered_q <= '0;
      largest_q <= '0;
    end else begin
      uncovered_q <= scrub_uncovered;
      largest_q <= largest;
    end
  end

  // acquires on their way, counted from the pulse
  logic [WINDOW-1:0][PEERS-1:0] recent_q;
  logic [PEERS-1:0][3:0]        travelling_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_q <= '0;
      travelling_q <= '0;
    end else begin
      recent_q <= {recent_q[WINDOW-2:0], advance_q};
      for (int peer = 0; peer < PEERS; peer++) begin
        travelling_q[peer] <= travelling_q[peer] + {3'b0, advance_q[peer]} - {3'b0, recent_q[WINDOW-1][peer]};
      end
    end
  end

  // wrap guard
  // Acquires leave at most every other cycle, so the guard can be registered
  // and still count the acquire of the cycle before through its pulse.
  logic [PEERS-1:0] peer_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_ready_q <= '0;
    end else begin
      for (int peer = 0; peer < PEERS; peer++) begin
        peer_ready_q[peer] <= !acquire_issue
                           && {1'b0, largest_q[peer]} + {1'b0, travelling_q[peer]} + {4'b0, advance_q[peer]} < 5'(GUARD);
      end
    end
  end

  assign peer_ready = peer_ready_q;

  // acknowledgements, one outstanding acquire a channel
  // The acknowledgement is pending from the cycle in which the banks first
  // see the new epoch. The response merge drives the port two cycles later
  // at the earliest, when every bank has held the epoch for a cycle.
  logic [1:0]            ack_valid_q;
  logic [1:0][ID_W-1:0]  ack_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= '0;
    end else begin
      for (int channel = 0; channel < 2; channel++) begin
        if (acquire_issue && acquire_channel == channel[0]) begin
          ack_valid_q[channel] <= 1'b1;
        end else if (ack_sent[channel]) begin
          ack_valid_q[channel] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      if (acquire_issue && acquire_channel == channel[0]) begin
        ack_id_q[channel] <= acquire_id;
      end
    end
  end

  assign acquire_ready = ~ack_valid_q;
  assign ack_valid = ack_valid_q;
  assign ack_id = ack_id_q;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) acquire_issue |-> peer_ready[acquire_peer] && acquire_ready[acquire_channel]);
  assert property (@(posedge clk) disable iff (!rst_n) acquire_issue |=> epoch_advance != 0);
  assert property (@(posedge clk) disable iff (!rst_n) ack_sent[0] |-> ack_valid[0]);
  assert property (@(posedge clk) disable iff (!rst_n) ack_sent[1] |-> ack_valid[1]);

endmodule
