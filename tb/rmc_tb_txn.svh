class rmc_tb_txn;
  int serial;
  int channel;
  bit [7:0] id;
  bit [2:0] opcode;
  bit [47:0] addr;
  bit [255:0] wdata;
  bit [31:0] mask;

  // acceptance at the SM port
  bit accepted;
  longint accept_cycle;
  longint accept_stamp;

  // allowed-value window of a load
  longint window_stamp;
  rmc_tb_txn prior_write;
  bit strict;

  // link side
  bit named;
  bit fill_sent;
  bit [255:0] fill_data;
  longint link_cycle;
  longint fill_cycle;
  int sector_order;
  int version = -1;

  // response
  bit done;
  bit lost;
  bit [255:0] rsp_data;
  longint rsp_cycle;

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
