===================================================
Function checks with beat arbitration in two levels
===================================================

The sign-off command's function checks (lock, design, bench, coverage and
mutants) ran at both levels on the RTL of commit d4b45f9, the one with beat
arbitration in two levels, with three jobs each. The partition ran once, and
its bench was not changed afterwards. The top ran three times as its bench was
finished, and each run emptied the folder of the one before.

The commands, from the project's root, were::

    signoff run signoff/pic_part.toml --only lock,design,bench,coverage,mutants --out build/fn_part -j 3
    signoff run signoff/pic_top.toml --only lock,design,bench,coverage,mutants --out build/fn_top -j 3

=====  ========  ===============  ============================================
run    level     folder           bench
=====  ========  ===============  ============================================
P1     pic_part  build/fn_part    as committed
T1     pic_top   build/fn_top     with the unfinished change as found
T2     pic_top   build/fn_top     checker fixes
T3     pic_top   build/fn_top     check of primitive progress added
=====  ========  ===============  ============================================

Every check passed in every run, and each ended in SIGNOFF PARTIAL because
the other groups were left out. The figures below are those of P1 and T3,
which build/fn_part and build/fn_top now hold.

Partition (P1)
==============

==============  ====================================================
runs            6 of 6 pass
bench time      0.11 s (rtl_simulation_s)
lines           100% (254 of 254)
branches        100% (113 of 113)
mutants         30 of 30 caught, 2 more proved equivalent, 1 set aside
control         19 of 20 caught (95%, bar 70%)
longest run     4,846 cycles (escapes), 3,480 edges with hold_req
==============  ====================================================

Seven mutants were set aside by rule and redrawn (scan mode, idle RAM pins or
unused reads). One control mutant survived::

    survivor 94 (control): rtl/pic_lane.sv:120: g_lane[0].u_lane.entry_valid_q
    stuck at 1 in 'entry_valid_q && advance', in the logic of g_lane[0].u_lane.bank_read

Top (T3)
========

==================================  =====================================================
runs                                12 of 12 pass
bench time                          15.2 s (rtl_simulation_s), 6.9 s of it the pool run
lines                               100% (955 of 955)
branches                            100% (430 of 430)
mutants                             30 of 30 caught, 1 more proved equivalent
control                             20 of 20 caught (100%, bar 70%)
entries_per_cycle                   8.000 (32,768 entries, 4,096 primitives, 4,096 cycles)
workload writes                     4,180, at most 66 outstanding, 14 refused edges
droop_latency_cycles                4, released 4 edges after the alert fell
long frame (pool run)               81,000 primitives, 1,050,160 words, 16,392 pool links
command outcomes, all 12 runs       287 taken, 50 refused at the bus, 61 dropped by a core
                                    reset, 8 taken before a core reset, 0 refused by the
                                    core, 0 lost, 0 undecided
==================================  =====================================================

T1 gave the same coverage and mutant figures with 11.9 s of bench time. The
bench time grew from T1 to T3 with the load from other runs on the machine,
not with the bench, whose runs simulate the same cycles.

Before and after
================

=========  ====================  ======  ==========  =====  ========  ========  =======
level      run                   runs    bench time  lines  branches  mutants   control
=========  ====================  ======  ==========  =====  ========  ========  =======
pic_part   function-1, ec17077   6 of 6  0.12 s      100%   100%      30 of 30  19 of 20
pic_part   P1, d4b45f9           6 of 6  0.11 s      100%   100%      30 of 30  19 of 20
pic_top    function-1, ec17077   12/12   18.4 s      100%   100%      29 of 30  20 of 20
pic_top    T3, d4b45f9           12/12   15.2 s      100%   100%      30 of 30  20 of 20
=========  ====================  ======  ==========  =====  ========  ========  =======

The survivor of function-1 at the top, bit 14 of POOL_USED stuck at 0
(rtl/pic_cdc_status.sv line 63), was drawn again and is caught by the pool
run. The lane's read-enable survivor is drawn again at the partition and
still survives.

Changes to the top's testbench
==============================

The pool run ends with a frame that takes 16,392 pool chunks, so that POOL_USED
reaches bit 14. Each primitive covers tiles 0 to 3 and 32 to 35, one in every
lane, with indices 256 apart, so every index is an escape. The bench packs the
expected list itself. The responder does not keep the million words. It
stores the first chunks and the links word by word and keeps a weighted sum
and a word count for each pool chunk. The check walks every link chain and
compares each chunk's sum and count, the total of words written, POOL_USED,
EMPTY_BOXES and POOL_OVERFLOW. A chunk with a wrong sum was taken as the end
of its chain, which then reported a false extra link. The walk now goes on
past it and reports the first wrong chunk of each tile once.

A passive monitor of the AHB-Lite ports judges every command of every run.
A command that the register file sends must show its effect (FRAME_OPEN for
START, FLUSHING for FLUSH) or REFUSED at the first STATUS read with BUSY
clear, and one that it refuses must show REFUSED at the next STATUS read. A
command whose outcome the ports cannot show fails the run. A command written
while an earlier one was still unjudged was reported as lost, although the
earlier one may have been acknowledged unseen, so it is now reported as
undecided, which still fails. Refusals by the core and drops by a core reset
are now counted apart, by the time of the last core reset.

The flush run adds 24 empty frames in which the last write response is held
and released at a swept point, and a second FLUSH is written across DONE. All
24 were refused at the bus and the lists and counters were unchanged. The
responder got a limit on the responses it gives, for this sweep.

In T2, mutant 11 (rtl/pic_ahb_regs.sv line 58, access_write stuck at 0) was
listed as hung. No START reached the core, the evenq run waited for the 200 us
watchdog, and the mutant run's 10 s CPU limit came first. A frame whose
primitives are not taken for 20,000 cycles now fails at once, and in T3 the
same mutant is caught at 16.8 us.

Each new check was seen to fail on a fault planted in a copy of the RTL
outside the project (not in the draw):

====================================================  ============================================
fault                                                 result
====================================================  ============================================
a command dropped by a core reset sets no REFUSED     core_reset run fails, the monitor reports 15
                                                      STARTs as lost
bit 0 of every data word flipped in pool chunks with  pool run fails, 8 tiles with a wrong chunk
address bit 23 set                                    sum from list chunk 392 or 393 on
access_write stuck at 0                               evenq and workload runs fail after 20,000
                                                      cycles with no primitive taken
====================================================  ============================================

Open
====

Partition survivor 94 (rtl/pic_lane.sv line 120, entry_valid_q stuck at 1 in
the bin-state read enable) has no better test. The mutant reads the SRAM on
idle cycles only. A read's data is taken at the next advancing edge and used
only by a valid entry, and an idle cycle's state is never forwarded or written
back, so no port changes. The read enable itself can only be seen inside the
design, which the bench may not reach (design check bench/inside). The
sign-off did not set the mutant aside either, and its spread check ended
with "Output 0 of miter "spread" was asserted in frame 0". The specification
says when the bin state is not accessed (under a stall) but not that an idle
cycle leaves the read port alone. The bars are met with it (19 of 20).

The core's own refusal of a command was reached in no run (0 refused by the
core). FLUSHING and FRAME_OPEN change on the same core edge and cross through
equal synchronizers, so in zero-delay simulation the register file never
sends a FLUSH into the end of a frame, and its rules keep a START out of an
open frame in any case. The outcome "a FLUSH as DONE is set" in the interface
specification ("Chimaera-PIC interface", Requests that meet) is therefore
unchecked at the ports, although coverage counts its assignments.

POOL_USED bits 15 to 23 are unchecked. Bit 15 alone would need 32,768 pool
chunks, which doubles the pool run.

The gate-level runs were not made here. The pool run is about 271,000 core
cycles, the longest of the bench, and its time on the netlists is not known.
