==========
Run table
==========

Every run that decided something is listed below with its record. Slack is
the func mode at the slow corner unless a record says otherwise; stages not
reached are left empty.

The following table lists the runs in order.

===  =======  =======================  ========  ========  =========  ========  ======  =========  ==============================
Run  Commit   Stage reached            WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC     Cell area  Record
===  =======  =======================  ========  ========  =========  ========  ======  =========  ==============================
1    83b8ccd  synthesis                                                                 0.95 mm2   2026-12-20-first-synthesis.rst
2    9b33adf  bench, mutants                                                                       2026-12-20-mutants.rst
3    06eb53a  placement                -8.32     -1,472                                 0.98 mm2   2026-12-20-placement.rst
4    4deb358  placement                -0.322    -3.84                8,161             1.06 mm2   2026-12-20-placement.rst
5    4deb358  clock tree               -3.04     -38.4                                             2026-12-20-cts-trial.rst
6    21a18a7  clock tree               0.01      0.00      0.06                                    2026-12-20-clock-tree.rst
7    21a18a7  global route                                            9,902                        2026-12-20-channel-mouths.rst
8    848461c  GDS, 4 route iterations  -6.11     -755.9    -1.31      12,194    17,627  1.19 mm2   2026-12-20-layout.rst
9    6f1d288  global route             0.02      0.00      0.07       12,213                       2026-12-21-inset.rst
10   77ee4d6  global route             0.02      0.00      0.07       9,006                        2026-12-21-inset.rst
11   bdbc51d  global route             0.00      0.00      0.06       2,250                        2026-12-21-inset.rst
12   65a135b  global route, stopped    0.01      0.00      0.06       28,390                       2026-12-21-channels.rst
13   1633680  clock tree, cut off      0.02      0.00      0.08                                    2026-12-21-channels.rst
14   1633680  clock tree, cut off      -1.10     -13.66                                            2026-12-21-channels.rst
15   1633680  global route, stopped    0.01      0.00      0.07       3,877                        2026-12-21-capacity.rst
16   80d4b90  global route, stopped    -1.14               -0.38      775                          2026-12-21-capacity.rst
17   3aa0f54  global route, stopped                                   3,791                        2026-12-21-capacity.rst
18   3aa0f54  global route, stopped                                   507                          2026-12-21-capacity.rst
19   3aa0f54  global route, stopped    -1.26               -0.01      1,227                        2026-12-21-capacity.rst
20   3aa0f54  global route, stopped                                   507                          2026-12-21-capacity.rst
21   a11d394  global route, stopped                                   133                          2026-12-21-capacity.rst
22   2dc337a  global route, stopped                                   477                          2026-12-21-capacity.rst
23   2ade759  global route, stopped    -1.281              -0.165     133                          2026-12-21-mouths.rst
24   d21e778  global route, stopped    -1.347              +0.082     94                           2026-12-21-mouths.rst
25   0953e81  global route, stopped                                   0                            2026-12-21-mouths.rst
26   0953e81  detailed route, GDS      -4.057    -122.6    -0.030     0         0                  2026-12-21-mouths.rst
27   258826f  hold ECO, rerouted       -5.513    -260.7    -0.548     0         0                  2026-12-21-mouths.rst
28   6fd68a0  ECO, 3 passes, GDS       -0.250    -0.72     +0.063     0         0       1.22 mm2   2026-12-22-eco.rst
29   3af8f2a  ECO, 4th pass, routed    +0.025    0         -0.013     0         0                  2026-12-22-eco.rst
30   3af8f2a  ECO, 5th pass, routed    +0.026    0         +0.059     0         0                  2026-12-22-eco.rst
31   6e4cde9  ECO, 1st pass, routed    -0.273    -1.42     -0.211     0         0                  2026-12-22-clean-build.rst
32   c1c25f9  make signoff, sign-off   +0.002    0         +0.045     0         0       1.24 mm2   2026-12-22-signoff.rst
33   31696d4  final pass, routed       +0.002    0         +0.081     0         0                  2026-12-23-final-pass.rst
34   31696d4  final pass, sign-off     -0.006    -0.006    +0.045     0         0       1.24 mm2   2026-12-23-final-pass.rst
35   2410d21  final pass, sign-off     +0.051    0         +0.045     0         0       1.24 mm2   2026-12-23-final-pass.rst
36   422e120  make signoff, sign-off   +0.029    0         +0.044     0         0       1.23 mm2   2026-12-23-clean-signoff.rst
37   31007fe  final pass, sign-off     +0.024    0         +0.077     0         0       1.23 mm2   2026-12-23-final-hold.rst
38   31007fe  make signoff, sign-off   +0.037    0         +0.059     0         0       1.23 mm2   2026-12-23-clean-signoff-2.rst
39   130159d  global route, stopped    0.04      0.00      0.08       1                            2026-12-23-fixed-chain-ends.rst
40   6de4ce1  GDS, no ECO              0.01      0.00      0.08       0         0                  2026-12-23-fixed-chain-ends.rst
41   8281fea  make signoff, release    +0.034    0         +0.045     0         0       1.24 mm2   2026-12-24-release-1-1.rst
42   f41d0f1  ECO pass 3, stopped      +0.003    0.00      +0.080     0                            2026-12-24-release-1-2.rst
43   ed2432a  make signoff, sign-off   -0.463    -0.740    +0.078     0         0       1.26 mm2   2026-12-24-release-1-2.rst
44   48a2a86  make signoff, release    +0.033    0         +0.080     0         0       1.26 mm2   2026-12-25-release-1-2-closure.rst
45   a61eb59  global route, stopped                                   0                            2026-12-26-stale-congestion.rst
46   cc6576d  global route test                                       0                            2026-12-26-stale-congestion.rst
47   cc6576d  make signoff, sign-off   +0.031    0         +0.081     0         0       1.26 mm2   2026-12-26-stale-congestion.rst
48   d2185c5  GDS, ECO not finished    -6.813    -214.9    -0.282     1         0                  2026-12-27-ring-spacing.rst
49   a2466de  ECO pass 1, running      -5.390    -155.1    -0.140     0         0                  2026-12-27-eco-clock-split.rst
50   d50031d  antenna repair test                                                                  2026-12-27-eco-clock-split.rst
51   a2466de  ECO pass 2, stopped      -6.813    -214.9    -0.282     1         0                  2026-12-27-eco-clock-split.rst
===  =======  =======================  ========  ========  =========  ========  ======  =========  ==============================

Run 1 used Yosys's generic script; runs 3 and 4 the flow's synthesis, whose
cell area is the placed standard-cell area given here. Run 5 is a trial of the
stock tree without repair, read over both corners. Hold is not judged before
the clock tree. Overflow is from global routing of the placed database
without the clock nets; 448 of its units lie in routable cells (see the
record). DRC is not yet measured for runs 1 to 7. Run 6 reads
placement parasitics on the flow's own constraints after the tree and its
repair; run 7 compares 80 and 120 um pin channels (overflow of the two). For
run 8, DRC is the detailed router's count of violations left after its fourth
iteration, the slack is sign-off's on the extracted route with the port
budgets at the pin edge (hold at the slow corner), and every mode and corner
is in its record. Runs 9 and 10 share one placement and clock tree (flow
variant ``route9``, synthesis of run 8), whose slack is read on placement
parasitics after the tree and its repair; they differ in the global route,
where run 10 blocks the band between the I/O cells and the die edge. Run 11
(flow variant ``route10``) adds the row rails that end at the core edge, the
leaf clock buffers moved to their sinks and the row-by-row stitch of the
column fields. Runs 12 to 14 try the blocked north channel, the cut rows and
buffers at the channel ends on the synthesis of run 8; run 12's overflow is
the sum at iteration 15 of the 17 that it ran, and runs 13 and 14 were cut
off in global routing when their machine was shut down. Runs 15 to 19 share
the synthesis, placement and tree of run 15, which began from an empty build,
and differ in the global-route stage. For run 15 the slack is read after the
tree, for runs 16 and 19 it is the repair's own figure on global-route
parasitics with the flow's constraints. Run 16's overflow is that of its first
route (1,406 after its repairs), run 17's and run 18's are after the first
pass of buffers at the channel ends (run 17 at the old layer adjustments),
and run 19's is after all its repairs and exit passes, before antenna repair.
Runs 17 and 18 ran an earlier form of ``flow/route_exits.tcl``, in which only
the first pass took effect, and run 19 the form of commit 3aa0f54 without the
lines that name the nets left and the early end of a pass with nothing to
buffer, which change no buffer. Runs 20 and 22 are given after the first pass
of exits, and run 21, which routes globally up to TopMetal1, after the second
(66 units after its first route). Runs 15 to 19 were stopped during the antenna
repair or the repairs of the global-route stage, and their TNS on
global-route parasitics is not given. Runs 23 to 25 give
the repair's own slack on global-route parasitics with the flow's
constraints, and the overflow after the repair of slew and capacitance. Run
26 gives sign-off's slack on its routed database before the hold ECO (hold
at the slow corner; the shift mode misses by -2.31 ns) and the detailed
router's final count in the DRC column, and run 27 (flow variant
``route26_eco``) is its hold ECO with every net routed again. Runs 28 and 29
(flow variant ``route26_eco`` again) are the ECO on extracted parasitics of
run 26: run 28 gives the full sign-off run after three passes (hold at the
fast corner, where it is worst; DRC from the sign-off decks), runs 29 and
30 the sign-off timing group after a fourth and a fifth pass, whose DRC
column is the router's count; run
25 ran the routing settings of commit 0953e81 with the earlier exit script,
which stopped it after its first route for want of a report, and run 26 routes run 24's placement
and tree. The power and IR
figures of run 8 on simulated activity are in
``2026-12-21-power.rst``, and its memory BIST on the routed netlist in
``2026-12-21-bist-sim.rst``.
Run 31 is the build from a clean checkout (flow variant ``base``): its
overflow and DRC are the flow's and the router's, its slack the sign-off
command's slack item after the first ECO pass (hold at the fast corner).
Run 32 is ``make signoff`` from a clean checkout on a second machine
(scripts of commit db155a0 with the ``Makefile`` and chain-end list of
commit c1c25f9): its slack and hold are the sign-off command's (hold at
the fast corner), its DRC the sign-off decks'.
Runs 33 to 35 run only the final ECO pass on the third pass's routed
database of run 32. Run 33 gives the repair's own slack and the router's
count (its final pass still called ``repair_design``, which commit 31696d4
removed from that pass); runs 34 and 35 give the sign-off command's slack
(hold at the fast corner) and the sign-off decks' DRC.
Run 36 is ``make signoff`` from a clean checkout of commit 1419ad1 with
the chain-end list of commit 62d8a16; its final pass stopped on a report
row and ran again at commit 422e120 from the third pass. Its slack and hold
are the sign-off command's (hold at the fast corner), its DRC the sign-off
decks'; its sign-off fails electrical on one capacitance.
Run 37 runs only the final ECO pass of commit 31007fe on the third pass's
routed database of run 36, with the sign-off command's slack (hold at the
fast corner) and the sign-off decks' DRC.
Run 38 is ``make signoff`` from a clean checkout of commit 15a0cdb, brought
to commit 31007fe during its global route (a change to the ECO script
alone, read from the ECO on); its slack and hold are the sign-off
command's (hold at the fast corner), its DRC the sign-off decks'. Its
sign-off gives SIGNOFF OPEN, with the routing check's ``top_layer`` item
alone open.
Runs 39 and 40 give the flow's estimated slack after the clock tree's
repair, the global router's overflow and the detailed router's count;
neither ran the ECO or the sign-off.
Run 41 is ``make signoff THREADS=14`` from a clean checkout of commit
8281fea on a machine that had built nothing before, with no step restarted
by hand. Its slack and hold are the sign-off command's (hold at the fast
corner, in shift), its DRC the sign-off decks'. It gives SIGNOFF PASS, and
its database is release 1.1.
Run 42 is release 1.1's RTL with the kit's cell Liberty, stopped in the
ECO's third pass; its slack and hold are the ECO's own after pass 2.
Run 43 is ``make signoff THREADS=12`` from a clean checkout of commit
ed2432a. Its slack and hold are the sign-off command's, and it gives
SIGNOFF FAIL with the items that ``signoff/pending`` lists.
Run 44 is ``make layout`` and ``make signoff`` with ``THREADS=12`` from a
clean checkout, with the ECO rules of commit 48a2a86 (its record gives the
commits that the clone passed through). Its slack and hold are the sign-off
command's, read in a full sign-off run from a clean clone of commit e4e9fdd
on its database, which gives SIGNOFF PASS. Its database is release 1.2.
Run 45 is ``make layout`` with the default eight threads from a clean
checkout of commit a61eb59, stopped in the routing stage after its exit
passes. Run 46 is the first global route of the routing stage after a
planted route with overflow, on run 45's clock-tree database, with the hooks
of a61eb59 and cc6576d; the first fails as the other machines' builds did.
Run 47 is ``make signoff THREADS=12`` from a clean checkout of commit
cc6576d. Its slack and hold are the sign-off command's, and it gives
SIGNOFF PASS.
Run 48 is ``make signoff THREADS=12`` from a clean checkout of commit
d2185c5, whose routing stage was run again from its clock-tree database
with commits 2b904b9 and 94dec05. Its slack and hold are the ECO's reading
of the routed layout on its extraction, before any repair, its overflow is
the last global route's, and its DRC the detailed router's.
Run 49 is ``make signoff THREADS=8`` from a clean checkout of commit
a2466de. Its slack and hold are the ECO's reading of the routed layout on
its extraction before any repair, its overflow the last global route's and
its DRC the detailed router's. Run 50 is the antenna repair test of
d50031d on run 48's clock-tree database with the hooks of d2185c5 and
94dec05. Run 51 is the ECO of a2466de on run 48's layout, with run 48's
figures.
