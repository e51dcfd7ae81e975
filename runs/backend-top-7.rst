==========================================================
Top layout 7: tightened partition, and setup after hold
==========================================================

Both levels were laid out again with the partition budgets of runs/budgets-1
(commit 04b52ad). The partition's route needed its second detailed-route
call, as that record says. The top was laid out with the flow unchanged. Its
clock tree check passed at both corners:

.. code-block:: text

   clock check SS: 544 groups, sinks from 473.5 to 543.0 ps, skew 69.5 ps (limit 120.0), latest 543.0 ps (limit 650.0)
   clock check FF: 544 groups, sinks from 307.4 to 348.0 ps, skew 40.6 ps (limit 120.0), latest 348.0 ps (limit 650.0)

The router's timer read +38.8 ps setup at SS after the slow ECO and +10.0 ps
hold at FF after the fast one, with no router violation. Sign-off's slack
check on the finished top failed one endpoint:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 956 s
         fail setup/func/SS: -0.033216 ns (at least 0), prim_data[108] to u_walker.first_last$_DFFE_PP_/D; 1 of 52090 endpoints miss
   figures: period_ns=0.8333 setup_slack_ns=-0.033216 hold_slack_ns=0.008546

Diagnosis
=========

The path starts at the port with its 300 ps budget, counted from the
reference register's late arrival (512.9 ps), and passes four hold buffers
(hold25211, hold22669, hold36368, hold36369, about 130 ps) ahead of the
port's input buffer, which feeds four endpoints. Three of the four buffers
were added by the fast ECO, which repairs hold at FF in a session that
loads only that corner, so the slow path's slack is not in its view. It
inserted 5,895 hold buffers on this layout.

The first guess was the port reference, which the ECO takes from the
constraints' own pin. Two trial ECOs measured it as sign-off does, one in
the slow session alone and one in both. The slow session then counted from
u_walker.entry[803] (late 511.7 ps) and still read +38.8 ps, so the
reference was not the cause, and neither trial was kept.

Fix
===

The fast ECO now writes 7_2_eco_fast, and a third ECO session at SS follows
it, which repairs setup with no buffer added or removed (commit 1f64de7), so
that the hold buffers stay. On the same routed top:

.. code-block:: text

   worst slack max -28.99
   eco: 5 cells new or changed, 7 nets to route again, 0 of them for router violations
   worst slack max 11.25
   worst slack min 22.59

==========================  ===================  ===================
figure                      before               after
==========================  ===================  ===================
setup SS, router            +38.8 ps (slow ECO)  +11.3 ps (last ECO)
setup func SS, sign-off     -33.2 ps             +4.9 ps
hold, sign-off              +8.5 ps              +8.5 ps
endpoints missing setup     1                    0
==========================  ===================  ===================

The after column is sign-off's slack and electrical checks (both passed) on
the layout of this fix, rebuilt from the same routed top. The router's last
figure is 6.4 ps above sign-off's on this path, so the ECO's 5 ps setup
margin did not cover the difference in full. Setup at SS keeps 4.9 ps, the
thinnest figure of the release.
