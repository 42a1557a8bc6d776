# one gate input moved off its tie onto rst_n, and one spare left PLACED
s/ ( spare_epoch_0_nand2_0 A )//
s/^\(    - rst_n ( PIN rst_n )\)/\1 ( spare_epoch_0_nand2_0 A )/
/^    - spare_spine_3_buf4_0 /s/ + FIXED / + PLACED /
