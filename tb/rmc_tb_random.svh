class rmc_tb_random;
  bit [63:0] state;

  function new(bit [63:0] seed);
    state = seed ^ 64'h9e37_79b9_7f4a_7c15;
    if (state == 0) state = 64'd1;
    repeat (4) void'(next());
  endfunction

  // xorshift64, so that every simulator draws the same sequence
  function bit [63:0] next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function int below(int limit);
    if (limit <= 1) return 0;
    return int'(next() % 64'(limit));
  endfunction

  function int range(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  function bit [255:0] data();
    bit [255:0] value;
    for (int word = 0; word < 4; word++) value[64 * word +: 64] = next();
    return value;
  endfunction

  function bit [31:0] mask();
    case (below(4))
      0: return 32'hffff_ffff;
      1: return 32'h0000_000f << (4 * below(8));
      default: return 32'(next());
    endcase
  endfunction
endclass
