Bank placement at full size
===========================

.. image:: rmc_bank_place.png

The full bank (``MSHR_ENTRIES`` = 24, RTL of the commit with the bank's first
timing changes) ran from synthesis through detailed placement, the placement
checks and the equivalence proof in 18 s on 4 threads::

   make ci-bank-flow rmc_bank_PARAMETERS=MSHR_ENTRIES=24

Timing is at SS with 5% derates on cells and nets, 10% on the SRAMs and
30/8 ps of uncertainty, on estimated wires and ideal clocks. The SRAM views
are typical only, so every figure here is an estimate.

Outline
-------

The core is 122.90 x 125.55 um (die 125.06 x 127.71 um), set by the row of
data arrays in width and by the synthesized area at 54% in height. The four
data arrays stand in one row on the north edge, each pair facing a channel of
20 um, and the four tag arrays stand in one row in the middle of the south
band. Every pin is on the east edge: the data buses beside the data arrays,
the control ports below them and ``clk`` at mid-height on M6.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells and macros over the core
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - floorplan (synthesized netlist)
     - 53.9%
     -
     -
     -
   * - scan swap (4,479 flops)
     - 56.0%
     -
     -
     -
   * - placement repair
     -
     - +52.9
     - 0
     - +28.7
   * - detailed placement
     -
     - +31.2
     - 0
     -
   * - repair on legal places
     - 57.4%
     - +58.4
     - 0
     - +27.1

Port buffering added 365 input and 362 output buffers, and design repair
mended 2 slew violations. Timing repair found setup met by 4.4 ps at
``scan_out`` and widened the margin to 52.9 ps, mostly by sizing and Vt
swaps (3,567 cells changed, 120 buffers in for 117 out). Legalizing then moved
cells by 0.9 um on average and 38.4 um at most, which cost an output path
22 ps::

   Startpoint: u_rspq.out_data[175]$_DFF_P_
   Endpoint: rsp_data[175] (output port clocked by clk)
   rsp_data[175] (output)   250.00  218.83   31.17 (MET)

Because the bank keeps only 250 ps of an outbound path, the flow now repairs
setup once more on the legal places, which brought the worst slack back to
+58.4 ps. The worst path is now the end of the scan chain::

   Startpoint: fill_stage_data[113]$_DFF_P_
   Endpoint: scan_out (output port clocked by clk)
      71.9   71.9 ^ fill_stage_data[113]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      24.1   96.0 ^ load_slew3282/Y (BUFx3_ASAP7_75t_SL)
      13.7  109.8 v _18707_/Y (INVx6_ASAP7_75t_SL)
      57.6  167.4 ^ rebuffer3298/Y (INVx4_ASAP7_75t_SL)
      23.8  191.2 ^ output3221/Y (BUFx6f_ASAP7_75t_SL)
   -720.0  250.0   output external delay
              58.4   slack (MET)

The worst internal path ends at ``u_lookup.previous_hits_d[0]`` with 59.3 ps.
No slew, capacitance or fanout limit is broken. The placed netlist holds
19,343 cells, 17,840 of them logic cells without buffers and ties, and 5.6% of
all cells are SLVT.

Power grid
----------

The grid has rails on M1 and M2, M5 straps north to south over the whole core
and M6 straps east to west, which are the bank's supply pins. A static drop
analysis on the placed bank, with 0.2 activity on the inputs, the SRAMs at
the specification's power (3.0 and 0.8 mW) and every M6 strap fed as the
top's M7 will feed it, found the worst drop in the channel between the tag
arrays, where buffers crowd beside the arrays' pins:

.. list-table::
   :header-rows: 1

   * - M5 strap pitch
     - Power
     - VDD drop
     - VSS drop
   * - 5.4 um
     - 24.8 mW
     - 0.95%
     - 0.96%
   * - 2.7 um
     - 24.8 mW
     - 0.48%
     - 0.56%

The first grid left almost nothing of the bank's 1.0% share, so the M5 pitch
was halved, which takes 9% of the M5 tracks. These are estimates on placed
wires with a guessed activity, and sign-off's analysis on the routed bank
with the workload's activity decides.

Checks
------

The placed bank has no unconstrained end, no constraint name that matches
nothing, no illegal macro and no supply pin off its net. Each check was seen
to fail once on a bad input: an input with its delay removed (``req_valid``),
a query of a port that does not exist, a data array moved onto its neighbour
and left unfixed, and a tap with its VDD pin taken off the net.

The equivalence proof of the placed netlist against the RTL, with
``scan_en`` held at 0 and ``scan_out`` taken off both sides, compared 1,536
points and found no difference in 4.1 s. With one AND2 of a copy of the
netlist changed to an OR2 it reported the design not equivalent.

An early sign-off run on the placed DEF, with the bank's port budgets
(doc/budgets.rst), passed the lock, tap, exception, constrained and SDC
checks in both modes.

Not run or not clean
--------------------

The clock tree, routing, extraction, the fast corner and the shift mode's
timing are not run at this stage, and the scan enable is left free in the
flow. The power grid is connected, but 109 vias between the M4 supply bars of
the SRAMs and M5 straps that overhang a macro edge were not placed. The RTL's
default of ``MSHR_ENTRIES`` is still 16, so the size is set on make's command
line.
