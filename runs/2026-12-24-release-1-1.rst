==================================================
Run record: release 1.1 from a clean checkout (41)
==================================================

Run 41 is ``make signoff THREADS=14`` on a clean clone of commit 8281fea,
with an empty build folder, on a machine of 15 cores and 47 GB that had
built nothing of the project before. It started at 02:42:49 UTC and gave
its verdict at 05:44 UTC, 3 h 01 min (10,881 s) from start to verdict.
Nothing was restarted or resumed by hand. The run carries the chain-end,
macro clock leaf and row-end strap changes of runs 39 and 40
(``2026-12-23-fixed-chain-ends.rst``), whose causes are given there.
The sign-off's lock item compares the limits with a locked copy outside the
checkout, which the clone did not have, so it was not applicable in this
run. The release run below compared them.

The sign-off run gave::

  SIGNOFF PASS magdalena: 29 passed; not applicable: lock, frozen,
  rebuilt, levels, record

Stages
======

The stages of the run are given in the following table.

================================  ===========  ==============================================
Stage                             Ended (UTC)  Result
================================  ===========  ==============================================
Synthesis                         02:43:55
Floorplan, pad ring, grid         02:44:21     14 row-end straps at 8 row ends
Placement and scan stitch         02:50:03     8 chains of 1,060 and 1,061 flops, 9 lockup
                                               latches, every chain ending on ``host_clk``
Clock tree and its repair         02:51:51     estimate setup 0.00 ns, hold +0.07 ns;
                                               12 macro leaves, 3 lone ``A_BIST_CLK`` leaves
                                               removed
Global route                      03:10:31     no overflow, 6,663,938 um
Detailed route                    03:30:47     0 violations
Report and stream                 03:34:48
ECO, four passes                  04:47:21     every route ended at 0 violations
ECO report, stream, seal ring     05:00
Sign-off and own checks           05:44
================================  ===========  ==============================================

The ECO's own slack in each pass, before and after its repair (setup at
the slow corner, hold at the worse of slow and fast, on the extraction of
the pass before it), is given in the following table (``make eco`` log).

====  =====================  =====================  =====================
Pass  func setup / hold      shift hold             capture setup / hold
====  =====================  =====================  =====================
1     -1.757 / -0.478 ns     -2.274 ns              +0.124 / +0.013 ns
      to +0.017 / +0.080     to +0.006
2     -0.706 / +0.068 ns     -0.227 ns              +0.034 / +0.068 ns
      to +0.016 / +0.080     to +0.081
3     -0.492 / +0.067 ns     +0.068 ns              +0.028 / +0.068 ns
      to +0.019 / +0.080     to +0.081
4     -2.530 / +0.068 ns     +0.076 ns              +0.034 / +0.080 ns
      to +0.033 / +0.080     to +0.080
====  =====================  =====================  =====================

The first pass's shift hold of -2.274 ns is the scan-in path from
``pdm_dat[2]`` to ``u_core.u_capture.ring[748]``, whose minimum input delay
of 0 ns is shorter than the clock's insertion at that flop, and the pass
mends it with 23 delay cells in series. Those figures are the repair's own
estimates, which time the nets that an earlier mode of the pass changed
without wire load.

Before and after
================

The rebuild of commit 91cb6ea on another machine is the "before" column.
Its figures and those of this run come from the sign-off command with 5%
OCV on its extraction, and from the project's scripts on the same database.

============================================  ==============================  ===========================
Figure                                        Rebuild of 91cb6ea              Run 41 (8281fea)
============================================  ==============================  ===========================
Verdict                                       SIGNOFF FAIL: crossings,        SIGNOFF PASS
                                              electrical; routing open
Time from start to verdict                    2 h 24 min                      3 h 01 min
Setup, slow: func and bist / capture / shift  +0.047 / +0.031 / +7.732 ns     +0.034 / +0.034 / +8.089 ns
Hold, fast: func and bist / capture / shift   +0.071 / +0.076 / +0.056 ns     +0.078 / +0.078 / +0.045 ns
Hold, slow (worst mode)                       +0.221 ns                       +0.169 ns (func, bist)
Register clock-pin slew, typical              100.3 ps (``csm2_addr[8]``)     115.6 ps
                                                                              (``row_buffer[2][2]``)
SRAM clock pins, fast                         0.391 ns at ``ring1`` and       0.058 ns at ``ring1`` and
                                              ``ring2`` (limit 0.38 ns)       ``ring2``, 84.8% margin
Power / clock power                           95.7 / 41.7 mW                  95.6 / 41.3 mW
IR at the workload, VDD                       0.64% (7.7 mV)                  0.61% (7.4 mV)
IR at 1.25 x peak, VDD / VSS (estimate)       2.163% / 1.372%                 1.222% / 1.105%
                                              at 177.1 mW                     at 176.9 mW
Worst VDD drop at 1.25 x peak (estimate)      25.96 mV at (1,611.8,           14.67 mV at (1,198.3,
                                              1,780.4) um                     2,437.6) um
Insertion delay                               3.036 ns                        3.029 ns
Hold buffers / idle power (estimate)          1.83% / 5.72%                   2.19% / 5.88%
Utilization start / end                       52.43% / 61.49%                 52.43% / 61.53%
Signal wire on TopMetal1 / TopMetal2          0.0 / 0.0 um                    0.0 / 0.0 um
DRC, LVS, gatesim, equivalence                pass                            pass (gatesim 16 of 16)
Mutants (all, control)                        27 of 30, 19 of 20              28 of 30, 20 of 20
============================================  ==============================  ===========================

In the drop map of the project's script, the corridor's east edge is no
longer the worst place. The tile at (1,625.4, 1,776.6) um, the
worst of run 35 (22.15 mV) and of run 38 (20.54 mV), reads 9.32 mV. The
worst VDD tile is now (1,171.8, 2,457.0) um at 14.67 mV, at the clock
buffer ``clkbuf_4_11_0_u_core.gclk_bins_regs`` of the root cluster, and the
worst VSS tile (1,398.6, 1,247.4) um at 13.25 mV, at the buffer
``wire13781``, which is also the tile of run 38's worst VSS figure
(13.70 mV).
At the workload's power the sign-off reads its worst VDD drop, 7.36 mV, at
``clkbuf_0_u_core.g_pdm_sync[0].u_sync.clk`` and its worst VSS drop,
6.26 mV, at ``wire13781``.

Chain ends
==========

The stitch gave the chains given in the following table
(``check_chains.tcl`` on the final database). Every chain ends on a
command FIFO word of ``host_clk`` behind one lockup latch, and chain 5 also
takes the 37 ``tck`` flops between its band and its slice, behind a second
latch.

=====  ======  =========  =======  ===========================================
Chain  Flops   Shift      Lockup   Last element
               cycles     latches
=====  ======  =========  =======  ===========================================
0      1,061   1,061      1        ``u_command_fifo.storage[4][7]``
1      1,061   1,061      1        ``u_command_fifo.storage[5][3]``
2      1,061   1,061      1        ``u_command_fifo.storage[0][0]``
3      1,061   1,061      1        ``u_command_fifo.storage[5][0]``
4      1,061   1,061      1        ``u_command_fifo.storage[13][7]``
5      1,061   1,060      2        ``u_command_fifo.storage[8][0]``
6      1,060   1,060      1        ``u_command_fifo.storage[11][3]``
7      1,060   1,060      1        ``u_command_fifo.storage[11][7]``
=====  ======  =========  =======  ===========================================

The flops at the ends differ from runs 39 and 40, since the placement
differs, but every end lies in the ``host_clk`` domain of the scan-out pad,
so sign-off's crossings check passed 16 of 16 items with no entry that
names a chain end. The chain and TAP description now gives run 41's names.

Own checks
==========

The project's checks ran beside the sign-off run on the same database, and
their results are given in the following table.

=================================  ======================================  ==========
Check                              Result                                  Limit
=================================  ======================================  ==========
Chains (``check_chains.tcl``)      8 chains, 1,060 to 1,061 flops,         4 flops
                                   9 lockup latches, PASS
Scan shift on the final netlist    every chain at its shift count, PASS    required
Power-up, four-state               PASS, and fails as it must with
                                   ``trst_n`` high                         required
BIST on the final netlist          0x14093000, 5,129 cycles, request to    10,000
                                   done 5,266; planted ``auto_ram`` fault
                                   reported against ``auto_ram`` alone
SRAM clock pins, fast corner       0.017 to 0.058 ns, 84.8% margin         20%
SRAM clock pins, slow / typical    83.6% / 84.2% margin                    20%
Clock nets above Metal5            0 of 2,013 routed clock nets            0
Hold buffers                       2.19% of cell area                      8%
Insertion delay, slow, extracted   3.029 ns (earliest sink 2.093 ns)       3.5 ns
Idle standard-cell power           5.88% of imaging (estimate)             15%
IR drop at 1.25 x peak (176.9 mW)  VDD 1.222%, VSS 1.105% (estimate)       2%
Utilization                        52.43% at the start, 61.53% at the end  53%
=================================  ======================================  ==========

Every macro's clock pins are driven by their own ``sg13g2_buf_8``. The
leaves of ``ring1`` and ``ring2`` give 0.058 ns at the fast corner, against
0.017 to 0.026 ns at the other macros, because their pins face each other
across channel A and each leaf drives a longer wire. The BIST log excerpt
is in ``2026-12-24-release-1-1/bist_sim.txt`` and the worst paths of the
sign-off in ``2026-12-24-release-1-1/worst_paths.txt``.

Release run
===========

``signoff run signoff/magdalena.toml -D variant=base_eco --release -j 10``
ran on run 41's database from 05:44 to 06:32 UTC, from a checkout at commit
0f34b38 (commit 8281fea with run 41's recorded figures in
``runs/signoff.csv``), beside ``make views`` and the antenna reading below,
and gave::

  SIGNOFF PASS magdalena: 31 passed; not applicable: frozen, rebuilt,
  levels

The lock item compared the limits with their locked copy and passed, and
the record item passed 20 of 20 figures against ``runs/signoff.csv``. Every
other check gave the sign-off run's result. Release 1.1 is therefore made,
on run 41's database.

``make views`` ran on the same database from 05:44 to 05:47 and read every
view back (18 of 18, ``2026-12-24-release-1-1/views_readback.txt``). The
timing of the views equals the sign-off's at every mode and corner (for
example +0.034 ns setup at slow and +0.078 ns hold at fast in func, and
+0.045 ns hold at fast in shift). The chain listing of the views holds 8
chains and 8,495 elements, all found in the netlist.

Not run
=======

The kit's extra DRC rules were left out, as at a release on a die of over
10,000 cells. A stricter reading of the kit's antenna deck, which counts no
diode that only a higher metal joins, was run on the final GDS as a probe
(KLayout, 29 minutes). It marked three nets on Ant.b: one gate pair inside
``bin_lo`` and one inside ``bin_hi`` at a cumulative ratio of 208.8, and
one at ``_202830_`` (``sg13g2_nand3_1``) at 200.6, against 200. The kit's
own deck, which sign-off's antenna and DRC checks run, passes them. They
are left as they are and listed here. Finding L8 (branch balance) is
unchanged. The chip has been built once from this commit, so whether
another machine's placement also meets setup with the ECO's margin is not
shown, although the chain ends, the SRAM clock leaves and the row-end
straps no longer depend on it.
