Hand-off views of the closing run
=================================

The hand-off views were built from the closing run's databases (a clean
checkout of commit ce714c0 after its ``make signoff``)::

   make handoff budgets

Each level's folder under ``build/handoff`` holds the final GDS, DEF,
database and netlist, the LEF, Liberty at the slow, typical and fast corners,
SPEF at SS and FF copied from that level's whole sign-off run, and the SDC of
both modes as the timer resolves them on the final layout. The top's LEF
carries its M9 supply pins at the 156 bumps, and its Liberty was written one
corner a session with that corner's bank views, from the SDC without its
driving cells. ``build/handoff/budgets`` holds the bank's budget set.

The top's slow view was checked against the port budgets, with the mean
clock insertion of the same session (478.4 ps late and 410.5 ps early for
``clk``, 131.3 and 114.8 ps for ``reg_clk``)::

   PASS port_budget_sm_inputs: 696 ports, worst sm_req0_addr[15], setup arc -13.0 ps against 91.6 (1000 - 400 - 478.4 - 30), margin +104.6 ps
   PASS port_budget_sm_outputs: 532 ports, worst sm_rsp0_data[58], clock-to-output arc 912.3 ps against 980.5 (1000 + 410.5 - 400 - 30), margin +68.3 ps
   PASS port_budget_link_inputs: 276 ports, worst link_fill_data[175], setup arc -72.8 ps against -8.4 (1000 - 500 - 478.4 - 30), margin +64.3 ps
   PASS port_budget_link_outputs: 358 ports, worst link_req_addr[4], clock-to-output arc 829.0 ps against 880.5 (1000 + 410.5 - 500 - 30), margin +51.5 ps
   PASS port_budget_reg_inputs: 11 ports, worst reg_req, setup arc 590.0 ps against 2588.7 (5000 - 2250 - 131.3 - 30), margin +1998.7 ps
   PASS port_budget_reg_outputs: 33 ports, worst reg_ack, clock-to-output arc 938.7 ps against 2834.8 (5000 + 114.8 - 2250 - 30), margin +1896.1 ps

The views of the previous closing run (commit 01b8da0) gave the link
outputs +22.0 ps.

The 31 unread ``reg_wdata`` bits have no arc. Hold arcs were not checked, and
the view's arcs rest on the flow's extraction, not on sign-off's, which
reads the trunk's wide wires at the minimum width (see "Top clock at the
partition pins"). Flat timing reads the same link outputs short of their
budget, since there the budget counts from a bank flop (see "Flat timing of
the closing run"). The top's
Liberty also leaves out the exceptions that name pins inside the block, such
as the cut through the banks' ``scan_in`` pins in functional mode.
