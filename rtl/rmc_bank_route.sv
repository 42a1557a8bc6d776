module rmc_bank_route
  import rmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cache_enable,
  input  logic [PEERS-1:0]              peer_enable,

  // heads of the two SM queues
  input  logic [1:0]                    head_valid,
  input  logic [1:0]                    head_load,
  input  logic [1:0]                    head_store,
  input  logic [1:0]                    head_acquire,
  input  logic [1:0][2:0]               head_bank,
  input  logic [1:0][ADDR_W-1:0]        head_addr,
  input  logic [1:0][ID_W-1:0]          head_id,
  input  logic [1:0][1:0]               head_older,
  input  logic [1:0]                    second_ordered,
  output logic [1:0]                    issue,

  // bypass table
  input  logic                          slot_available,
  input  logic [INDEX_W-1:0]            slot_next,
  output logic                          store_issue,
  output logic                          store_channel,

  // epochs
  input  logic [1:0]                    acquire_ready,
  input  logic [PEERS-1:0]              peer_ready,
  output logic                          acquire_issue,
  output logic                          acquire_channel,
  output logic [SOURCE_W-1:0]           acquire_peer,
  output logic [ID_W-1:0]               acquire_id,

  // banks
  output logic [BANKS-1:0]              req_valid,
  output logic [BANKS-1:0]              req_inval,
  output logic [BANKS-1:0]              req_uncached,
  output logic [BANKS-1:0]              req_channel,
  output logic [BANKS-1:0][ID_W-1:0]    req_id,
  output logic [BANKS-1:0][SOURCE_W-1:0] req_source,
  output logic [BANKS-1:0][TAG_W-1:0]   req_tag,
  output logic [BANKS-1:0][SET_W-1:0]   req_set,
  output logic [BANKS-1:0][SECTOR_W-1:0] req_sector,
  output logic [BANKS-1:0][INDEX_W-1:0] req_slot,
  input  logic [BANKS-1:0]              req_credit
);

  // bank credits
  logic [BANKS-1:0][3:0] credit_q;
  logic [BANKS-1:0]      credit_return_q;
  logic [BANKS-1:0]      credit_available;
  logic [BANKS-1:0]      send;
  logic [BANKS-1:0][3:0] credit_kept;
  logic [BANKS-1:0][3:0] credit_spent;

  // send comes at the end of the issue decision, so it only selects
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
    assign credit_available[bank] = credit_q[bank] != 0;
    assign credit_kept[bank] = credit_q[bank] + {3'b0, credit_return_q[bank]};
    assign credit_spent[bank] = credit_kept[bank] - 4'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[bank] <= 4'(BANK_CREDITS);
        credit_return_q[bank] <= 1'b0;
      end else begin
        credit_q[bank] <= send[bank] ? credit_spent[bank] : credit_kept[bank];
        credit_return_q[bank] <= req_credit[bank];
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) send[bank] |-> credit_q[bank] != 0);
    assert property (@(posedge clk) disable iff (!rst_n) credit_q[bank] <= 4'(BANK_CREDITS));
    assert property (@(posedge clk) disable iff (!rst_n) credit_q[bank] == 4'(BANK_CREDITS) && credit_return_q[bank] |-> send[bank]);
  end

  // what each head may do
  // A head waits while the other queue holds an older store, atomic or
  // acquire, so that it can't pass it on the way to a bank or the epochs.
  // A store or atomic head also waits while the other queue holds any older
  // entry, so that it can't pass an older load of its sector.
  logic [1:0] ordered;
  logic [1:0] blocked;
  logic [1:0] needs_bank;
  logic [1:0] possible;

  assign ordered = head_store | head_acquire;
  assign needs_bank = head_load | head_store;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      blocked[channel] = (head_older[channel] != 0 && head_valid[1 - channel]
                          && (ordered[1 - channel] || head_store[channel]))
                      || (head_older[channel] == 2 && second_ordered[1 - channel]);
      possible[channel] = 1'b0;
      if (head_load[channel]) begin
        possible[channel] = credit_available[head_bank[channel]];
      end else if (head_store[channel]) begin
        possible[channel] = credit_available[head_bank[channel]] && slot_available;
      end else if (head_acquire[channel]) begin
        possible[channel] = acquire_ready[channel] && peer_ready[head_addr[channel][47:45]];
      end
    end
  end

  // arbitration
  // One request a bank, one store and one acquire a cycle, and the older
  // head wins. Two stores or two acquires never meet here, because the
  // younger of them is blocked.
  logic [1:0] wants;
  logic       conflict;
  logic       second_older;

  assign wants = head_valid & ~blocked & possible;
  assign conflict = &wants
                 && ((&needs_bank && head_bank[0] == head_bank[1]) || &head_store || &head_acquire);
  assign second_older = head_older[0] != 0;
  assign issue[0] = wants[0] && !(conflict && second_older);
  assign issue[1] = wants[1] && !(conflict && !second_older);

  // The channel of a store or acquire is known before the decision: of two
  // such heads only the older can leave. This keeps the wide payload
  // selection off the end of the decision.
  logic [1:0] valid_store;
  logic [1:0] valid_acquire;

  assign valid_store = head_valid & head_store;
  assign valid_acquire = head_valid & head_acquire;
  assign store_issue = |(issue & head_store);
  assign store_channel = valid_store[1] && (!valid_store[0] || second_older);
  assign acquire_issue = |(issue & head_acquire);
  assign acquire_channel = valid_acquire[1] && (!valid_acquire[0] || second_older);
  assign acquire_peer = acquire_channel ? head_addr[1][47:45] : head_addr[0][47:45];
  assign acquire_id = acquire_channel ? head_id[1] : head_id[0];

  // request registers, one a channel, and a select a bank
  logic [BANKS-1:0]           select_q;
  logic [BANKS-1:0]           select_next;
  logic [1:0]                 inval_q;
  logic [1:0]                 uncached_q;
  logic [1:0][ID_W-1:0]       id_q;
  logic [1:0][SOURCE_W-1:0]   source_q;
  logic [1:0][TAG_W-1:0]      tag_q;
  logic [1:0][SET_W-1:0]      set_q;
  logic [1:0][SECTOR_W-1:0]   sector_q;
  logic [1:0][INDEX_W-1:0]    slot_q;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      send[bank] = 1'b0;
      select_next[bank] = 1'b0;
      for (int channel = 0; channel < 2; channel++) begin
        if (issue[channel] && needs_bank[channel] && head_bank[channel] == 3'(bank)) begin
          send[bank] = 1'b1;
          select_next[bank] = channel[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      select_q <= '0;
    end else begin
      req_valid <= send;
      select_q <= select_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      inval_q[channel] <= head_store[channel];
      uncached_q[channel] <= head_load[channel]
                          && !(cache_enable && peer_enable[head_addr[channel][47:45]]);
      id_q[channel] <= head_id[channel];
      source_q[channel] <= head_addr[channel][47:45];
      tag_q[channel] <= head_addr[channel][44:15];
      set_q[channel] <= head_addr[channel][14:10];
      sector_q[channel] <= head_addr[channel][6:5];
      slot_q[channel] <= slot_next;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      req_channel[bank] = select_q[bank];
      req_inval[bank] = inval_q[select_q[bank]];
      req_uncached[bank] = uncached_q[select_q[bank]];
      req_id[bank] = id_q[select_q[bank]];
      req_source[bank] = source_q[select_q[bank]];
      req_tag[bank] = tag_q[select_q[bank]];
      req_set[bank] = set_q[select_q[bank]];
      req_sector[bank] = sector_q[select_q[bank]];
      req_slot[bank] = slot_q[select_q[bank]];
    end
  end

  // checks
  // A head never leaves while an older store, atomic or acquire waits at the
  // other head, not even in the cycle in which that one leaves, and a store
  // or atomic never leaves while an older entry waits in the other queue.
  assert property (@(posedge clk) disable iff (!rst_n) (issue & ~head_valid) == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n) issue[0] && head_store[0] |-> head_older[0] == 0);
  assert property (@(posedge clk) disable iff (!rst_n) issue[1] && head_store[1] |-> head_older[1] == 0);
  assert property (@(posedge clk) disable iff (!rst_n) issue[0] |-> !(head_older[0] != 0 && ordered[1]));
  assert property (@(posedge clk) disable iff (!rst_n) issue[1] |-> !(head_older[1] != 0 && ordered[0]));
  assert property (@(posedge clk) disable iff (!rst_n) store_issue |-> slot_available);
  assert property (@(posedge clk) disable iff (!rst_n) store_issue |-> issue[store_channel] && head_store[store_channel]);
  assert property (@(posedge clk) disable iff (!rst_n) acquire_issue |-> issue[acquire_channel] && head_acquire[acquire_channel]);

endmodule
