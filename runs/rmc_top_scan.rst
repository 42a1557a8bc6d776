Top scan chain balance
======================

The top has ten scan chains. Chains 0 to 7 run through the banks, whose own
chains hold 4,479 flops each, chain 8 through the top's ``clk`` flops and
chain 9 through its 47 ``reg_clk`` flops. Chain 8 held all 10,077 ``clk``
flops of the top, so each pattern needed 10,077 shift cycles, more than twice
the length of a bank chain. Chains 0 to 8 all shift on ``clk``, so each bank
chain now ends with a segment of top ``clk`` flops, from the bank's
``scan_out`` pin through the segment to ``scan_out[k]``, and chain 8 keeps the
rest. No port and no RTL changed.

The segments follow the banks because the equivalence check of sign-off
compares every input pin of a bank with the synthesized netlist, and only top
ports can be declared as rewired by the stitch. A segment ahead of a bank
rewired its ``scan_in`` pin, and the check failed on it::

   macros: 8 of 2928 macro inputs differ from the synthesised netlist: g_bank[7].u_bank/scan_in ...

Each bank's ``scan_in`` is now driven from its port exactly as in the netlist
before the stitch, through the buffers that the timing-driven placement put
there. The ``scan_out`` ports are declared as rewired, so the buffers
between a bank's ``scan_out`` and its port give way to the segment.

The stitch ran in a place-and-route session of its own, on a copy of the
place stage's first global placement (``global_place.odb``), with the place
stage's scan lines and then the rest of the place stage (repair, detailed
placement). The netlist and DEF written after it were checked as below. The
figures before are those of the same session, on the same copy of the
placement, with the ``chains.tcl`` and scan lines of the last commit. Link
lengths are the Manhattan distances between the scan ports, the flops and
the bank pins in chain order, before repair.

Segments
--------

Each segment takes (10,077 - 4,479) / 9 = 622 flops, so that chains 0 to 8
come out at 5,101 flops each. The bank's chain length is a setting of the
place stage (``bank_chain_flops``) and must follow the bank. A flop's cost
for a bank is its distance from that bank's ``scan_out`` pin plus the detour
that it adds to the way from the pin to the scan ports (east edge, south
band). Segments are filled one clock gate group at a time, taking at each
step the group and bank of the lowest mean cost, and a group is cut only
where it would overfill a segment, when the bank takes the part of it nearest
its pin. A flop that alone feeds another stays ahead of it in the same chain,
as before, so that no chain ends on a synchronizer's first stage.

Each segment is ordered like chain 8, in bands of rows from the north
towards its port, so that its last band runs along the south band to the
port. The remaining flops form chain 8 in the previous order.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops before
     - Flops after
     - Top links after (um)
     - Bank to first flop (um)
     - Last flop to port (um)
   * - 0
     - 4,479
     - 5,101
     - 2,623
     - 67
     - 187
   * - 1
     - 4,479
     - 5,101
     - 3,518
     - 81
     - 170
   * - 2
     - 4,479
     - 5,101
     - 3,046
     - 22
     - 424
   * - 3
     - 4,479
     - 5,101
     - 3,750
     - 131
     - 403
   * - 4
     - 4,479
     - 5,101
     - 13,843
     - 135
     - 281
   * - 5
     - 4,479
     - 5,101
     - 2,791
     - 79
     - 292
   * - 6
     - 4,479
     - 5,101
     - 2,895
     - 31
     - 401
   * - 7
     - 4,479
     - 5,101
     - 3,460
     - 87
     - 296
   * - 8
     - 10,077
     - 5,101
     - 27,917
     -
     - 192
   * - 9
     - 47
     - 47
     - 673
     -
     - 257
   * - all
     - 45,956
     - 45,956
     - 64,516
     -
     -

The top links of chains 0 to 7 include the way from ``scan_in[k]`` to the
bank, 135 to 609 um as before. Before the change chain 8 had 55,361 um of
links, and the ways out of the banks were not measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - longest ``clk`` chain
     - 10,077 (chain 8)
     - 5,101 (chains 0 to 8)
   * - shift cycles per pattern
     - 10,077
     - 5,101
   * - shift time per pattern at 100 MHz
     - 100.8 us
     - 51.0 us
   * - clock gate groups cut across chains
     - 0 of 40
     - 9 of 40
   * - stitch time (both domains)
     - 0.4 s
     - 0.3 s

The capture cycles of each pattern come on top of the shift cycles in both
columns. Chain 4 is the longest in wire. Its segment holds 149 links over
30 um, mostly pairs in which ``u_bypass.middle_payload_q`` alone feeds
``u_bypass.issue_payload_q`` about 40 um to the south, so each pair adds a
link south and one back. Chain 8 has 40 links over 30 um.

The sole-load rule looks past buffers and counts one inverter. The first run
counted buffers as well and missed a pair joined through a placement buffer
(``u_bypass.issue_payload_q[8]`` to ``middle_payload_q[8]``). Repair took the
buffer out, and the floorplan check of the placed layout then failed chain 4
with one first stage not followed by its next stage.

The last link of each segment runs to its port, 170 to 424 um, and is timed
in functional mode against the 40% output budget, as chain 8's last link
already is. The first link, from a bank's ``scan_out`` to the first segment
flop, is not cut in functional mode (only paths through a bank's
``scan_in`` are), and the flow leaves ``scan_en`` free, so its setup and hold
repairs see these eight links.

Scan shift
----------

The check takes each chain's length from the simulation and holds the totals
to the netlists' counts: chains 0 to 8 must add up to eight bank chains and
the top's ``clk`` flops, chain 9 to the top's ``reg_clk`` flops, and no
``clk`` chain may be more than 10% over their mean of 5,101 (at most 5,611).
It runs with the routed bank netlist and the arguments of
``make check-scan-shift``. On the netlist of the placed layout::

   PASS scan_chain_0: came out after 5101 cycles, inverted
   ...
   PASS scan_chain_8: came out after 5101 cycles, inverted
   PASS scan_chain_9: came out after 47 cycles, inverted
   PASS scan_clk_flops: 45909 flops on chains 0 to 8, expected 8 x 4479 in the banks and 10077 on clk in the top
   PASS scan_reg_clk_flops: 47 flops on chain 9, expected 47 on reg_clk in the top
   PASS scan_balance: longest clk chain 5101 flops (chain 0), mean 5101.0, limit 5611.1
   scan_shift: PASS (0 of 13 checks failed, 46468 cycles at the shift period)

The simulation runs for as many cycles as there are scan flops in both
levels, plus two windows of 256 pattern bits (46,468 cycles), so that a
chain as long as all of them would still be measured.

Both bad inputs of ``make check-scan-shift-case`` were run on the same
netlist. The scan input tied low (``tests/cases/scan_shift_broken_link.sed``)
fails chain 1 alone among the chain lines, and the totals and balance that
need its length. Bank 0 moved behind chain 8
(``tests/cases/scan_shift_unbalanced.sed``) joins ``scan_in[0]`` straight to
the segment of chain 0 and gives chain 8 the bank, and fails the balance
alone::

   PASS scan_chain_0: came out after 622 cycles, kept
   PASS scan_chain_8: came out after 9580 cycles, kept
   PASS scan_clk_flops: 45909 flops on chains 0 to 8, expected 8 x 4479 in the banks and 10077 on clk in the top
   FAIL scan_balance: longest clk chain 9580 flops (chain 8), mean 5101.0, limit 5611.1

Floorplan check
---------------

The top's chain rules follow the new order: ``scan_in[k]`` must reach bank
``k`` through buffers alone, and a chain of ``clk`` flops must run from each
bank's ``scan_out`` to ``scan_out[k]``, with the same rules on clocks and
first stages as chains 8 and 9. On the DEF of the placed layout::

   PASS bank chains: scan_in[0] to [7] drive banks 0 to 7
   PASS chain g_bank[0].u_bank/scan_out: 622 flops to scan_out[0], 0 not on clk, 0 first stages not followed by their next stage
   ...
   PASS chain scan_in[8]: 5101 flops to scan_out[8], 0 not on clk, 0 first stages not followed by their next stage
   PASS chains cover every scan flop: 10124 scan flops, 0 on no chain
   check_floorplan top: PASS (0 rules failed)

The case of ``make check-floorplan-case`` (bank 5 left unmirrored) fails
``bank orientation`` alone on it. The DEF of the segments ahead of the banks
fails ``bank chains``, the eight segment rules (0 flops each) and the cover
rule (4,976 flops on no chain).

Not run
-------

The clock tree, routing and sign-off of the stitched layout were not run
here. So neither the equivalence check nor setup and hold in shift mode is
checked on it, and the hold of the eight links out of the banks rests on the
flow's repairs and the shift-mode sign-off, neither of which was seen. The
place stage of the scratch session times no path into or out of a bank,
because the banks have no timing view there.
