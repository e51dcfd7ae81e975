=====================================
Function checks with the idle-bin run
=====================================

The partition's control mutant at rtl/pic_lane.sv line 120 (entry_valid_q
stuck at 1 in the read enable, so a lane reads its register files in cycles
without an entry) survived every earlier draw, because its only effect is read
power. The specification (Bin state) says that a lane reads its register files
once for each entry and at no other time.

The testbench cannot look inside the design, so the rule is checked at the
register files' pins. The register file's simulation model takes
``+idle_bin=N`` and fails an immediate assertion on any read of address N after
its first six edges, which a lane needs from a random start before the
registered reset reaches its entry register. The partition testbench, given the
same plusarg, leaves every entry of that bin out of the case (bins code
independently, so only that bin's words drop out) and drives the bin on
``entry_bin`` in reset and in every cycle without a valid entry. It fails if a
lane was never idle. One run was added, ``+test=random +seed=4
+idle_bin=85``. The design and the mutant draw are unchanged.

The check was seen to fail on the bad input: with line 120 changed by hand to
``1'b1 && advance`` in a copy of the RTL outside the project, the six earlier
runs passed and the new one stopped with::

    %Error: fakeregfile_128x64.sv:45: Assertion failed in
    pic_part_tb.dut.g_lane[0]...idle_read: read at address 85, the idle bin,
    which no entry of this run uses

The commands, from the project's root on commit f92890b, with three jobs::

    signoff run signoff/pic_part.toml --only lock,design,bench,coverage,mutants --out build/fn_part -j 3
    signoff run signoff/pic_top.toml --only lock,design,bench,coverage --out build/fn_top -j 3
    signoff run signoff/pic_part.toml --only gatesim --out build/gs_part -j 3

The gate-level run read the partition's synthesized and final netlists of the
release build of commit 2fa48ad, whose layout is the same byte for byte.

.. code-block:: text

   pic_part  PASS lock 2 of 2, design 14 of 14, bench 10 of 10, coverage 3 of 3, mutants 2 of 2
             all: 30 of 30 caught (2 others proved equivalent, 1 set aside)
             control: 20 of 20 caught
             94,control,caught,"test=random,seed=4,idle_bin=85","rtl/pic_lane.sv:120: ..."
   pic_part  PASS gatesim 14 of 14
   pic_top   PASS lock 2 of 2, design 14 of 14, bench 16 of 16, coverage 3 of 3

=========  ========================  ======  ======  ========  ========  ========
level      run                       runs    lines   branches  mutants   control
=========  ========================  ======  ======  ========  ========  ========
pic_part   function-2 P1, d4b45f9    6 of 6  100%    100%      30 of 30  19 of 20
pic_part   this record, f92890b      7 of 7  100%    100%      30 of 30  20 of 20
=========  ========================  ======  ======  ========  ========  ========

Open: a read in a frozen cycle whose entry register holds a valid entry is not
seen at the pins, since its address is a real bin. The lane's RTL assertion on
stalled cycles covers that case in RTL runs, but mutants are simulated without
assertions. The top's mutants were not run again, since its bench and RTL are
unchanged and the model's check is off without the plusarg.
