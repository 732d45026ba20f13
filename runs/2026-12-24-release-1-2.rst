=====================================================================
Run record: release 1.2, kit cell Liberty and RTL mends (42 and 43)
=====================================================================

Release 1.2 carries four RTL mends and times the cells with the kit's own
standard-cell Liberty (revision 0.1.4) in place of the OpenROAD platform's
copy (revision 0.1.3), in one new layout built from synthesis. Run 42 tried
the new Liberty on release 1.1's RTL as far as the ECO. Run 43 is
``make signoff THREADS=12`` on a clean clone of commit ed2432a, which holds
both changes, with an empty build folder.

Causes and fixes
================

Release 1.1 was timed in the flow, in sign-off and in the project's scripts
with the platform's copy of the cell Liberty. Revision 0.1.4 of the kit
gives many input pins a capacitance range whose upper end lies about 9 to
10% above the older single value, so paths and hold margins read
differently. Run 32's view scripts had read -0.269 ns of setup on the kit's
Liberty where sign-off read +0.028 ns, and the scripts had then been moved
to the older copy. The flow's ``SLOW_LIB_FILES``, ``TYP_LIB_FILES``,
``FAST_LIB_FILES`` and ``LIB_FILES``, the ``lib`` key of each sign-off corner
and every timing, power, clock and view script now read the kit's files,
and each Liberty view and script report names the file and its revision.

The RTL mends, each with a bench run that fails on release 1.1:

===========================  ======================================  ====================================
Bench run                    Release 1.1                             Mend
===========================  ======================================  ====================================
``view_write``               1,528 of 1,733 map words differ after   ``steering_phase`` forms ux and uy
                             writes of DUY, UY0, UX0 and DUX during  from the live registers when each
                             a map                                   steering table starts
``bist_test_mode``           0x14093000 (pass) for a run made in     ``sram_wrapper`` fails a due read
                             test mode                               that was not made
``bist_tck_stopped``         0 at five captures after a run with     ``jtag_tap`` ends the hold-off on a
                             ``tck`` stopped                         served level from ``clk``
``bist_result_hold``         0x00161000 between two runs,            ``clock_control`` gives done no pulse
                             0x00001000 after ``rst_n``              between runs; count and fail flags
                                                                     have no reset
===========================  ======================================  ====================================

Run 42: the kit's Liberty on release 1.1's RTL
==============================================

Run 42 built commit f41d0f1 with the new library settings (``make eco
THREADS=8``, 18:40 to 20:45 UTC), beside the RTL work. Its flow estimates
were close to release 1.1's, and the ECO closed every mode in its second
pass, as given in the following table (ECO log, setup at the slow corner).

===================  ========================================  ==========================
Stage                Result                                    Estimate
===================  ========================================  ==========================
Clock tree           setup -0.01 ns, hold +0.08 ns             placement parasitics
Global route         no overflow; setup -0.083 ns at one       global-route parasitics
                     endpoint, hold +0.054 ns after repair
Detailed route       0 violations
ECO pass 1, func     -2.928 ns before, -0.122 ns after         extraction of the route
ECO pass 2, func     -0.600 ns before, +0.003 ns after         extraction of pass 1
ECO pass 2, others   shift, capture and bist met               extraction of pass 1
===================  ========================================  ==========================

The run was stopped in pass 3 to give its cores to run 43, since its answer
(the ECO converges with the new Liberty) was in. Its last unmet endpoint of
pass 1 was the read register ``u_ring1.rdata[53]``, behind the macro's
6.74 ns access at the slow corner and a ``sg13g2_nand3_1`` on a long wire.

Run 43: make signoff of commit ed2432a
======================================


Run 43 is ``make signoff THREADS=12`` on a clean clone of commit ed2432a
with an empty build folder, on the machine of run 42 (15 cores, 47 GB),
with nothing restarted or resumed by hand. The clone stood beside the
locked limits, so the sign-off compared them. It started at 19:58:26 UTC
and gave its verdict at 23:30:04 UTC, 3 h 32 min (12,698 s) from start to
verdict, with
run 42 sharing the cores until 20:43.

The sign-off run gave::

  SIGNOFF FAIL magdalena (not signed off): 28 passed; failed: slack,
  electrical; not applicable: frozen, rebuilt, levels, record

Stages
======

The stages of the run are given in the following table.

================================  ===========  ==============================================
Stage                             Ended (UTC)  Result
================================  ===========  ==============================================
Synthesis                         19:59:28
Floorplan, pad ring, grid         20:00:01
Placement and scan stitch         20:07:17     8 chains of 1,062 and 1,063 flops, 9 lockup
                                               latches, every chain ending on ``host_clk``
Clock tree and its repair         20:10:06     estimate setup -0.55 ns at
                                               ``u_ring1.bist_fail``, hold +0.08 ns
Global route                      20:34:38     no overflow, 6,791,472 um; estimate setup
                                               -0.046 ns, hold -0.009 ns after repair
Detailed route                    21:00:16     0 violations
Report and stream                 21:04:37
ECO, four passes                  22:37:49     every route ended at 0 violations and 0
                                               antenna nets
ECO report, stream, seal ring     22:45:11
Sign-off and own checks           23:30:04     SIGNOFF FAIL; own checks fail on insertion delay
================================  ===========  ==============================================

The ECO's own slack in each pass, before and after its repair (setup at the
slow corner, hold at the worse of slow and fast, on the extraction of the
pass before it), is given in the following table (``make eco`` log).

====  =====================  =====================  =====================
Pass  func setup / hold      shift hold             capture setup / hold
====  =====================  =====================  =====================
1     -3.427 / -0.152 ns     -2.176 ns              +0.094 / -0.063 ns
      to +0.005 / +0.080     to +0.082              to +0.039 / +0.082
2     -0.467 / +0.044 ns     -0.464 ns              -0.199 / +0.012 ns
      to -0.371 / +0.080     to +0.083              to +0.005 / +0.083
3     -1.160 / +0.040 ns     +0.082 ns              -0.005 / +0.082 ns
      to +0.019 / +0.082     to +0.082              to +0.018 / +0.082
4     -0.628 / +0.046 ns     -0.025 ns              +0.036 / +0.083 ns
      to +0.033 / +0.082     to +0.083              to +0.036 / +0.083
====  =====================  =====================  =====================

The endpoint that pass 2 left at -0.371 ns is the fail flag of ``ring1``,
``u_ring1.bist_fail``, whose compare tree over the 64 read-register bits the
placer spread between the macro's pin edge (y = 1,250 um) and the flag
(y = 1,697 um), with gates 430 um apart. Pass 3 met it with long-wire
buffers sized on the extraction of pass 2's route.

Sign-off results
================

The sign-off figures of run 43 against those of run 41 (release 1.1) are
given in the following table. Both come from the sign-off command with 5%
OCV on its extraction, and from the project's scripts on the same database.
Run 43's cells are timed with the kit's Liberty revision 0.1.4, run 41's
with the platform's copy, revision 0.1.3.

============================================  ==============================  ===========================
Figure                                        Run 43 (ed2432a)                Run 41 (8281fea)
============================================  ==============================  ===========================
Verdict                                       SIGNOFF FAIL: slack,            SIGNOFF PASS
                                              electrical
Time from start to verdict                    3 h 32 min                      3 h 01 min
Setup, slow: func and bist / capture / shift  -0.463 / -0.463 / +7.928 ns     +0.034 / +0.034 / +8.089 ns
Setup endpoints missed, slow, func            2 of 19,029 (-0.740 ns in all)  0
Setup, typical / fast (func)                  +3.209 / +4.057 ns              +3.379 / +4.113 ns
Hold, fast: func and bist / capture / shift   +0.078 / +0.082 / +0.082 ns     +0.078 / +0.078 / +0.045 ns
Hold, slow (all modes)                        +0.222 ns                       +0.169 ns (func, bist)
Max capacitance                               1 pin over (``ring1``           no pin over
                                              ``A_DOUT[57]``, 81.16 fF
                                              against 64 fF at slow)
SRAM clock pins, fast                         0.040 ns at ``ring1`` and       0.058 ns at ``ring1`` and
                                              ``ring2``, 89.4% margin         ``ring2``, 84.8% margin
Register clock-pin slew, typical              114.1 ps                        115.6 ps
Power / clock power                           96.8 / 42.0 mW                  95.6 / 41.3 mW
IR at the workload, worst rail                0.67% (8.0 mV)                  0.61% (7.4 mV)
IR at 1.25 x peak, VDD / VSS (estimate)       1.552% / 1.177%                 1.222% / 1.105%
                                              at 178.8 mW                     at 176.9 mW
Cell area / wire length                       1.257 mm2 / 5.44 m              1.235 mm2 / 5.33 m
DRC, LVS, equivalence, crossings              pass (crossings 17 of 17)       pass (16 of 16)
Gatesim, mutants (all, control)               24 of 24; 28 of 30, 20 of 20    16 of 16; 28 of 30, 20 of 20
Insertion delay                               3.566 ns (limit 3.5)            3.029 ns
Hold buffers / idle power (estimate)          2.93% / 6.11%                   2.19% / 5.88%
Utilization start / end                       52.64% / 62.03%                 52.43% / 61.53%
Scan flops, chains                            8,503 in 8 chains of 1,062      8,486 in 8 chains of 1,060
                                              and 1,063, 9 lockup latches     and 1,061, 9 lockup latches
============================================  ==============================  ===========================

Four items are open, and ``signoff/pending`` lists them.

- Setup at ``u_core.u_spectral.csm2_addr[3]``, -0.463 ns. The ECO's final
  pass repairs each mode in turn, and in shift it read a hold miss of
  -0.025 ns at this D pin, with the nets that the pass had just changed in
  func timed without wire load. It placed ``eco_shift_017397``
  (``sg13g2_dlygate4sd3_1``, 0.643 ns at the slow corner) at the pin, and
  its setup test in shift mode, with a 50 ns period, let it through. The
  capture clock of this register also arrives late (see the insertion
  delay below).
- Setup at ``u_core.u_ring1.bist_fail``, -0.277 ns. The comparison of the
  64 read-register bits of ``ring1`` is spread from the macro's pin edge to
  the flag over several hundred micrometres, and ``sg13g2_nor3_2``,
  ``sg13g2_nand4_1`` and ``sg13g2_a21oi_2`` drive 96, 71 and 290 fF with
  slews of 0.96 to 1.37 ns. The ECO gives a long wire a buffer only above a
  2 ns slew or near the capacitance limit, and the final pass only resizes.
  Its expected value comes from one ``compare_expect`` register that
  synthesis shares between the wrappers and that fans out over the die.
- Capacitance at ``ring1`` ``A_DOUT[57]``, 81.16 fF against 64 fF. The ECO
  buffers long wires at their drivers but leaves SRAM outputs out, and the
  net runs to a buffer at (1,355.5, 1,701.0) um.
- Insertion delay, 3.566 ns at ``csm2_addr[0]`` against 3.5 ns. The last
  trunk stage of the ``gclk_pair`` branch to the ``csm2`` address registers,
  ``clkbuf_7_110__f_u_core.gclk_pair``, drives 640.6 fF of wire, and the
  leaf buffer behind it takes 0.879 ns.

Probe of the causes
===================

After the verdict, a scratch script (not part of the build) changed run 43's
routed database as the causes above suggest, routed the changed nets with
``flow/eco_route.tcl`` (0 violations, no antenna net) and ran
``signoff run --only slack,electrical`` on the result. Removing
``eco_shift_017397`` and placing an ``sg13g2_buf_8`` 4 um from the
``A_DOUT[57]`` pin gave::

  PASS  electrical   37 of 37 items passed
  FAIL  slack        72 of 75 items passed
        fail setup/func/slow_1p08V_125C: -0.29734 ns, u_core.u_ring0.compare_expect
        to u_core.u_ring1.bist_fail; 1 of 19029 endpoints miss

so ``csm2_addr[3]`` met setup without the delay cell, shift hold stayed met
(worst hold +0.078 ns), and the capacitance item passed. A second round
on that result put an ``sg13g2_buf_8`` at the output of each of the three
gates of the ``ring1`` compare tree that drive the long wires
(``_180786_``, ``_180832_``, ``_180835_``), routed them (0 violations, no
antenna net) and gave::

  PASS  electrical   37 of 37 items passed
  PASS  slack        75 of 75 items passed
  figures: setup_slack_ns=0.0312 hold_slack_ns=0.078355

The probe ran only those two checks, and not the insertion delay, DRC, LVS
or the other checks, on a database that no committed script builds. These
changes are not in the repository. The ECO rules that they point to (a
final-pass delay cell judged only on wired nets, a buffer beside a macro
output near its limit, and long-wire buffers below a 2 ns slew on a
missing path) are the next layout's work, with a new ``make signoff``.

Own checks
==========

The project's checks ran beside the sign-off run on the same database.
Chains (``check_chains.tcl``) passed with 8 chains of 1,062 and 1,063 flops
and 9 lockup latches, every chain ending on a ``host_clk`` command FIFO
word. The scan shift simulation of the final netlist measured every chain
at its expected shift count (1,062 and 1,063 cycles) with no macro enabled
in test mode. The four-state power-up run passed, and failed as it must with
``trst_n`` high. ``make bist-sim`` read 0x14093000 after 5,129 run cycles
(request to done 5,266 cycles), and 0x14091800 with the planted ``auto_ram``
fault. The SRAM clock pins had 89.4% margin at the fast corner (88.0% slow,
88.9% typical), and no clock net was routed above Metal5 (2,039 routed clock
nets). The script's static drop at 1.25 times the peak power of the map
window, 178.8 mW (estimate: typical corner, SRAM power from the typical
Liberty), is 1.552% on VDD (18.62 mV at ``clkbuf_leaf_0_clk_core``) and
1.177% on VSS (14.12 mV at ``wire13747``). Hold buffers take 2.93% of the
cell area and the idle power is 6.11% of imaging (estimate). The insertion
delay of 3.566 ns fails its limit of 3.5 ns, so ``make checks`` and with it
``make signoff`` exit with an error.

Not run
=======

The kit's extra DRC rules were left out, as at a release. The stricter
antenna reading of release 1.1 was not repeated. ``make views`` and the
release run were not run on this database, since it is not signed off. The
bench takes 56 s for its 12 runs on the RTL, above the 40 s that the
sign-off command advises for all runs together.
