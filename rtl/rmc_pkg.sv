package rmc_pkg;

  // request opcodes (SM side and link side)
  localparam logic [2:0] OP_LOAD    = 3'b000;
  localparam logic [2:0] OP_STORE   = 3'b001;
  localparam logic [2:0] OP_ACQUIRE = 3'b010;
  // 3'b1xx is an atomic; bits [1:0] select the function, which the link layer executes

  // address fields
  localparam int ADDR_W   = 48;
  localparam int TAG_W    = 30;   // address [44:15]
  localparam int SOURCE_W = 3;    // address [47:45]
  localparam int SET_W    = 5;    // address [14:10]
  localparam int SECTOR_W = 2;    // address [6:5]
  localparam int ID_W     = 8;
  localparam int DATA_W   = 256;
  localparam int MASK_W   = 32;
  localparam int PEERS    = 8;
  localparam int EPOCH_W  = 4;
  localparam int BANKS    = 8;
  localparam int INDEX_W  = 5;    // fill tracking entry or bypass slot
  localparam int BANK_CREDITS = 8;
  localparam int BYPASS_SLOTS = 8;

  // link tag: [17] bypass, [16:14] bank, [13:9] entry or slot, [8] channel, [7:0] id
  localparam int LINK_TAG_W = 18;

  // tag entry
  localparam int TAG_ENTRY_W = 46;

  function automatic logic [2:0] bank_hash(input logic [47:0] addr);
    logic [2:0] hash;
    hash = addr[47:46] ^ addr[45:43];
    for (int group = 0; group < 12; group++) begin
      hash = hash ^ addr[7 + 3 * group +: 3];
    end
    return hash;
  endfunction

endpackage
