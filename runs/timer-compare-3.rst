==================================================
The router's timing against sign-off's, closed
==================================================

Commit 98ebaea, both levels built by the flow in the working build at 4
threads, then ``signoff run --only slack,electrical`` at each level (-j 2).
The endpoint tables were written by ``runs/timer-compare-3/endpoints.tcl``
(as in the working tree after that commit: parasitics read before the
constraints) and compared by ``runs/timer-compare-3/compare.py``.

Causes found
============

On the release 1.1 layouts (runs/signoff-release-4), with the router reading
sign-off's own parasitics, two causes remained beside the extraction of
runs/timer-compare-2:

- The router times the inputs of a gate that carry related signals as
  switching together and adds delay for it (``report_dcalc`` of
  ``_62403_`` A1 to Y, ``AO33x2_ASAP7_75t_L`` at SS: table 34.10 ps plus
  3.54 ps "Inputs that switch together"), which sign-off's timer does not.
  Over the partition's 300 worst setup endpoints this made the router 0.6
  to 14.7 ps worse; with the router's setting that times each input alone,
  within 0.25 ps. At FF it had no effect on the 300 worst hold endpoints.
- The router's extraction, even run by OpenROAD on the router's DEF, lacked
  the via resistances: the rules file and the technology LEF hold none, and
  sign-off sets the platform's via values on the cut layers before it
  extracts. Without them the partition's SPEF had sign-off's capacitance
  net for net but the clock nets' wire delays about half of sign-off's (3.2
  against 6.0 ps into ``clkbuf_leaf_35__11142_``), and the router read the
  worst setup path 4.0 ps better than sign-off. With them the flow's SPEF
  equals sign-off's SS parasitics byte for byte but the date line.
- At the top, the port budgets: the constraints' reference pin reads
  outputs from the reference register's early arrival in the router, 53 ps
  apart from sign-off at SS. The slow ECO sessions now count from the
  measured arrivals, which put the ports within 3.5 ps.
- The stock and sign-off's copies of the sequential Liberty files gave the
  same slacks on every endpoint compared.

Result
======

Router: its final database of each level, the flow's own SS parasitics
(``final_ss.spef`` of the partition, ``7_eco.spef`` of the top), the flow's
Liberty files and timer settings, and at the top at SS the measured port
reference, as in the slow ECO. Sign-off: an OpenSTA session on sign-off's
exported layout, parasitics and Liberty files of the same run, which gives
sign-off's reported worst paths (partition setup +44.47, hold +6.31; top
setup +22.53, hold +9.59).

=========  ======  ===========  ==================  ==========================
level      corner  endpoints    router minus        largest gap over the
                   in both      sign-off            router's worst 20
=========  ======  ===========  ==================  ==========================
pic_part   SS      299 of 300   -0.18 to +0.18 ps   0.13 ps
pic_part   FF      299 of 300   -0.08 to +0.10 ps   0.05 ps
pic_top    SS      710 of 713   -0.47 to +0.60 ps   0.58 ps
pic_top    FF      599 of 600   -0.10 to +0.24 ps   0.23 ps
=========  ======  ===========  ==================  ==========================

The 5 ps aim for the router's worst 20 is met at both levels on the tables
of the final layouts.

Sign-off's slack and electrical checks passed at both levels:

::

    pic_part  PASS electrical 13 of 13, PASS slack 36 of 36
              figures: setup_slack_ns=0.044473 hold_slack_ns=0.006315
    pic_top   PASS electrical 13 of 13, PASS slack 42 of 42
              figures: setup_slack_ns=0.022527 hold_slack_ns=0.009588

The router's last reports in the flow: partition setup +44.46 ps (slow ECO),
hold +8.37 ps (fast ECO); top setup +22.95 ps (sizing ECO), hold +9.58 ps
(fast ECO), with 8,890 cells new or changed in the fast ECO (6,252 hold
buffers in release 1.1).

Left open
=========

- The flow's ECO sessions read the constraints before the parasitics, so
  the reference register of a session that does not measure it (every
  partition session, the top's fast one) is chosen on the clock tree's
  cells alone. The partition's fast session therefore read its worst hold
  +8.37 ps at ``g_lane[0].u_lane.pack_bin[6]/SI`` where sign-off reads
  +6.30 ps at the input path into ``g_lane[1].u_lane.entry_bin_q[0]``; read
  after the parasitics, the router gives +6.29 ps. Reading the constraints
  again after each extraction is the fix; it was not run.
- No whole sign-off run was made of this layout: DRC, LVS, IR, equivalence
  and the project's own checks were not run on it, so release 1.1 stays
  the signed-off layout.
- Incremental builds: a stage run again whose outputs come out unchanged
  keeps their old dates, and make then finds the stage out of date again.
  A build from a clean checkout is not affected.
