module rmc_sm_port
  import rmc_pkg::*;
#(
  parameter bit CHANNEL = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              sweep_done,

  // SM crossbar
  input  logic              sm_valid,
  output logic              sm_ready,
  input  logic [ADDR_W-1:0] sm_addr,
  input  logic [ID_W-1:0]   sm_id,
  input  logic [2:0]        sm_opcode,
  input  logic [DATA_W-1:0] sm_wdata,
  input  logic [MASK_W-1:0] sm_mask,

  // acceptance order against the other channel
  output logic              accepted,
  output logic [1:0]        count,
  input  logic              other_accepted,
  input  logic [1:0]        other_count,
  input  logic              other_issue,

  // head of the queue
  output logic              head_valid,
  output logic              head_load,
  output logic              head_store,
  output logic              head_acquire,
  output logic [2:0]        head_bank,
  output logic [2:0]        head_opcode,
  output logic [ADDR_W-1:0] head_addr,
  output logic [ID_W-1:0]   head_id,
  output logic [DATA_W-1:0] head_wdata,
  output logic [MASK_W-1:0] head_mask,
  output logic [1:0]        head_older,
  output logic              second_ordered,
  input  logic              issue
);

  localparam int DEPTH = 2;
  localparam logic [1:0] FULL = 2'(DEPTH);

  // decode
  logic       incoming_load;
  logic       incoming_store;
  logic       incoming_acquire;
  logic [2:0] incoming_bank;

  assign incoming_acquire = sm_opcode[2:1] == OP_ACQUIRE[2:1];
  assign incoming_store = sm_opcode[2] || sm_opcode == OP_STORE;
  assign incoming_load = !incoming_acquire && !incoming_store;
  assign incoming_bank = bank_hash(sm_addr);

  // queue state
  logic       ready_q;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic       write_pointer;
  logic       read_pointer;

  assign sm_ready = ready_q && rst_n;
  assign accepted = sm_valid && sm_ready;
  assign count = count_q;
  assign count_next = count_q + {1'b0, accepted} - {1'b0, issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      count_q <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      ready_q <= sweep_done && count_next != FULL;
      count_q <= count_next;
      write_pointer <= write_pointer ^ accepted;
      read_pointer <= read_pointer ^ issue;
    end
  end

  // entries
  logic [DEPTH-1:0]             write;
  logic [DEPTH-1:0]             entry_load;
  logic [DEPTH-1:0]             entry_store;
  logic [DEPTH-1:0]             entry_acquire;
  logic [DEPTH-1:0][2:0]        entry_bank;
  logic [DEPTH-1:0][2:0]        entry_opcode;
  logic [DEPTH-1:0][ADDR_W-1:0] entry_addr;
  logic [DEPTH-1:0][ID_W-1:0]   entry_id;
  logic [DEPTH-1:0][DATA_W-1:0] entry_wdata;
  logic [DEPTH-1:0][MASK_W-1:0] entry_mask;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic              entry_clk;
    logic              payload_clk;
    logic              load_q;
    logic              store_q;
    logic              acquire_q;
    logic [2:0]        bank_q;
    logic [2:0]        opcode_q;
    logic [ADDR_W-1:0] addr_q;
    logic [ID_W-1:0]   id_q;
    logic [DATA_W-1:0] wdata_q;
    logic [MASK_W-1:0] mask_q;

    assign write[entry] = accepted && write_pointer == entry;

    rmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // loads leave the write data where it was
    rmc_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (write[entry] && incoming_store),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
    );

    always_ff @(posedge entry_clk) begin
      load_q <= incoming_load;
      store_q <= incoming_store;
      acquire_q <= incoming_acquire;
      bank_q <= incoming_bank;
      opcode_q <= sm_opcode;
      addr_q <= sm_addr;
      id_q <= sm_id;
    end

    always_ff @(posedge payload_clk) begin
      wdata_q <= sm_wdata;
      mask_q <= sm_mask;
    end

    assign entry_load[entry] = load_q;
    assign entry_store[entry] = store_q;
    assign entry_acquire[entry] = acquire_q;
    assign entry_bank[entry] = bank_q;
    assign entry_opcode[entry] = opcode_q;
    assign entry_addr[entry] = addr_q;
    assign entry_id[entry] = id_q;
    assign entry_wdata[entry] = wdata_q;
    assign entry_mask[entry] = mask_q;
  end

  // older entries of the other channel
  // An entry counts the other channel's entries accepted before it. On a
  // cycle in which both channels accept, channel 0 is the older.
  logic [1:0]             older_base;
  logic [DEPTH-1:0][1:0]  older_q;
  logic [DEPTH-1:0][1:0]  older_kept;
  logic [DEPTH-1:0][1:0]  older_next;

  assign older_base = other_count + {1'b0, CHANNEL && other_accepted};

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      older_kept[entry] = write[entry] ? older_base : older_q[entry];
      older_next[entry] = older_kept[entry];
      if (other_issue && older_kept[entry] != 0) begin
        older_next[entry] = older_kept[entry] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= '0;
    end else begin
      older_q <= older_next;
    end
  end

  // head
  assign head_valid = count_q != 0;
  assign head_load = entry_load[read_pointer];
  assign head_store = entry_store[read_pointer];
  assign head_acquire = entry_acquire[read_pointer];
  assign head_bank = entry_bank[read_pointer];
  assign head_opcode = entry_opcode[read_pointer];
  assign head_addr = entry_addr[read_pointer];
  assign head_id = entry_id[read_pointer];
  assign head_wdata = entry_wdata[read_pointer];
  assign head_mask = entry_mask[read_pointer];
  assign head_older = older_q[read_pointer];
  assign second_ordered = count_q == FULL && (entry_store[!read_pointer] || entry_acquire[!read_pointer]);

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) issue |-> head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) accepted |-> count_q != FULL);
  assert property (@(posedge clk) disable iff (!rst_n) count_q <= FULL);
  assert property (@(posedge clk) disable iff (!rst_n) accepted |-> older_base <= FULL);

endmodule
