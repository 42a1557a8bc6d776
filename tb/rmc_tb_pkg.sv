package rmc_tb_pkg;

  // fill tracking entries of a bank, as the specification gives them
  localparam int MSHR_ENTRIES = 24;

  // CONTROL: bit 0 cache enable, bit 8 + p the cache enable of peer p
  localparam bit [31:0] CONTROL_RESET = 32'h0000_ff01;
  localparam bit [31:0] CONTROL_WRITABLE = 32'h0000_ff01;

  // bank of an address: the XOR of the 3-bit groups of the line address [47:7]
  function automatic bit [2:0] rmc_tb_bank_of(bit [47:0] addr);
    bit [2:0] hash = 3'd0;
    for (int position = 7; position < 48; position++) hash[(position - 7) % 3] ^= addr[position];
    return hash;
  endfunction

  // an X or Z bit makes the reduction unknown; two-state simulators never see one
  function automatic bit rmc_tb_unknown(logic [255:0] value);
    return (value ^ value) !== '0;
  endfunction

  function automatic bit [47:0] rmc_tb_line(int peer, int bank, int set, int tag);
    bit [47:0] addr = '0;
    addr[47:45] = 3'(peer);
    addr[44:15] = 30'(tag);
    addr[14:10] = 5'(set);
    addr[9:7] = 3'(bank) ^ rmc_tb_bank_of(addr);
    return addr;
  endfunction

  `include "rmc_tb_random.svh"
  `include "rmc_tb_txn.svh"
  `include "rmc_tb_memory.svh"
  `include "rmc_tb_model.svh"
  `include "rmc_tb_link.svh"
  `include "rmc_tb_sm_agent.svh"

endpackage
