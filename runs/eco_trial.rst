ECO trial on the first routed database
======================================

The ECO stage as it stands from commit ecc8548 (flow/eco.tcl), run once by
hand on the first routed database (10_detail_route.odb of commit 06d6e31)
into a scratch folder, with eight threads. It was run to learn whether
routing the whole block again from the global routes avoids the failure of
the incremental route recorded in "Detailed route and ECO". The constraints
were those of commit 68de429, without the extra hold uncertainty at the
macros' clock pins. The result was not used for sign-off.

What it did:

::

    ECO: setup -0.081 ns (slow), hold -0.072 ns (fast), 0 routing violations
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 45 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 16 hold buffers.
    ECO: wires of 58318 nets destroyed, routing again from the global routes
    [INFO DRT-0199]   Number of violations = 10758.
    [INFO DRT-0199]   Number of violations = 2950.
    [INFO DRT-0199]   Number of violations = 2332.
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:24:06, elapsed time = 00:19:43
    Detailed route: 0 violations, 0 antenna rounds

Timing from the stage's own extraction afterwards (flow constraints, both
corners in one session):

::

    Slack clk_sample setup       0.082 ns  u_fragment_queue.u_odd_sram.u_macro/B_DOUT[18] -> u_fragment_queue.odd_read_data[18]$_DFF_P_/D
    worst slack min -0.00
    tns min -0.01

So the full reroute routed clean in about the time of the first detailed
route, and setup went from -0.081 to +0.082 ns. Hold, repaired to +0.051 ns
before the reroute, came back at about zero (TNS -0.01 ns): the new routes
moved hold by up to 0.05 ns on a few endpoints, which is the whole ECO hold
margin (ECO_HOLD_MARGIN, 0.05 ns). The run of commit ecc8548 keeps that
margin, with 0.10 ns more at the macros' clock pins from the flow's
constraints; a hold miss of a few picoseconds after the ECO's reroute is
therefore possible elsewhere. Sign-off was not run on this database.
