class rmc_tb_txn;
  int serial = 0;
  int channel = 0;
  bit [7:0] id = 0;
  bit [2:0] opcode = 0;
  bit [47:0] addr = 0;
  bit [255:0] wdata = 0;
  bit [31:0] mask = 0;

  // acceptance at the SM port
  bit accepted = 0;
  longint accept_cycle = 0;
  longint accept_stamp = 0;

  // allowed-value window of a load
  longint window_stamp = 0;
  rmc_tb_txn prior_write;
  bit strict = 0;

  // CONTROL setting at the bank route, where the bench can tell it
  bit route_known = 0;
  bit uncached = 0;

  // link side
  bit named = 0;
  bit fill_sent = 0;
  bit [255:0] fill_data = 0;
  longint link_cycle = 0;
  longint fill_cycle = 0;
  int sector_order = 0;
  int version = -1;

  // response
  bit done = 0;
  bit lost = 0;
  bit [255:0] rsp_data = 0;
  longint rsp_cycle = 0;

  function new(int serial, int channel, bit [2:0] opcode, bit [47:0] addr, bit [255:0] wdata, bit [31:0] mask);
    this.serial = serial;
    this.channel = channel;
    this.opcode = opcode;
    this.addr = addr;
    this.wdata = wdata;
    this.mask = mask;
  endfunction

  function bit is_load();
    return opcode == 3'b000;
  endfunction

  function bit is_acquire();
    return opcode == 3'b010;
  endfunction

  function bit is_write();
    return opcode == 3'b001 || opcode[2];
  endfunction

  function bit [42:0] sector();
    return addr[47:5];
  endfunction

  function int peer();
    return int'(addr[47:45]);
  endfunction

  function string name();
    string kind;
    case (1'b1)
      is_load(): kind = "load";
      is_acquire(): kind = "acquire";
      opcode == 3'b001: kind = "store";
      default: kind = $sformatf("atomic%0d", opcode[1:0]);
    endcase
    return $sformatf("%s #%0d ch%0d id %0d addr %h", kind, serial, channel, id, addr);
  endfunction
endclass
