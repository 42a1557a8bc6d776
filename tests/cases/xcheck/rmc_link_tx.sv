module rmc_link_tx
  import rmc_pkg::*;
#(
  parameter int LINK_CREDITS = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // bank miss streams
  input  logic [BANKS-1:0]               miss_valid,
  output logic [BANKS-1:0]               miss_ready,
  input  logic [BANKS-1:0]               miss_bypass,
  input  logic [BANKS-1:0][INDEX_W-1:0]  miss_index,
  input  logic [BANKS-1:0]               miss_channel,
  input  logic [BANKS-1:0][ID_W-1:0]     miss_id,
  input  logic [BANKS-1:0][SOURCE_W-1:0] miss_source,
  input  logic [BANKS-1:0][TAG_W-1:0]    miss_tag,
  input  logic [BANKS-1:0][SET_W-1:0]    miss_set,
  input  logic [BANKS-1:0][SECTOR_W-1:0] miss_sector,

  // bypass table
  output logic [INDEX_W-1:0]             read_slot,
  output logic                           release_valid,
  input  logic [2:0]                     read_opcode,
  input  logic                           read_channel,
  input  logic [ID_W-1:0]                read_id,
  input  logic [ADDR_W-1:0]              read_addr,
  input  logic [MASK_W-1:0]              read_mask,
  input  logic [DATA_W-1:0]              read_wdata,

  // link layer
  output logic                           link_req_valid,
  output logic [2:0]                     link_req_opcode,
  output logic [ADDR_W-1:0]              link_req_addr,
  output logic [LINK_TAG_W-1:0]          link_req_tag,
  output logic [DATA_W-1:0]              link_req_wdata,
  output logic [MASK_W-1:0]              link_req_mask,
  input  logic                           link_req_credit,

  output logic [6:0]                     credits,
  output logic                           miss_event
);

  typedef struct packed {
    logic                bypass;
    logic [INDEX_W-1:0]  index;
    logic                channel;
    logic [ID_W-1:0]     id;
    logic [SOURCE_W-1:0] source;
    logic [TAG_W-1:0]    tag;
    logic [SET_W-1:0]    set;
    logic [SECTOR_W-1:0] sector;
  } miss_t;

  localparam int MISS_W = $bits(miss_t);

  // one entry a bank at the spine
  logic [BANKS-1:0]        candidate;
  logic [BANKS-1:0]        grant_q;
  logic [BANKS-1:0]        grant_next;
  miss_t [BANKS-1:0]       held;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_hold
    miss_t incoming;
    logic  transfer;
    logic  waiting;

    assign incoming.bypass = miss_bypass[bank];
    assign incoming.index = miss_index[bank];
    assign incoming.channel = miss_channel[bank];
    assign incoming.id = miss_id[bank];
    assign incoming.source = miss_source[bank];
    assign incoming.tag = miss_tag[bank];
    assign incoming.set = miss_set[bank];
    assign incoming.sector = miss_sector[bank];

    rmc_spine_hold #(
      .WIDTH (MISS_W)
    ) u_hold (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (miss_valid[bank]),
      .in_data   (incoming),
      .ready     (miss_ready[bank]),
      .transfer  (transfer),
      .take      (grant_q[bank]),
      .take_next (grant_next[bank]),
      .waiting   (waiting),
      .held_data (held[bank])
    );

    assign candidate[bank] = transfer || waiting;
  end

  // queue in the north band
  // A bank's entry moves here when the queue has room, so that credits are
  // checked only at the last register and a returned credit is spent two
  // cycles after its pulse.
  localparam int DEPTH = 4;

  typedef struct packed {
    logic [2:0] bank;
    miss_t      miss;
  } queued_t;

  logic [2:0]             queue_count_q;
  logic [1:0]             write_pointer_q;
  logic [1:0]             read_pointer_q;
  queued_t [DEPTH-1:0]    queue_q;
  queued_t                chosen;
  queued_t                head;
  logic                   push;
  logic                   send;

  rmc_round_robin #(
    .WIDTH (BANKS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate),
    .enable  (queue_count_q + {2'b0, push} < 3'(DEPTH)),
    .grant   (grant_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant_next;
    end
  end

  // merge up the spine
  always_comb begin
    chosen = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      chosen.miss = chosen.miss | ({MISS_W{grant_q[bank]}} & held[bank]);
      chosen.bank = chosen.bank | ({3{grant_q[bank]}} & 3'(bank));
    end
  end

  assign push = |grant_q;
  assign head = queue_q[read_pointer_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      queue_count_q <= queue_count_q + {2'b0, push} - {2'b0, send};
      write_pointer_q <= write_pointer_q + {1'b0, push};
      read_pointer_q <= read_pointer_q + {1'b0, send};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[write_pointer_q] <= chosen;
    end
  end

  // credits
  logic [6:0] credit_q;
  logic [6:0] credit_kept;

  // the pulse comes late from the port, so it only selects
  assign send = queue_count_q != 0 && credit_q != 0;
  assign credit_kept = credit_q - {6'b0, send};

  always_ff @(posedge clk) begin
    credit_q <= link_req_credit ? credit_kept + 7'd1 : credit_kept;
  end

  assign credits = credit_q;

  // request: a load miss with its sector address, or the bypass payload
  logic [ADDR_W-1:0]     line_addr;
  logic [2:0]            low_bits;
  logic [2:0]            opcode_next;
  logic [ADDR_W-1:0]     addr_next;
  logic [LINK_TAG_W-1:0] tag_next;
  logic [DATA_W-1:0]     wdata_next;
  logic [MASK_W-1:0]     mask_next;
  logic                  request_clk;
  logic                  request_valid_q;

  assign read_slot = head.miss.index;
  assign release_valid = send && head.miss.bypass;
  assign miss_event = send && !head.miss.bypass;

  // address bits [9:7] are the bank number with the other groups hashed out
  assign line_addr = {head.miss.source, head.miss.tag, head.miss.set, 3'b000, head.miss.sector, 5'b00000};
  assign low_bits = head.bank ^ bank_hash(line_addr);

  always_comb begin
    if (head.miss.bypass) begin
      opcode_next = read_opcode;
      addr_next = read_addr;
      tag_next = {1'b1, head.bank, head.miss.index, read_channel, read_id};
      wdata_next = read_wdata;
      mask_next = read_mask;
    end else begin
      opcode_next = OP_LOAD;
      addr_next = {head.miss.source, head.miss.tag, head.miss.set, low_bits, head.miss.sector, 5'b00000};
      tag_next = {1'b0, head.bank, head.miss.index, head.miss.channel, head.miss.id};
      wdata_next = '0;
      mask_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= send;
    end
  end

  assign link_req_valid = request_valid_q && rst_n;

  rmc_clock_gate u_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    link_req_opcode <= opcode_next;
    link_req_addr <= addr_next;
    link_req_tag <= tag_next;
    link_req_wdata <= wdata_next;
    link_req_mask <= mask_next;
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) credit_q <= 7'(LINK_CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n) credit_q == 7'(LINK_CREDITS) && link_req_credit |-> send);
  assert property (@(posedge clk) disable iff (!rst_n) queue_count_q <= 3'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) push && queue_count_q == 3'(DEPTH) |-> send);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant_q));

endmodule
