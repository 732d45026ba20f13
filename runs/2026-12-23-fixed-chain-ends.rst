==================================================================
Run record: chain ends, macro clock leaves and row-end straps (39, 40)
==================================================================

A build of commit 91cb6ea from a clean checkout on another machine (15
cores, 47 GB, empty build folder) took 2 h 24 min to its verdict and gave::

  SIGNOFF FAIL magdalena (not signed off): 27 passed;
  failed: crossings, electrical; open: routing

and ``make checks`` failed on ``RESULT ir_drop_vdd_pct 2.163 2.00 FAIL``.
The global placer's result differs between machines, and three results
rested on one placement. This record gives the cause and the fix of each,
and the runs that tried them. The rebuild is the "before" column of the
tables below.

Causes and fixes
================

Chain ends. The stitch ended each chain on the last flop of its band, so
the flop at each scan-out select followed the placement. The rebuild ended
five chains on ``clk`` flops and one on a ``tck`` flop, whose paths to
``host_dout`` failed ``unlisted/capture``, and two on output FIFO words,
which took ``host_dout[0]`` and ``host_dout[1]`` through the scan-out
select with no qualifier. The list of chain-end names in the sign-off
configuration matched nothing. The stitch now cuts the 181 ``host_clk``
flops into eight slices by height and ends every chain on its own slice,
behind a lockup latch, with the ``tck`` flops between the band and the
slice of the chain nearest them. The chain-end list, the capture bound on
the scan-out selects and the flow's false path through them are gone, and
``tck`` to ``host_clk`` is bounded like the other crossings. No segment
ends on a first synchronizer stage, so the ECO's swap step was removed.
``scripts/check_chains.tcl`` now fails a chain that does not end on
``host_clk`` and a lockup latch behind a first stage. Both rules failed as
they must: the first on run 38's database (seven chains), the second on a
database made by ``tests/cases/chain_stage_fault.tcl``. The change was
reviewed by reading (section 8 of the Magdalena-BF Design Review).

SRAM clock pins. The tree builder hung the tied ``A_CLK`` and
``A_BIST_CLK`` pins of two or four macros on one net of up to 480 um (ring1
and ring2 on one net 115 by 478 um), and put the two pins of ``auto_ram``,
``comb_ram``, ``ring1`` and ``work_ram`` on different leaves. The rebuild
read 0.391 ns at the fast corner against the macro Liberty's 0.38 ns, and
the new check read 0.419 ns on run 38's own database with the flow's
extraction. After the tree is built, ``A_BIST_CLK`` now rejoins
``A_CLK``'s net, a leaf left driving nothing is removed, and each macro
gets a ``sg13g2_buf_8`` just outside its pin edge that drives its two
clock pins alone. ``scripts/macro_clock_slew.tcl`` gives each pin's slew at
each corner in the clock branch report and fails under 20% of margin.

IR drop. The drop maps of runs 35 and 38 and of the rebuild have their
worst VDD tile at the corridor's east edge near y = 1,780 um. Along the
rails there, run 38's instance drops rise from 8.8 mV at the VDD strap at
x = 1,540.6 um to 20.5 mV at x = 1,608 um, where the corridor's rows end
at x = 1,614.2 um and the clock buffers ``clkbuf_leaf_173_u_core.gclk_pair``
and ``clkbuf_1_0__f_u_core.gclk_csm`` draw their peak current. Every row
end of the grid had such a one-sided feed, up to 74 um long for VDD and 36
um for VSS, so a placement that puts a strong driver at a row end loads it.
Every x at which rows with free sites end now gets its own VDD and VSS
TopMetal1 straps (section 12 of the Magdalena-BF Specification), and
``flow/pdn_trim.tcl`` keeps their via stacks only at the rows that end
beside them.

Routing limit. The specification's limits now take TopMetal2, the bond
pad layer, as the port layer and hold the signal wire on TopMetal1 and
TopMetal2 at zero, so the routing row left ``signoff/pending``.
``scripts/clock_layers.tcl`` holds the clock nets, which the sign-off's
figures do not count, to Metal5 and below. It passes on run 38's database
(1,997 routed clock nets) and failed as it must on a database in which
``tests/cases/clock_layer_fault.tcl`` moved the ``clk`` trunk to TopMetal1.

Run 39
======

Run 39 is ``make signoff THREADS=12`` on clean clones of the commits of
this change. Two earlier starts were stopped by hand: at commit b8dfb2e
the clock tree showed the split ``A_BIST_CLK`` leaves (fixed in e9b7739),
and the start at e9b7739 was stopped in synthesis when the review's fixes
landed (839644c). The third start, at 19:33 UTC from commit 839644c, was
moved to a30612e (testbench and documents only) at 19:49. Its clock tree
stopped at 19:44 on ``EST-0104`` (inconsistent parasitics), because the
lone ``A_BIST_CLK`` leaf had been destroyed through the database. Commit
130159d removes it with ``remove_buffers`` and moves the pin with the
timer's commands, and the run went on from the clock tree at 20:11. The
stitch gave chains of 1,060 and 1,061 flops with 9 lockup latches, every
chain ending on a command FIFO word of ``host_clk``. Each macro got its
leaf, and the placed check read 0.018 to 0.025 ns at the fast corner
(93.5% margin at the worst pin, 92.1% at the slow corner).

The global route ended at 20:59 with one unit of overflow on Metal4, in the
12 um gap between ``auto_ram`` and ``csm3`` (1,785.6 to 1,792.8 um, 1,418.4
to 1,425.6 um), on net ``_047638_`` from a NAND3 in the south band at
(2,016.6, 1,294.7) um to ``csm1_addr[5]`` in channel D at (2,021.7,
2,100.0) um. The route-exit step stops on overflow that its report lists,
so the stage stopped. The stage was then run three times more on run 39's
clock-tree database, with the grid changed in that database alone.

=======================================  ========  ============  ===============
Grid on run 39's clock-tree database     Overflow  Wire (um)     Metal4 capacity
=======================================  ========  ============  ===============
Row-end straps, a stack at every rail    1         6,769,886     750,065
No row-end straps                        0         6,650,409     763,343
Row-end straps, stacks at their rows     0         6,673,845     759,108
=======================================  ========  ============  ===============

A via stack at every rail took the tracks of the routing strips, the pin
channels and the corridor that the straps crossed. Commit 6a9fc39 keeps a
strap's stacks only at the rows that end beside it, and 6de4ce1 also
removes the rails that this leaves without a via (the VDD rails of the
west routing strip, on which the drop check had stopped on a placement of
6a9fc39).

Run 40
======

Run 40 is ``make layout THREADS=14`` on a clean clone of commit 6de4ce1,
started at 22:29 UTC, through the stream without the ECO. The floorplan
logged 14 row-end straps at 8 row ends, 6,150 via-stack shapes kept at
their row ends and 232 rails without a via removed. The stitch gave chains
of 1,060 and 1,061 flops with 9 lockup latches, each ending on a command
FIFO word of ``host_clk`` (``check_chains.tcl`` PASS on the clock-tree
database), and the clock tree gave each of the 12 macros its leaf, after
removing the lone ``A_BIST_CLK`` leaves of ``auto_ram``, ``comb_ram`` and
``work_ram``. After the tree's repair the estimate read setup +0.01 ns and
hold +0.08 ns. The global route had no overflow after its first route and
after each exit pass (6,694,416 um), and the detailed route ended at zero
violations. The project's checks on the routed database, the ECO and the
sign-off were not run in this session.

Not done
========

No ``make signoff`` of the changed flow has reached its verdict, so release
1.1 is not built: no sign-off run, release run, views or BIST simulation on
a database of this change, and no ECO on it. The IR figure at 1.25 times
the peak on a grid of this change rests on run 40 alone.
