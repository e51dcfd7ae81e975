=====================================
The router's timer against sign-off's
=====================================

On the release layout (clean build of commit 2fa48ad, runs/signoff-release-2)
the router's last report, after the setup ECO, read +23.97 ps of setup at SS
in func mode, against sign-off's +31.39 ps. Both name the same worst endpoint,
u_walker.first_last/D from the input prim_data[114]. The difference was split
into its parts with router sessions on the flow's final database of the top,
in the setup of the ECO stages (the top's constraints with the reference pin
that they find, the partition by its slow timing view), reading either the
router's own extraction or sign-off's SS parasitics of that run.

=====================================================  ==========
session                                                worst
=====================================================  ==========
router, its own extraction                             +23.99 ps
router, its own extraction with sign-off's via         +23.99 ps
resistances set on the cut layers
router, its own extraction with -cc_model 10           +23.99 ps
-context_depth 5 -coupling_threshold 0.1
router, sign-off's SS parasitics                       +24.57 ps
sign-off (timing report of the run)                    +31.39 ps
=====================================================  ==========

Extraction
==========

From the same rules file, the router's extraction gives each net of the top a
total capacitance 16% above sign-off's at the median (4% at the 5th
percentile, 42% at the 95th) and 2% less resistance, over the 97,034 nets that
both name. The router's extraction settings that OpenROAD's command also takes
did not move it. On the worst path this costs only 0.6 ps, but the next
endpoints of the router's worst 20 read 8 to 13 ps worse (the chunk pointer's
next_chunk and grant_chunk) and 32 ps worse (the allocator's result_state)
than sign-off's. With sign-off's parasitics, 18 of the router's worst 20
agree with sign-off within 2.4 ps.

==============================================  =========  =========  =========
endpoint (setup, SS)                            sign-off   router,    router,
                                                           own RC     sign-off
                                                                      RC
==============================================  =========  =========  =========
u_walker.first_last/D                           +31.39     +23.99     +24.57
u_writer.u_master.u_data_gate.u_icg_region3     +48.17     +47.25     +45.82
/ENA
u_writer.u_pointer.grant_chunk[153]/D           +57.81     +44.64     +56.94
u_writer.u_pointer.next_chunk[30]/D             +61.81     +51.46     +60.99
u_writer.u_pointer.next_chunk[16]/D             +60.44     +52.99     +60.34
u_writer.g_lane[1].u_alloc.result_state[19]/D   +91.25     +59.08     +68.05
==============================================  =========  =========  =========

Timer
=====

On sign-off's parasitics the worst path still differs by 6.8 ps. The router
takes the input budget from u_writer.u_queue.g_side[6].value[23], whose late
clock arrival is 511.3 ps, and sign-off from u_writer.u_queue.g_side[80]
.value[18] at 508.9 ps, 2.4 ps apart. On an earlier layout the two picks
differed because the router's mean arrival counts the memories' clock pins
(runs/reference-1); that was not checked again on this one. One gate on
the path, _089386_ (OA331x1_ASAP7_75t_SL, input A1), takes 39.4 ps in the
router against 35.8 ps in sign-off's report at the same input slew (20.9 ps)
and load (0.64 fF), and the other stages add 0.7 ps. The capture side agrees
within 0.3 ps. The allocator's result_state[19] reads 23.2 ps worse in the
router even on sign-off's parasitics, and its cause was not found.

The router is pessimistic on every endpoint compared, so no path that it
passes fails sign-off, but its repairs aim at the wrong paths: on its own
parasitics its worst 20 differ from sign-off's by up to 32 ps, against the
5 ps asked for. Matching sign-off's extraction would need either a router
extraction that agrees with sign-off's or sign-off's extractor in the flow,
and neither was tried.
