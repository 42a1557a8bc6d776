package rmc_bank_pkg;

  import rmc_pkg::*;

  localparam int WAYS = 4;
  localparam int SECTORS = 4;
  localparam int SECONDARIES = 3;

  typedef enum logic [1:0] {
    LOOKUP_LOAD,
    LOOKUP_INVAL,
    LOOKUP_REPLAY,
    LOOKUP_SCRUB
  } lookup_kind_t;

  // one tag read slot; index is the bypass slot of an invalidation or the entry of a replay
  typedef struct packed {
    lookup_kind_t        kind;
    logic                uncached;
    logic                channel;
    logic [ID_W-1:0]     id;
    logic [SOURCE_W-1:0] source;
    logic [TAG_W-1:0]    tag;
    logic [SET_W-1:0]    set;
    logic [SECTOR_W-1:0] sector;
    logic [INDEX_W-1:0]  index;
  } lookup_t;

  typedef struct packed {
    logic [4:0]          reserved;
    logic [SECTORS-1:0]  valid;
    logic [EPOCH_W-1:0]  epoch;
    logic [SOURCE_W-1:0] source;
    logic [TAG_W-1:0]    tag;
  } tag_entry_t;

  typedef struct packed {
    logic [WAYS-1:0] way;
    logic [SET_W-1:0] set;
    tag_entry_t      data;
    tag_entry_t      mask;
  } tag_write_t;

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

  typedef struct packed {
    logic            channel;
    logic [ID_W-1:0] id;
    logic [DATA_W-1:0] data;
  } response_t;

  function automatic tag_entry_t tag_forward(tag_entry_t entry, tag_write_t write, int way, logic [SET_W-1:0] set);
    if (write.way[way] && write.set == set) begin
      return (entry & ~write.mask) | (write.data & write.mask);
    end
    return entry;
  endfunction

endpackage
