============================
Function checks, both levels
============================

The sign-off command's function checks (lock, design, bench, coverage and
mutants) ran at both levels on the RTL and benches of commit ec17077,
two cores each.

=========  ======  ==========  ======  ========  ===========  ===========
level      runs    bench time  lines   branches  mutants      control
=========  ======  ==========  ======  ========  ===========  ===========
pic_part   6 of 6  0.12 s      100%    100%      30 of 30     19 of 20
pic_top    12/12   18.4 s      100%    100%      29 of 30     20 of 20
=========  ======  ==========  ======  ========  ===========  ===========

The workload run gives ``entries_per_cycle`` 8.000 (32,768 entries in 4,096
handshake cycles, at most 66 writes outstanding) and the droop run a latency
of 4 cycles, with the stall released 4 edges after the alert falls.

Two mutants survive, and no port-level test within the time budget reaches
either:

- ``rtl/pic_lane.sv`` line 120, ``entry_valid_q`` stuck at 1 in the bin-state
  read enable. The read still happens only on edges where the read stage
  advances, and whatever an idle cycle reads is replaced or dropped before it
  is used, so only power changes.
- ``rtl/pic_cdc_status.sv`` line 63, bit 14 of POOL_USED stuck at 0. The bit
  is set only when a frame takes 16,384 pool chunks, about a million words or
  at least 258,000 cycles, which would take the top's bench time to about
  40 s.

Three survivors of the first draw got better tests: the partition's word
outputs are now checked to hold between transfers, the configuration's
crossing is checked through the write addresses with START taken at varied
hclk phases, and the arbiter's pointer is caught by the hold it causes, which
is a weak catch because the order of writes between lanes is free.

Earlier in the day the hreset run failed on a first access after hresetn
with no wait state. The bench read the bus's ready net in the same time step
in which it had changed the net's driver, so it looked at the data phase one
cycle late; it now reads the drivers, and the access shows its wait state.
