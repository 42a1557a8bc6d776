module rmc_bank_inq
  import rmc_pkg::*;
  import rmc_bank_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                req_valid,
  input  logic                req_inval,
  input  logic                req_uncached,
  input  logic                req_channel,
  input  logic [ID_W-1:0]     req_id,
  input  logic [SOURCE_W-1:0] req_source,
  input  logic [TAG_W-1:0]    req_tag,
  input  logic [SET_W-1:0]    req_set,
  input  logic [SECTOR_W-1:0] req_sector,
  input  logic [INDEX_W-1:0]  req_slot,
  output logic                req_credit,

  output logic                head_valid,
  output lookup_t             head,
  input  logic                pop
);

  localparam int POINTER_W = $clog2(BANK_CREDITS);
  localparam int COUNT_W = $clog2(BANK_CREDITS + 1);

  lookup_t                          incoming;
  lookup_t [BANK_CREDITS-1:0]       entry;
  logic    [POINTER_W-1:0]          write_pointer;
  logic    [POINTER_W-1:0]          read_pointer;
  logic    [COUNT_W-1:0]            count;

  assign incoming.kind = req_inval ? LOOKUP_INVAL : LOOKUP_LOAD;
  assign incoming.uncached = req_uncached;
  assign incoming.channel = req_channel;
  assign incoming.id = req_id;
  assign incoming.source = req_source;
  assign incoming.tag = req_tag;
  assign incoming.set = req_set;
  assign incoming.sector = req_sector;
  assign incoming.index = req_slot;

  for (genvar slot = 0; slot < BANK_CREDITS; slot++) begin : g_entry
    logic    entry_clk;
    lookup_t stored;

    rmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (req_valid && write_pointer == POINTER_W'(slot)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      req_credit <= 1'b0;
    end else begin
      if (req_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(req_valid) - COUNT_W'(pop);
      req_credit <= pop;
    end
  end

  assign head_valid = count != '0;
  assign head = entry[read_pointer];

  // the route holds one credit per entry
  assert property (@(posedge clk) disable iff (!rst_n) !(req_valid && count == COUNT_W'(BANK_CREDITS)));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
