=========================================================
Run record: make signoff from a clean checkout (run 32)
=========================================================

Run 32 is ``make signoff THREADS=14`` on a clean clone of commit db155a0
with an empty ``build/`` (flow variant ``base``, ECO variant ``base_eco``),
on a machine other than run 31's, started at 16:24 UTC. Before the run
reached them, two files of the clone were replaced by those of commit
c1c25f9: the ``Makefile``, whose check targets would otherwise have
started every ECO pass again after the sign-off run, and the crossing list
of chain ends in ``signoff/magdalena.toml``, because this placement
stitched differently from run 31's.

Times
=====

The following table gives the wall-clock time of each step.

=====================================  ===========  ==========
Step                                   Finished     Minutes
=====================================  ===========  ==========
Synthesis to detailed placement        16:33        9
Clock tree and branch balance          16:36        3
Global route, repair and antennas      17:02        26
Detailed route, fill, final report     17:55        53
Scan ECO and three ECO passes          19:54        119
Final report and stream of the ECO     20:06        12
Seal ring, fill and density layout     20:11        5
Sign-off run (``-j 12``)               21:26        75
=====================================  ===========  ==========

Layout took 91 minutes against run 31's 30 on the earlier machine with the
same scripts. The global route stage (26 against 11 minutes) and the
detailed route (47 against 13) account for it. The detailed route needed
24 iterations to reach zero violations, where run 31 needed three, the
last four markers being Metal4 shorts. Each ECO route takes 27 to 32
minutes whatever its net count (1,361, 210 and 79 nets), because the
router prepares pin access for the whole chip each time.

Layout
======

Global routing ended with zero overflow, and both passes of
``flow/route_exits.tcl`` found none. The repair on global-route parasitics
gave setup +0.001 ns (85 cells resized, 32 buffers) and stopped short of
the hold margin at -0.021 ns on ``csm3_addr[7]`` (RSZ-0064), which the ECO
repairs. Antenna repair went from 332 nets to none in five rounds, and the
detailed route ended with zero violations and no antenna net::

  Metal2 1,490,948 um  Metal3 2,043,534 um  Metal4 971,056 um
  Metal5 804,424 um    TopMetal1 0          TopMetal2 0
  vias 521,700

The scan ECO moved no first stage of a synchronizer, since none stood
ahead of a lockup latch in this stitch. The chain check on its database
passes: 8,486 flops in eight chains of 1,060 and 1,061, two lockup
latches (``doc/test.rst``, section 4.3).

The branch latencies at the slow corner after the tree, before and after
balancing, are given in the following table, with the number of
``sg13g2_buf_4`` stages that ``flow/clock_balance.tcl`` placed on each
branch (the free branch takes one chain on each of its two top nets).

==========  ===========  ===========  ===========  ======
Branch      Mean before  Mean after   Latest after Stages
==========  ===========  ===========  ===========  ======
auto        2.436        3.171        3.214        7
bins        3.213        3.190        3.323        1
bist        2.924        3.162        3.173        3
capture     2.968        3.207        3.365        3
comb        2.683        3.176        3.184        5
csm         3.016        3.243        3.474        3
decimator   2.655        3.130        3.185        5
frame       2.827        3.173        3.380        4
pair        3.179        3.161        3.800        1
ring        2.795        3.147        3.289        4
work        2.423        3.151        3.159        7
registers   2.778        3.127        3.215        4
free        2.074        3.204        3.312        18
==========  ===========  ===========  ===========  ======

Finding L8 stays open: the pair branch's latest register lies 0.64 ns
behind its mean, and every other branch is delayed to the latest mean.

ECO
===

The repair's own figures in each pass, on the extraction of that pass's
input (setup at the slow corner, hold at the worse of slow and fast), are
given in the following table.

====  =======  ====================  ====================
Pass  Mode     Before (setup/hold)   Repaired
====  =======  ====================  ====================
1     func     -2.825 / -0.027       +0.001 / +0.082
1     shift    +7.855 / -2.389       +7.855 / +0.083
1     capture  -0.030 / -0.021       +0.089 / +0.083
1     bist     -0.121 / -0.225       +0.089 / +0.083
2     func     -0.427 / +0.022       +0.002 / +0.081
2     shift    +7.698 / -0.076       +7.698 / +0.081
2     capture  +0.016 / +0.081       +0.016 / +0.081
2     bist     +0.016 / -0.081       +0.016 / +0.081
3     func     -1.774 / +0.023       +0.001 / +0.081
3     shift    +7.693 / +0.081       +7.693 / +0.081
3     capture  -0.004 / +0.081       +0.005 / +0.081
3     bist     +0.005 / -0.083       +0.005 / +0.081
====  =======  ====================  ====================

Pass 1 gave 362 long-wire drivers and 89 macro inputs a buffer in func and
moved four BIST clock pins onto their functional leaf; passes 2 and 3
added 41 and 25 long-wire buffers and 8 and 4 macro-input buffers. The
func setup of -1.774 ns before pass 3 lay on nets that pass 2's route had
detoured, and the long-wire buffers of pass 3 took it out. Every route
ended at zero violations and zero antenna nets.

Sign-off
========

The sign-off command ran from 20:11 to 21:26 and gave::

  SIGNOFF FAIL magdalena (not signed off): 24 passed; failed: crossings,
  slack, clocks; open: routing, electrical

The verdict came 5 hours 2 minutes after the start of ``make signoff``.
Two of the three failures are rows of ``signoff/pending`` under which
nothing fails any more (``nothing fails under the pending row``): slack
passes 75 of its 75 items and crossings 17 of 17, with the chain ends of
this stitch. Both rows were removed. The figures of the timing checks,
all with 5% OCV on the command's own extraction, are given in the
following table (ns, no endpoint negative, TNS 0 everywhere).

=======  ===========  ===========  ===========  ===========  ===========  ===========
Mode     Setup slow   Setup typ    Setup fast   Hold slow    Hold typ     Hold fast
=======  ===========  ===========  ===========  ===========  ===========  ===========
func     +0.002       +3.313       +4.145       +0.237       +0.120       +0.045
bist     +0.002       +3.313       +4.145       +0.237       +0.120       +0.045
capture  +0.002       +3.313       +4.145       +0.237       +0.154       +0.084
shift    +7.697       +11.762      +13.819      +0.237       +0.150       +0.068
=======  ===========  ===========  ===========  ===========  ===========  ===========

The worst setup path runs from ``u_pair_engine.result_sweep[0]`` to
``csm0_addr[4]`` and the worst hold ends at ``A_DIN[62]`` of ``auto_ram``
(``2026-12-22-signoff/worst_paths.txt`` gives the worst path of each mode).

The new failure is clock-pin slew::

  fail slew/func/typ_1p20V_25C: 218.7 ps (at most 150),
       u_core.u_bin_lo.rdata[46]$_DFFE_PP_/CLK; 4 of 8513 pins over

The four pins are the read registers ``rdata[43]`` to ``rdata[46]`` of
``bin_lo`` at about (936, 2136) um. Their leaf
``clknet_5_25__leaf_u_core.gclk_bins_regs`` is driven by a
``sg13g2_buf_16`` at (1192, 2423) um, beside the root cluster, so the
leaf wire is about 500 um long. ``flow/eco_clock.tcl`` splits clock buffers
by fanout and buffers registers left on trunk nets, but does not yet give a
long leaf a buffer beside its sinks, which is the fix that follows.

Electrical stays open with 18 pins over the slew limit at the slow corner
(worst ``wire11545/A`` at 3.138 ns against 2.507 ns, on the net of the
fanout buffer ``fanout16679``, 496.5 fF against 300 fF, which reaches scan
flops of the decimator) and the scan-enable fanout buffer ``fanout16688``
(460.8 fF) in shift and capture. The BIST pins of the SRAMs, the worst
pins of run 28, are no longer over. Routing passes 5 of 6 items, the
``top_layer`` item counting the ports of the 49 pad nets, which are their
bond pads on TopMetal2.

Every other check passed: DRC with density (no marker; 859 markers inside
the bond pad and I/O cell black boxes are not counted; the kit's extra
rules were not run), LVS (28 of 28), IR (0.64%, 7.7 mV at
the workload's power), power (95.6 mW over the workload), antenna,
crossings, bench (hop 59,428 cycles, BIST 5,129), gate-level simulation
(14 of 14), equivalence (6 of 6), coverage (99.96% of lines, 99.56% of
branches), mutants (90%, 95% in control logic), placement, grid, macros,
corners, parasitics, constraints, exceptions and SDC. The record wrote 18
figures into ``runs/signoff.csv``.

Own checks
==========

The make target's own checks were stopped after the sign-off run, since
the same checks had been started at 21:06 from the main checkout on the
same database, with the ``Makefile`` of commit c1c25f9, while the decks
ran. Their results are given in the following table.

=================================  ======================================  ==========
Check                              Result                                  Limit
=================================  ======================================  ==========
Chains (``check_chains.tcl``)      8 chains, 1,060 to 1,061 flops, PASS    4 flops
Scan shift on the final netlist    every chain at its shift count, PASS    required
Power-up, four-state               PASS, and fails as it must with
                                   ``trst_n`` high                         required
BIST on the final netlist          0x14093000, 5,129 cycles, request to    10,000
                                   done 5,266; planted ``auto_ram`` fault
                                   reported against ``auto_ram`` alone
Hold buffers                       2.35% of cell area                      8%
Insertion delay, slow, extracted   3.436 ns (earliest sink 2.049 ns)       3.5 ns
Idle standard-cell power           5.78% of imaging (estimate)             15%
IR drop at 1.25 x peak (178.5 mW)  VDD 1.856%, VSS 1.083% (estimate)       2%
Utilization                        52.43% at the start, 61.54% at the end  53%
=================================  ======================================  ==========

The power and IR figures are estimates, since the SRAM power comes from
the typical Liberty alone. ``make views`` ran on the same database from
20:12 to 20:17 and read every view back (18 of 18,
``2026-12-22-signoff/views_readback.txt``). Its own timing of the views at
the slow corner finds -0.269 ns on ``csm0_addr[8]``, where the sign-off
command finds +0.028 ns on the same endpoint, so the hand-off SPEF and the
command's extraction disagree by about 0.3 ns on that path; the cause has
not been found. The BIST log excerpt is in
``2026-12-22-signoff/bist_sim.txt``.

Not run
=======

The release run (``signoff run --release``) was started beside the
sign-off run and stopped at 20:53, when free memory fell under 6 GB; it had
reached the timing group with the same results. The chip has open items,
so a release run cannot pass on this database.
