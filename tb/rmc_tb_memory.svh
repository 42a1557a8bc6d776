class rmc_tb_sector;
  bit [255:0] value[$];
  longint stamp[$];

  // latest version written at or before the stamp
  function int index_at(longint when);
    int index = 0;
    for (int i = 1; i < value.size(); i++) begin
      if (stamp[i] <= when) index = i;
    end
    return index;
  endfunction
endclass

class rmc_tb_memory;
  rmc_tb_sector sectors[bit [42:0]];

  static function bit [63:0] mix(bit [63:0] value);
    value = (value ^ (value >> 31)) * 64'h7fb5_d329_728e_a185;
    value = (value ^ (value >> 27)) * 64'h81da_def4_bc2d_d44d;
    return value ^ (value >> 33);
  endfunction

  // contents before any write: a function of the address alone
  static function bit [255:0] initial_value(bit [42:0] sector);
    bit [255:0] value;
    for (int word = 0; word < 4; word++) value[64 * word +: 64] = mix({19'(word), 2'b0, sector});
    return value;
  endfunction

  function rmc_tb_sector get(bit [42:0] sector);
    if (!sectors.exists(sector)) begin
      rmc_tb_sector entry = new();
      entry.value.push_back(initial_value(sector));
      entry.stamp.push_back(-1);
      sectors[sector] = entry;
    end
    return sectors[sector];
  endfunction

  function bit [255:0] current(bit [42:0] sector);
    rmc_tb_sector entry = get(sector);
    return entry.value[entry.value.size() - 1];
  endfunction

  function int write(bit [42:0] sector, bit [255:0] value, longint when);
    rmc_tb_sector entry = get(sector);
    entry.value.push_back(value);
    entry.stamp.push_back(when);
    return entry.value.size() - 1;
  endfunction

  static function bit [255:0] merge(bit [255:0] old, bit [255:0] data, bit [31:0] mask);
    bit [255:0] value = old;
    for (int b = 0; b < 32; b++) if (mask[b]) value[8 * b +: 8] = data[8 * b +: 8];
    return value;
  endfunction

  // atomics as the link layer executes them, byte by byte under the mask
  static function bit [255:0] atomic(bit [1:0] function_code, bit [255:0] old, bit [255:0] data, bit [31:0] mask);
    bit [255:0] value = old;
    for (int b = 0; b < 32; b++) begin
      if (mask[b]) begin
        case (function_code)
          2'd0: value[8 * b +: 8] = old[8 * b +: 8] + data[8 * b +: 8];
          2'd1: value[8 * b +: 8] = old[8 * b +: 8] & data[8 * b +: 8];
          2'd2: value[8 * b +: 8] = old[8 * b +: 8] | data[8 * b +: 8];
          default: value[8 * b +: 8] = old[8 * b +: 8] ^ data[8 * b +: 8];
        endcase
      end
    end
    return value;
  endfunction
endclass
