Hand-off views of the closing run
=================================

The hand-off views were built from the closing run's databases (a clean
checkout of commit 01b8da0 after its ``make signoff``)::

   make handoff budgets

Each level's folder under ``build/handoff`` holds the final GDS, DEF,
database and netlist, the LEF, Liberty at the slow, typical and fast corners,
SPEF at SS and FF copied from that level's whole sign-off run, and the SDC of
both modes as the timer resolves them on the final layout. The top's LEF
carries its M9 supply pins at the 156 bumps, and its Liberty was written one
corner a session with that corner's bank views, from the SDC without its
driving cells. ``build/handoff/budgets`` holds the bank's budget set.

The top's slow view was checked against the port budgets, with the mean
clock insertion of the same session (479.6 ps late and 408.1 ps early for
``clk``, 133.5 and 116.7 ps for ``reg_clk``)::

   PASS port_budget_sm_inputs: 696 ports, worst sm_req1_addr[25], setup arc 24.4 ps against 90.4 (1000 - 400 - 479.6 - 30), margin +66.0 ps
   PASS port_budget_sm_outputs: 532 ports, worst sm_rsp0_data[87], clock-to-output arc 912.4 ps against 978.1 (1000 + 408.1 - 400 - 30), margin +65.7 ps
   PASS port_budget_link_inputs: 276 ports, worst link_req_credit, setup arc -64.7 ps against -9.6 (1000 - 500 - 479.6 - 30), margin +55.1 ps
   PASS port_budget_link_outputs: 358 ports, worst link_req_wdata[185], clock-to-output arc 856.1 ps against 878.1 (1000 + 408.1 - 500 - 30), margin +22.0 ps
   PASS port_budget_reg_inputs: 11 ports, worst reg_req, setup arc 511.5 ps against 2586.5 (5000 - 2250 - 133.5 - 30), margin +2074.9 ps
   PASS port_budget_reg_outputs: 33 ports, worst reg_ack, clock-to-output arc 894.5 ps against 2836.7 (5000 + 116.7 - 2250 - 30), margin +1942.3 ps

The 31 unread ``reg_wdata`` bits have no arc. Hold arcs were not checked, and
the view's arcs rest on the flow's extraction, not on sign-off's, whose clock
reads some 30 ps later (see "Flat timing of the closing run"). The top's
Liberty also leaves out the exceptions that name pins inside the block, such
as the cut through the banks' ``scan_in`` pins in functional mode.
