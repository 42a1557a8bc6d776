Hand-off views of the closing run
=================================

The hand-off views were built from the closing run's databases (a clean
checkout of commit eaa44f0, release 1.6, after its ``make signoff``; the
top's from its ECO stage)::

   make handoff budgets

Each level's folder under ``build/handoff`` holds the final GDS, DEF,
database and netlist, the LEF, Liberty at the slow, typical and fast corners,
SPEF at SS and FF copied from that level's whole sign-off run, and the SDC of
both modes as the timer resolves them on the final layout. The top's LEF
carries its M9 supply pins at the 156 bumps, and its Liberty was written one
corner a session with that corner's bank views, from the SDC without its
driving cells. ``build/handoff/budgets`` holds the bank's budget set.

The top's slow view was checked against the port budgets, with the mean
clock insertion of the same session (524.6 ps late and 441.3 ps early for
``clk``, 142.4 and 124.9 ps for ``reg_clk``)::

   PASS port_budget_sm_inputs: 696 ports, worst sm_req0_addr[41], setup arc 2.3 ps against 45.4 (1000 - 400 - 524.6 - 30), margin +43.1 ps
   PASS port_budget_sm_outputs: 532 ports, worst sm_req1_ready, clock-to-output arc 929.7 ps against 1011.3 (1000 + 441.3 - 400 - 30), margin +81.6 ps
   PASS port_budget_link_inputs: 276 ports, worst link_req_credit, setup arc -80.8 ps against -54.6 (1000 - 500 - 524.6 - 30), margin +26.1 ps
   PASS port_budget_link_outputs: 358 ports, worst link_req_valid, clock-to-output arc 819.2 ps against 911.3 (1000 + 441.3 - 500 - 30), margin +92.1 ps
   PASS port_budget_reg_inputs: 19 ports, worst reg_req, setup arc 444.9 ps against 2577.6 (5000 - 2250 - 142.4 - 30), margin +2132.7 ps
   PASS port_budget_reg_outputs: 33 ports, worst reg_ack, clock-to-output arc 671.6 ps against 2844.9 (5000 + 124.9 - 2250 - 30), margin +2173.3 ps

The link inputs keep the least margin, at ``link_req_credit``, the start of
the top's worst sign-off path. The views of release 1.5 (commit 1b32ba3)
gave the same margins, within 0.1 ps. The views of release 1.4 (commit 3c3d753)
gave the SM inputs +45.7 ps, the link inputs +41.4 ps and the link outputs
+78.2 ps, and those of release 1.3 (commit 053f6f9) the same margins at the
SM and link ports. The views of release 1.2 (commit
bd47be9) gave the link inputs +40.1 ps, the link outputs +69.6 ps and the SM
inputs +62.2 ps, and those of release 1.1 (commit b7add0c) the link inputs
+49.0 ps, with the clock 45 ps earlier at the top flops. The port registers were not moved
to their edges (run record "Top: a clock tree that both extractions read
alike", trial 15), so the flow still holds the SM and link outputs' budgets
80 ps tighter.

The 23 unread ``reg_wdata`` bits have no arc. Hold arcs were not checked. The
view's arcs rest on the flow's final parasitics, which the flow now extracts
as sign-off does. The top's
Liberty also leaves out the exceptions that name pins inside the block, such
as the cut through the banks' ``scan_in`` pins in functional mode.
