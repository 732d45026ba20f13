=====================================================
Run record: make signoff from a clean checkout (run 36)
=====================================================

Run 36 is ``make signoff THREADS=14`` on a clean clone of commit 1419ad1,
with an empty build folder, on the machine of runs 32 to 35, started at
03:21:35 UTC. Its placement differed from run 32's, so the chain ends of
its stitch differed too, and the crossing list of chain ends in
``signoff/magdalena.toml`` was renewed in the clone from the placed
database's chain listing before the run reached the sign-off (commit
62d8a16 carries the same list). It is the first build from a clean
checkout with the final ECO pass and the antenna margin of the ECO route.

The run stopped at 07:20:22, after 3 h 58 min 47 s, in the final pass's
func session: the row parser of the fanout report met
``fanout16232/X  8  9  (VIOLATED)``, whose slack column the timer leaves
empty, and stopped the pass, as it must on a line it cannot read. Commit
422e120 lets the slack column be empty (the slack is not used). The clone
was brought to that commit, which also carries the branch report of commit
94ce753, and ``make -o layout signoff ECO_START=4 THREADS=14`` started at
07:35:08 from the routed database of the third pass. Nothing before the
final pass was run again.

Stages
======

The times of the stages are given in the following table (UTC).

=====================================  ===========  =======
Stage                                  End          Minutes
=====================================  ===========  =======
Synthesis                              03:23        2
Floorplan and placement with stitch    03:31        8
Clock tree and branch balance          03:36        5
Global route stage with its repair     04:03        27
Detailed route, antenna repair         04:42        39
Fill, final report and stream          04:50        8
Scan ECO and ECO pass 1                05:43        53
ECO pass 2                             06:46        63
ECO pass 3                             07:17        31
Final pass, stopped in func            07:20        3
Final pass again, from 07:35           08:03        28
ECO report and stream                  08:10        7
Seal ring, fill and density layout     08:18        8
Sign-off run (ten jobs, checks beside) 09:13        55
=====================================  ===========  =======

From the start to the verdict the run took 5 h 52 min of wall time, of
which 5 h 37 min 27 s running (3 h 58 min 47 s to the stop, 1 h 38 min 40 s
after the restart) and 15 min stopped.

Placement
=========

Synthesis and every floorplan stage gave the same databases as run 32, to
the bit. Global placement did not: its first iteration already reports a
different wire length (15,542,415,220 against 15,542,419,000 dbu in run
32), although its log is otherwise the same, so the placer at 14 threads
does not repeat its result from the same input on this machine. The stitch
follows the placement, and the last flops of chains 0, 1, 3, 4, 5 and 6
changed (chain 2 ends in ``host_clk`` and needs no entry), as given in the
following table.

=====  ===============================================  ===============================================
Chain  Run 32 (the release database)                    Run 36
=====  ===============================================  ===============================================
0      ``u_output_fifo.storage[7][5]``                  ``u_output_fifo.storage[3][5]``
1      ``u_output_fifo.storage[2][6]``                  ``u_output_fifo.storage[3][6]``
2      ``u_command_fifo.storage[15][2]``                ``u_command_fifo.storage[11][7]``
3      ``u_float_accumulate.shape_im[28]``              ``u_float_accumulate.measure_im[19]``
4      ``u_float_accumulate.shape_im[21]``              ``u_float_accumulate.shape_im[20]``
5      ``u_tap.data_shift[9]``                          ``u_tap.data_shift[13]``
6      ``csm1_wdata[62]``                               ``csm1_wdata[61]``
7      ``bin_lo_addr[8]``                               ``bin_lo_addr[8]``
=====  ===============================================  ===============================================

Layout
======

The global route had no overflow after its extra iterations and after
both passes of the exit buffers. The detailed route ended with zero
violations after four iterations, the antenna check found 3 nets, and the
route after their repair again ended at zero violations after four
iterations with no antenna net (run 32 needed 24 iterations). The routed
wire is 5,262,050 um long, none of it on TopMetal1 or TopMetal2.

Clock tree
==========

The branch latencies at the slow corner in the tree's hook, before and
after balancing, estimated from placement, are given in the following
table with the ``sg13g2_buf_4`` stages of each branch (from the tree log
and ``scripts/clock_branches.tcl`` on the tree database).

==========  ===========  ===========  ===========  ======
Branch      Mean before  Mean after   Latest after Stages
==========  ===========  ===========  ===========  ======
auto        2.441        3.189        3.232        7
bins        3.218        3.194        3.331        1
bist        2.960        3.193        3.200        3
capture     2.981        3.221        3.427        3
comb        2.690        3.183        3.193        5
csm         3.022        3.126        3.357        2
decimator   2.662        3.144        3.205        5
frame       2.802        3.173        3.386        4
pair        3.175        3.155        3.787        1
ring        2.802        3.168        3.303        4
work        2.444        3.188        3.197        7
registers   2.761        3.111        3.198        4
free        2.086        3.224        3.368        18
==========  ===========  ===========  ===========  ======

The chains are as long as in run 32 but for ``csm`` (2 stages against 3),
and the pair branch's latest register again lies 0.63 ns behind its mean.
The cause, read on the routed databases, is given in the design review
under finding L8, which stays open.

ECO
===

The scan ECO moved no synchronizer first stage. The repair's own figures
in each pass, on the extraction of that pass's input (setup at the slow
corner, hold at the worse of slow and fast), are given in the following
table (ns).

====  =======  ===================  ===================
Pass  Mode     Before setup / hold  Repaired
====  =======  ===================  ===================
1     func     -2.161 / -0.140      +0.013 / +0.080
1     shift    +7.975 / -2.259      +7.975 / +0.080
1     capture  -0.272 / -0.010      +0.023 / +0.080
1     bist     +0.023 / -0.010      +0.023 / +0.080
2     func     -0.324 / -0.027      +0.004 / +0.082
2     shift    +7.811 / -0.166      +7.811 / +0.081
2     capture  +0.037 / +0.021      +0.030 / +0.080
2     bist     +0.037 / -0.247      +0.030 / +0.080
3     func     -2.082 / +0.023      +0.021 / +0.081
3     shift    +7.806 / +0.081      +7.806 / +0.081
3     capture  +0.052 / +0.081      +0.013 / +0.081
3     bist     +0.052 / -0.113      +0.013 / +0.081
4     func     -0.108 / +0.023      +0.033 / +0.080
4     shift    +7.799 / -0.025      +7.799 / +0.082
4     capture  +0.050 / +0.082      +0.050 / +0.082
4     bist     +0.050 / -0.024      +0.050 / +0.082
====  =======  ===================  ===================

The routes of passes 1, 2 and 3 had 1,427, 209 and 99 nets to route, and
each ended at zero violations and zero antenna nets after three, three and
two rounds of antenna repair (83, 15 and 7 antenna nets at first). In func, pass 1
gave 355 long wires and 68 macro inputs a buffer before its setup repair,
which then started from -1.702 ns, and pass 3, after -2.082 ns on pass 2's
route, gave 24 long wires and 3 macro inputs a buffer and started its
setup repair from -0.901 ns.

4     func     -0.108 / +0.023      +0.033 / +0.080
4     shift    +7.799 / -0.025      +7.799 / +0.082
4     capture  +0.050 / +0.082      +0.050 / +0.082
4     bist     +0.050 / -0.024      +0.050 / +0.082TEXT

Sign-off
========

The sign-off run gave at 09:13::

  SIGNOFF FAIL magdalena (not signed off): 27 passed; failed: electrical;
  open: routing; not applicable: lock, frozen, rebuilt, levels, record

Electrical fails on one pin in every mode at the slow corner::

  fail capacitance/func/slow_1p08V_125C: 1 pins over;
       worst hold16265/X 334.1 fF (at most 300)

``hold16265`` is a ``sg13g2_dlygate4sd3_1`` that a hold repair placed at
(778, 1273) um on ``ring0_wdata[1]``, with one load, ``wire11573`` at (812,
1697) um across the ``ring0`` and ``ring1`` column: the route goes round
the column, 0.295 pF of wire on the flow's extraction (298 fF with the
pin) and 334.1 fF on the sign-off's, whose rules scale capacitance by
1.12 at the slow corner. The final pass only buffers long wires by slew
(over 2.0 ns) and leaves capacitance to the earlier passes'
``repair_design``, which sizes from the estimate; nothing checked this
net's capacitance on an extraction against the limit less the sign-off's
scale. The fix is a capacitance rule in the final pass on the extraction,
with a margin of at least the 1.12 scale, as the long-wire rule does for
slew; it was not made in this run.

Routing's ``top_layer`` item is open, as in runs 28 to 35. The timing
figures of the slack check, all with 5% OCV on the command's own
extraction, are given in the following table (ns, no endpoint negative,
TNS 0 everywhere).

=======  ===========  ===========  ===========  ===========  ===========  ===========
Mode     Setup slow   Setup typ    Setup fast   Hold slow    Hold typ     Hold fast
=======  ===========  ===========  ===========  ===========  ===========  ===========
func     +0.029       +3.383       +4.147       +0.163       +0.094       +0.044
bist     +0.029       +3.383       +4.147       +0.163       +0.094       +0.044
capture  +0.029       +3.383       +4.147       +0.209       +0.146       +0.078
shift    +7.799       +11.819      +13.876      +0.209       +0.146       +0.078
=======  ===========  ===========  ===========  ===========  ===========  ===========

The shift setup figures are the output setup to the scan-out pads. The
worst setup path runs from ``band_operand[1].turn[8]`` of the map unit to
``mac_lane.right[38]`` of lane 0, the worst hold from ``csm1_wdata[61]``
to ``A_DIN[61]`` of ``auto_ram``. Every other check passed: clocks
(clock-pin slew 116.0 ps at the worst pin), crossings with run 36's chain
ends, antenna, DRC with density (no marker; the kit's extra rules not
run), LVS (28 of 28), IR (0.66%, 7.9 mV), power (94.6 mW), bench, gate-level
simulation (14 of 14), equivalence, coverage (99.96% of lines, 99.56% of
branches), mutants (90%, 95% in control logic) and placement (cell area
1,226,654 um2, 61.33%). The record wrote 18 figures into
``runs/signoff.csv``.

Own checks
==========

The project's checks ran beside the sign-off run, and every one passed,
as given in the following table.

=================================  ======================================  ==========
Check                              Result                                  Limit
=================================  ======================================  ==========
Chains (``check_chains.tcl``)      8 chains, 1,060 to 1,061 flops, lockup  4 flops
                                   latches at 880 of chain 2 and 1,024 of
                                   chain 5, PASS
Scan shift on the final netlist    every chain at its shift count, PASS    required
Power-up, four-state               PASS, and fails as it must with
                                   ``trst_n`` high                         required
BIST on the final netlist          0x14093000, 5,129 cycles, request to    10,000
                                   done 5,266; planted ``auto_ram`` fault
                                   0x14091800
Hold buffers                       1.93% of cell area                      8%
Insertion delay, slow, extracted   2.911 ns (earliest sink 1.884 ns)       3.5 ns
Idle standard-cell power           5.96% of imaging (estimate)             15%
IR drop at 1.25 x peak (175.4 mW)  VDD 1.713%, VSS 1.113% (estimate)       2%
Utilization                        52.43% at the start, 61.33% at the end  53%
=================================  ======================================  ==========

The branch report (``2026-12-23-clean-signoff/clock_branches.txt``) puts
the latest registers in the ring branch (2.911 ns, fed from 625 to 837 um
away); the three feeders of the ``csm2`` and ``csm3`` interface registers,
routed round the column in run 35, took the short way here (0.11 ns). The
branch report was run by hand on the final database, since the clone's
first make predates it. The BIST log excerpt is in
``2026-12-23-clean-signoff/bist_sim.txt``, the worst path of each mode in
``2026-12-23-clean-signoff/worst_paths.txt`` and the layout picture in
``2026-12-23-clean-signoff/routed.png``.

Reproduction of the release
===========================

The recorded figures of run 36 against those of run 35, the database of
release 1.0, are given in the following table, judged by the record's
rule (2%, and 2% of the period for a slack), read from the two runs'
reports.

=====================  ===========  ===========  ============
Figure                 Run 35       Run 36       Difference
=====================  ===========  ===========  ============
Setup slack (ns)       +0.051       +0.029       0.021 ns
Hold slack (ns)        +0.045       +0.044       0.001 ns
Power (mW)             95.64        94.63        1.05%
Cell area (um2)        1,236,354    1,226,654    0.78%
Wire length (um)       5,317,589    5,286,967    0.58%
Timed endpoints        85,588       85,567       0.02%
Excepted endpoints     10,582       10,540       0.40%
=====================  ===========  ===========  ============

Every other recorded figure (bench cycles and times, synthesized cells,
die and core area, exceptions, period, delays) is the same. The rebuild
therefore reproduces the release's figures within the record tolerance,
but not its verdict: its last pass left one capacitance over the limit.

Not run
=======

No release run was made on run 36's database, and ``make views`` was not
run on it. The electrical miss was not repaired, so run 36 is not a
database to release. Finding L8 is unchanged.
