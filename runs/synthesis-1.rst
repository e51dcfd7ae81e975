============================
First synthesis, both levels
============================

Synthesis at the SS corner with the project's constraints (833.3 ps, 5%
derates, LVT, RVT and SLVT offered) on the RTL of commits 4e51df7 (partition)
and cd569a9 (top), with the partition as a black box at the top.

=========  =======  =========  ==========  ======  ======  ===============
level      cells    registers  area (um2)  gates   SLVT    layout estimate
=========  =======  =========  ==========  ======  ======  ===============
pic_part   43,679   9,861      11,991.5    2       8.6%    met, 8 ps spare
pic_top    54,602   23,931     15,886.1    226     2.1%    missed by 7 ps
=========  =======  =========  ==========  ======  ======  ===============

The areas include the macros, and gates counts the clock gates. Both netlists were proved equal to their RTL by
the equivalence checker. A first attempt on the partition came back not
equivalent because the RTL had changed between synthesis and the reference;
the matched pair passed.

The partition at ``LANES = 1`` synthesized to 22,114 cells, so ``LANES = 2``
stays: 43,679 is nearer the planned 60,000. The top is larger than its
planned 30,000 because the write queue's side band, the slices' word buffers
and beats, and the AXI data registers are flip-flops (about 47,000 cells and
20,000 registers in the output path). The specification's sizes were
corrected from these counts.

Runs of the partition at tighter periods (773.3 and 713.3 ps) still met, with
44,355 and 44,956 cells and 11.2% and 16.5% SLVT, so the match stage has at
least 120 ps of margin before layout. The worst paths run from the match
stage's inputs to the pack stage's window register, 18 cells deep.

Open after this run: the tool chose RVT for most cells (74% in the partition,
94% at the top), so LVT is not yet the base that the specification describes,
and the top's estimate misses on the AXI write-strobe outputs, where one
register drives eight ports.
