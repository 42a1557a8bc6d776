# the core makes and acknowledges a register access while rst_n holds the registers in reset
s/^  assign core_access = core_request && !core_ack_q && rst_n;$/  assign core_access = core_request \&\& !core_ack_q;/
s/^      core_ack_q <= core_request && (core_ack_q || rst_n);$/      core_ack_q <= core_request;/
