# the clk side of the register handshake back on the core reset
/^  rmc_sync u_request_sync (/,/^  );/s/\.rst_n (handshake_rst_n),/.rst_n (rst_n),/
s/^    if (!handshake_rst_n) begin$/    if (!rst_n) begin/
