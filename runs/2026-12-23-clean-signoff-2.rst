=====================================================
Run record: make signoff from a clean checkout (run 38)
=====================================================

Run 38 is ``make signoff THREADS=14`` on a clean clone of commit 15a0cdb,
with an empty build folder, on the machine of runs 32 to 37, started at
09:30:37 UTC. At 09:53, during its global route, the clone was brought to
commit 31007fe, which changes only ``flow/eco_repair.tcl`` (the hold
endpoint list that run 37's first try stopped on) and which the ECO first
reads at 10:45. The run is therefore a build of commit 31007fe. Its stitch
ended every chain on the same flop as run 36's (listing of
``scripts/check_chains.tcl`` on the placed database), so the crossing list
of chain ends needed no change. Run 37's sign-off ran beside it from 10:45
to 11:45 and CI from 12:13 to 12:23.

The verdict is::

  SIGNOFF OPEN magdalena (not signed off): 28 passed; open: routing;
  not applicable: lock, frozen, rebuilt, levels, record

The one open item is the routing check's ``top_layer``, listed in
``signoff/pending``. The run took 4 h 37 min 26 s from the start to the
verdict, without a stop.

Stages
======

The times of the stages are given in the following table (UTC).

=====================================  ===========  =======
Stage                                  End          Minutes
=====================================  ===========  =======
Synthesis                              09:32        2
Floorplan and placement with stitch    09:39        7
Clock tree and branch balance          09:42        3
Global route stage with its repair     10:06        24
Detailed route, antenna repair         10:38        32
Fill, final report and stream          10:45        7
Scan ECO and ECO pass 1                11:41        56
ECO pass 2                             12:12        31
ECO pass 3                             12:35        23
Final pass                             12:58        23
ECO report and stream                  13:05        7
Seal ring, fill and density layout     13:14        9
Sign-off run (ten jobs, checks beside) 14:08        54
=====================================  ===========  =======

Layout and ECO
==============

The global route had no overflow, and both passes of the exit buffers
found none. The detailed route ended at zero violations, with 3 antenna
nets, and at zero again after their repair, with no antenna net. The ECO
routes had 1,559, 259, 98 and 28 nets to route and each ended at zero
violations. Pass 1 left 2 antenna nets after its five rounds of repair (87,
14, 3, 1 and 2), which pass 2's route repaired; passes 2 to 4 ended with no
antenna net. The sign-off antenna check passes.

The repair's own figures in each pass are given in the following table
(ns, setup at the slow corner, hold at the worse of slow and fast).

====  =======  ===================  ===================  ==========  ===========
Pass  Mode     Before setup / hold  Repaired             Long wires  Delay cells
====  =======  ===================  ===================  ==========  ===========
1     func     -2.161 / -0.140      +0.013 / +0.080      425         0
1     shift    +7.989 / -2.256      +7.989 / +0.080      0           0
1     capture  -0.272 / -0.016      +0.036 / +0.080      0           0
1     bist     +0.036 / -0.016      +0.036 / +0.080      0           0
2     func     -0.285 / -0.047      +0.021 / +0.080      40          0
2     shift    +7.845 / -0.148      +7.845 / +0.081      0           0
2     capture  +0.034 / +0.069      +0.034 / +0.082      0           0
2     bist     +0.034 / -0.318      +0.034 / +0.081      0           0
3     func     -3.190 / +0.029      +0.028 / +0.081      25          0
3     shift    +7.844 / +0.082      +7.844 / +0.082      3           0
3     capture  +0.039 / +0.082      +0.039 / +0.082      0           0
3     bist     +0.039 / -0.078      +0.039 / +0.082      0           0
4     func     -0.021 / +0.037      +0.037 / +0.080      11          3
4     shift    +7.840 / +0.082      +7.840 / +0.082      0           0
4     capture  +0.037 / +0.082      +0.037 / +0.082      0           0
4     bist     +0.037 / +0.065      +0.037 / +0.080      0           1
====  =======  ===================  ===================  ==========  ===========

With the long-wire rule at 0.85 of the limit, pass 1 gave 425 drivers a
buffer (355 in run 36 at 0.95), and the final pass 11 (run 36: 11 at 0.95
and one resizer hold buffer on 334 fF). The final pass's four delay cells
stand at their endpoints, and no endpoint was left under the hold margin
for setup.

Sign-off
========

The worst slack of each mode and corner is given in the following table
(ns, 5% OCV on the sign-off's extraction). TNS is zero everywhere.

=======  ==================  ==================  ==================
Mode     Slow setup / hold   Typical             Fast
=======  ==================  ==================  ==================
func     +0.037 / +0.160     +3.364 / +0.136     +4.147 / +0.059
bist     +0.037 / +0.160     +3.364 / +0.136     +4.147 / +0.059
capture  +0.037 / +0.212     +3.364 / +0.148     +4.147 / +0.076
shift    +7.836 / +0.212     +11.842 / +0.148    +13.870 / +0.076
=======  ==================  ==================  ==================

In shift the setup column is the output setup of the scan-out pins, whose
data paths the tester times at 20 MHz. The worst path of each mode is in
``2026-12-23-clean-signoff-2/worst_paths.txt``.

Electrical passes with no pin over in any mode or corner. Clock-pin slew
is 115.9 ps at the worst pin (limit 150 ps). DRC with density gives no
marker, LVS passes 28 of 28 items, the IR drop at the workload's power is
0.66% (7.9 mV), and power is 94.7 mW. Cell area is 1,230,907 um2 (61.43%
of the core) and the routed wire 5,284,858 um, none of it on TopMetal1 or
TopMetal2. Mutants are 27 of 30 (90%) and 19 of 20 in control logic
(95%), and coverage 99.96% of lines and 99.56% of branches.

The project's checks on the same database are given in the following
table.

=================================  ======================================  ==========
Check                              Result                                  Limit
=================================  ======================================  ==========
Chains (``check_chains.tcl``)      8 chains, 1,060 to 1,061 flops, lockup  4 flops
                                   latches at 880 in chain 2 and 1,024 in
                                   chain 5, PASS
Scan shift on the final netlist    every chain at its shift count, PASS    required
Power-up, four-state               PASS, and fails as it must with
                                   ``trst_n`` high                         required
BIST on the final netlist          0x14093000, 5,129 cycles, request to    10,000
                                   done 5,266; planted ``auto_ram`` fault
                                   gives 0x14091800
Hold buffers                       1.93% of cell area                      8%
Insertion delay, slow, extracted   2.954 ns (earliest sink 1.895 ns)       3.5 ns
Idle standard-cell power           5.96% of imaging (estimate)             15%
IR drop at 1.25 x peak             VDD 1.712%, VSS 1.142% (estimate)       2%
Utilization                        52.43% at the start, 61.43% at the end  53%
=================================  ======================================  ==========

The power and IR figures are estimates, since the SRAM power comes from
the typical Liberty alone. The BIST excerpt is in
``2026-12-23-clean-signoff-2/bist_sim.txt``.

Clock branches
==============

The routed branch means at the slow corner lie between 2.104 ns (bist)
and 2.743 ns (auto), and the latest sinks are the ring read registers
(2.954 ns), whose leaf buffers are fed 505 to 837 um away with 0.28 to
0.30 ns of wire, followed by the csm2 and csm3 address registers of the
pair branch (2.907 ns). The chains are those of run 36 (up to 18 stages of
1.21 and 1.32 ns on the ungated branch). The excerpt of
``scripts/clock_branches.tcl`` is in
``2026-12-23-clean-signoff-2/clock_branches.txt``. Finding L8 stays open.

Reproduction
============

The recorded figures lie within the record tolerance (2%, slack 2% of
the period) of release 1.0's, run 35, as given in the following table.

====================  ==========  ==========  ==========
Figure                Run 35      Run 38      Difference
====================  ==========  ==========  ==========
Setup slack (ns)      +0.051      +0.037      0.014 ns
Hold slack (ns)       +0.045      +0.059      0.014 ns
Cell area (um2)       1,236,350   1,230,907   0.44%
Wire length (um)      5,317,590   5,284,858   0.62%
Power (mW)            95.64       94.67       1.01%
====================  ==========  ==========  ==========

The other recorded figures (bench cycles, die and core area, synthesized
cells, period, exceptions) are equal. ``runs/signoff.csv`` holds this
run's figures.

Not run
=======

No release run was made on this database: the release run takes about 70
minutes alone on the machine, and release 1.0 stays on run 35's database,
whose status is the same. ``make views`` did not run on this database.
