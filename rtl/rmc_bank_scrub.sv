module rmc_bank_scrub
  import rmc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [PEERS-1:0]         advance,

  // initial sweep, one set of all ways a cycle
  output logic                     init_busy,
  output logic [SET_W-1:0]         init_set,

  // background reads
  output logic                     read_valid,
  output logic [SET_W-1:0]         read_set,
  input  logic                     read_take,
  output logic                     urgent,

  // a scrub lookup finished its set
  input  logic                     done,
  input  logic [SET_W-1:0]         done_set,

  output logic                     scrub_ready,
  output logic [PEERS*EPOCH_W-1:0] scrub_uncovered
);

  localparam logic [SET_W-1:0] LAST_SET = '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_set <= '0;
      scrub_ready <= 1'b0;
    end else begin
      if (init_busy) begin
        init_set <= init_set + 1'b1;
      end
      if (init_set == LAST_SET) begin
        init_busy <= 1'b0;
      end
      scrub_ready <= !init_busy;
    end
  end

  assign read_valid = !init_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_set <= '0;
    end else if (read_take) begin
      read_set <= read_set + 1'b1;
    end
  end

  // coverage of advances by passes
  // A pass covers the advances made up to the cycle in which its first set is
  // checked, because every later set is then checked against the new epoch.
  logic                          pass_start;
  logic                          pass_end;
  logic                          pass_active;
  logic [PEERS-1:0][EPOCH_W-1:0] pending;
  logic [PEERS-1:0][EPOCH_W-1:0] uncovered;

  assign pass_start = done && done_set == '0;
  assign pass_end = done && done_set == LAST_SET;

  function automatic logic [EPOCH_W-1:0] count_up(logic [EPOCH_W-1:0] value, logic step);
    return (step && value != '1) ? value + 1'b1 : value;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pending <= '0;
      uncovered <= '0;
    end else begin
      if (pass_start) begin
        pass_active <= 1'b1;
      end else if (pass_end) begin
        pass_active <= 1'b0;
      end
      for (int peer = 0; peer < PEERS; peer++) begin
        if (pass_start) begin
          pending[peer] <= '0;
        end else if (pass_active) begin
          pending[peer] <= count_up(pending[peer], advance[peer]);
        end
        if (pass_end && pass_active) begin
          uncovered[peer] <= count_up(pending[peer], advance[peer]);
        end else begin
          uncovered[peer] <= count_up(uncovered[peer], advance[peer]);
        end
      end
    end
  end

  always_comb begin
    urgent = 1'b0;
    for (int peer = 0; peer < PEERS; peer++) begin
      urgent = urgent || uncovered[peer][EPOCH_W-1];
    end
  end

  assign scrub_uncovered = uncovered;

endmodule
