Bank budgets
============

The bank partition ``rmc_bank`` is hardened once and placed eight times, so
its timing is closed against fixed budgets at its pins. The budgets follow
from the top's clock plan in the specification (Clocking). All figures are at
SS (0.63 V, 100 C) with the late derate, in picoseconds.

Clock latency
-------------

The bank is built to a clock insertion of 220 ps from its ``clk`` pin to every
flop and SRAM clock pin, with all of them within 15 ps of each other. The top
delivers the clock to the eight bank pins at 280 ps from its own pin, so bank
registers are clocked at 500 ps. The top clocks its own flops at 500 ps too.

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival from the top's clock pin
     - Window
   * - Bank clock pin
     - 280
     - 10 across the eight banks
   * - Bank flop or SRAM clock pin
     - 280 + 220 = 500
     - 15 inside the bank
   * - Top flop
     - 500
     - 20

The insertion to any sink is therefore 500 ps planned, under the limit of
595 ps, and the planned skew between a top flop and a bank flop is at most
10/2 + 15/2 + 20/2 = 22.5 ps.

Port budgets
------------

The specification (Clocking) gives the partition's port budgets in the frame
of its clock pin, where the pin sees the edge at 0 ps and the bank's registers
at 220 ps. Sign-off counts port delays from the mean clock arrival at the port
registers instead, so each figure is moved by the bank's insertion of 220 ps.

.. list-table::
   :header-rows: 1

   * - Budget
     - Clock pin frame
     - Port register frame
   * - inputs, max
     - 600
     - 380
   * - inputs, min
     - 200
     - -20
   * - outputs, max
     - 500
     - 1000 - (500 - 220) = 720
   * - outputs, min
     - -180
     - 40, held at 0

In the register frame the top's flops launch and capture at the same arrival
as the bank's registers. An inbound path is the top flop's clock-to-output time
and the spine route to the farthest bank row, about 340 ps, against the input
maximum of 380 ps. An outbound path has 690 ps down the spine to the top's
capture flop, against the output maximum of 720 ps. The bank keeps the rest of
the period, less the setup uncertainty of 30 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Input delay (min, max)
     - Output delay (min, max)
     - Left to the bank
   * - func
     - every port
     - -20, 380
     - 0, 720
     - 590 in, 250 out
   * - shift
     - every port
     - 0, 4000
     - 0, 4000
     - 5970

The scan ports take the same budgets as the others in the functional mode,
because the top drives and samples them from its spine flops too.

The input minimum of -20 ps lets a value from the top arrive up to 20 ps
before the bank's mean clock arrival, which covers the spread of the two
levels' trees and the shortest spine route. The bank pads its input paths
against it. The output minimum is held at 0, which is the tighter of the two,
because every bank output is driven from a register.

The bank's share of an outbound path is small, so every output register must
be placed at the pin edge. The two ``ready`` inputs pop the response queue
and the miss queue within the cycle, and the larger inbound share is for them.
Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output carries
4 fF. ``constraints/rmc_bank.sdc`` holds these figures for both modes.
