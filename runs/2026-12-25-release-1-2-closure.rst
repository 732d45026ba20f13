==============================================================
Run record: release 1.2, ECO rules and sign-off (44)
==============================================================

Run 44 builds release 1.2 again from synthesis, with the ECO rules that
follow from run 43's open items, and signs it off. It is ``make layout``
and ``make signoff`` with ``THREADS=12`` on a clean clone with an empty
build folder, on a machine that had built nothing before. The RTL, constraints and every stage before the
ECO are those of run 43, and the cells are timed with the kit's Liberty,
revision 0.1.4.

Causes and fixes
================

Run 43 (commit ed2432a) left two sign-off checks and one own check open,
and each followed from a rule of the ECO. A fourth cause, a clock trunk
routed round a macro column, was found on run 44's routed database before
its ECO.

- A final-pass delay cell slowed another mode. The final pass repairs each
  mode in turn, and its shift session put ``eco_shift_017397``
  (``sg13g2_dlygate4sd3_1``) at ``csm2_addr[3]`` for a hold miss of
  0.025 ns read on nets that the func session had unwired. Its setup guard
  read only shift, with its 50 ns period, and func then missed by
  0.463 ns. Each repair session now writes the setup slack of every
  endpoint within 3 ns, and a final-pass delay cell must clear the least
  slack over its own mode and the latest record of every other mode. The
  final pass stops if a mode has no record.
- An SRAM output over its capacitance limit. The long-wire rule left macro
  outputs out, and ``ring1`` ``A_DOUT[57]`` drove a 1 mm wire (81.16 fF at
  sign-off against 64 fF). An SRAM output within 15% of its limit on the
  extraction now gets an ``sg13g2_buf_8`` 4 um outside the macro edge
  nearest the pin.
- Slow stages on a missed setup path. The final pass only resizes, and the
  ``ring1`` BIST compare tree kept three gates with 0.96 to 1.37 ns of output
  slew. In every pass, each data driver on a path under the pass's setup
  margin whose output slew is over 0.75 ns now gets an ``sg13g2_buf_8`` at
  its pin.
- A clock trunk routed round a macro column. The tree builder clusters by
  distance and does not see the macros, so ``clkbuf_7_106__f_u_core.gclk_pair``,
  under the east column, feeds the three leaf buffers of the ``csm2`` and
  ``csm3`` pin channel round the end of the column: 0.547 pF, 0.94 ns of
  slew at the leaf inputs, and 0.85 ns from the trunk buffer's output to the
  leaves' outputs. On the routed database before the ECO this held the
  latest sinks at 3.414 ns (flow extraction). The passes before the last now
  give each clock buffer with over 0.5 ns of input slew a repeater of its
  driver's size at the mouth of its channel on the driver's side, or halfway
  to the driver outside a channel.

Run 44
======

The clone was made of commit 9f59620, and ``make layout THREADS=12`` built
it from synthesis to the routed, filled database (00:16 to 01:50 UTC). The
first two ECO rules above were committed during that time (cb4821d) and the
clone was brought to them before the ECO. The clock trunk was found on the
routed database, and ``make signoff THREADS=12`` was started at 01:50 on
cb4821d, stopped after 9 minutes in the first ECO session, and started
again at 01:59 on f2b9749 with the repeater rule. During the route of pass 1
the clone was brought to 48a2a86, which renames the setup records by their
pass. The records are read in the final pass only, so passes 1 to 3 are
those that 48a2a86 builds. Between 9f59620 and 48a2a86 only the ECO
scripts and the ECO recipe of the Makefile differ, so the stages before the
ECO are those of 48a2a86 as well.

The ECO's own slack in each pass, before and after its repair (setup at the
slow corner, hold at the worse of slow and fast, on the extraction of the
route before it), is given in the following table (``make eco`` log).

====  =====================  =====================  =====================
Pass  func setup / hold      shift hold             bist setup / hold
====  =====================  =====================  =====================
1     -3.248 / -0.244 ns     -2.153 ns              +0.109 / -0.350 ns
      to +0.006 / +0.080     to +0.080              to +0.026 / +0.080
2     -0.107 / +0.026 ns     -0.349 ns              +0.024 / +0.030 ns
      to +0.003 / +0.080     to +0.080              to +0.022 / +0.080
3     +0.007 / +0.045 ns     +0.019 ns              +0.016 / +0.045 ns
      to +0.007 / +0.083     to +0.084              to +0.016 / +0.085
4     +0.013 / +0.046 ns     +0.048 ns              +0.033 / +0.084 ns
      to +0.033 / +0.084     to +0.084              to +0.033 / +0.084
====  =====================  =====================  =====================

The rules acted as follows. Pass 1 gave 82 slow stages of missed setup
paths a buffer in func and 2 in capture, and placed repeaters for the
``csm2``/``csm3`` channel leaves at (1,607.0, 1,656.9) um and for a leaf
group of the ``bin_lo``/``bin_hi`` channel at (1,182.0, 2,152.7) um. The
latest sinks moved from the ``csm`` channel (3.414 ns before the ECO, 3.189 ns
on pass 1's route at 1.12 times the nominal capacitance, 3.075 ns on the
final database) to the ``bin_lo`` read registers, 3.396 ns on pass 1's
route (nominal capacitance). The ECO's clock rules had lengthened that
branch: the twin that splits the 16 loads of the ``gclk_bins_regs`` root
drove 0.479 pF, and a buffer for slow register clock pins added a stage. Pass 2 added one
repeater on the ``gclk_bins_regs`` twin net, after which the latest sinks,
``bin_hi`` read registers, read 3.291 ns at 1.12 times the nominal
capacitance. No SRAM output came within 15% of its limit on the flow's
extraction in any pass. The final pass gave 3 slow stages a buffer, placed
one delay cell in func and one in shift, and held back none for another
mode's setup, with 6,836 to 7,824 endpoints recorded by the other modes.

Stages
======

The stages of the run are given in the following table (end times UTC,
flow logs and database times).

================================  ===========  ==============================================
Stage                             Ended (UTC)  Result
================================  ===========  ==============================================
Synthesis                         00:18:18
Floorplan, pad ring, grid         00:19:12
Placement and scan stitch         00:26:33     8 chains of 1,062 and 1,063 flops, 9 lockup
                                               latches, every chain ending on ``host_clk``
Clock tree and its repair         00:32:00     estimate setup -0.01 ns, hold +0.07 ns
Global route                      00:57:29     no overflow, 6,693,674 um
Detailed route                    01:40:59     0 violations
Report and stream                 01:50:15     latest clock sink 3.414 ns (flow extraction)
ECO pass 1 (from 01:59)           02:54:15     every ECO route ended at 0 violations and
ECO pass 2                        03:35:38     0 antenna nets
ECO pass 3                        04:07:27
ECO pass 4                        04:36:22
ECO report, stream, seal ring     04:55
Own checks                        05:30:31     all pass
Sign-off, second run (05:09)      06:22        SIGNOFF PASS, 30 passed
================================  ===========  ==============================================

The stages shared the machine with two CI runs of the project (00:34 to
00:47 and 04:07 to 04:19) and with probes of the routed databases, so the
detailed route and the ECO routes took longer than in run 43 (detailed route
43 min against 26 min).

The sign-off that ``make signoff`` started at 04:55 passed every slack and
electrical item, and failed both checks only on run 43's rows in
``signoff/pending``::

  FAIL  electrical   37 of 38 items passed, 583 s
        fail pending/*: nothing fails under the pending row magdalena:electrical: remove the row
  FAIL  slack        75 of 76 items passed, 601 s
        fail pending/*: nothing fails under the pending row magdalena:slack: remove the row

That run was stopped there, and the own checks of ``make signoff`` ran on.
Commit e4e9fdd empties the pending list, and the sign-off command was run
in full from a clean clone of it on run 44's database (``signoff run
signoff/magdalena.toml -D variant=base_eco -j 10 --record``), which gave::

  SIGNOFF PASS magdalena: 30 passed; not applicable: frozen, rebuilt, levels, record

with ``record`` not applicable because the run wrote the figures to
``runs/signoff.csv`` for the first time on this database.

Sign-off results
================

The sign-off figures of run 44 against those of run 43 are given in the
following table. Both come from the sign-off command with 5% OCV on its
extraction, and from the project's scripts on the same database, with the
cells timed with the kit's Liberty, revision 0.1.4.

============================================  ==============================  ===========================
Figure                                        Run 44 (48a2a86)                Run 43 (ed2432a)
============================================  ==============================  ===========================
Verdict                                       SIGNOFF PASS                    SIGNOFF FAIL: slack,
                                                                              electrical
Setup, slow: func and bist / capture / shift  +0.033 / +0.033 / +8.183 ns     -0.463 / -0.463 / +7.928 ns
Setup, typical / fast (func)                  +3.109 / +3.857 ns              +3.209 / +4.057 ns
Hold, fast: func and bist / capture / shift   +0.080 / +0.085 / +0.085 ns     +0.078 / +0.082 / +0.082 ns
Hold, slow (all modes)                        +0.246 ns                       +0.222 ns
Max capacitance, slew, fanout                 no pin over                     1 pin over (``ring1``
                                                                              ``A_DOUT[57]``, 81.16 fF)
SRAM clock pins, fast                         0.034 ns at ``ring1`` and       0.040 ns at ``ring1`` and
                                              ``ring2``, 91.2% margin         ``ring2``, 89.4% margin
Register clock-pin slew, typical              113.8 ps                        114.1 ps
Power / clock power                           97.2 / 42.6 mW                  96.8 / 42.0 mW
IR at the workload, worst rail                0.69% (8.28 mV)                 0.67% (8.0 mV)
IR at 1.25 x peak, VDD / VSS (estimate)       1.401% / 1.293%                 1.552% / 1.177%
                                              at 179.4 mW                     at 178.8 mW
Cell area / wire length                       1.258 mm2 / 5.37 m              1.257 mm2 / 5.44 m
DRC, LVS, equivalence, crossings              pass (crossings 17 of 17)       pass (crossings 17 of 17)
Gatesim, mutants (all, control)               24 of 24; 28 of 30, 20 of 20    24 of 24; 28 of 30, 20 of 20
Insertion delay                               3.144 ns (limit 3.5)            3.566 ns
Hold buffers / idle power (estimate)          2.70% / 5.84%                   2.93% / 6.11%
Utilization start / end                       52.64% / 62.04%                 52.64% / 62.03%
Scan flops, chains                            8,503 in 8 chains of 1,062      8,503 in 8 chains of 1,062
                                              and 1,063, 9 lockup latches     and 1,063, 9 lockup latches
============================================  ==============================  ===========================

The worst setup path runs from the map unit's band operand register
``band_operand[1].cut_shift[3]`` to ``lane[0].u_mac_lane.left[61]`` and
the worst hold path from ``bin_hi_wdata[23]`` to the ``bin_hi`` macro's
``A_DIN[23]`` (``runs/2026-12-25-release-1-2-closure/worst_paths.txt``).

Own checks
==========

The project's checks ran beside the first sign-off run on the same
database, and every one passed. Chains (``check_chains.tcl``) passed with
8 chains of 1,062 and 1,063 flops and 9 lockup latches, every chain ending
on a ``host_clk`` command FIFO word. The scan shift simulation of the final
netlist measured every chain at its expected shift count with no macro
enabled in test mode. The four-state power-up run passed, and failed as it
must with ``trst_n`` high. ``make bist-sim`` read 0x14093000 after 5,129 run
cycles (request to done 5,266 cycles), and 0x14091800 with the planted
``auto_ram`` fault (``bist_sim.txt``). The SRAM clock pins had 91.2% margin
at the fast corner (89.7% slow, 90.7% typical), and no clock net was routed
above Metal5 (2,046 routed clock nets). The insertion delay is 3.144 ns at
the ``bin_hi`` read registers, with the earliest sink at 2.042 ns. The
script's static drop at 1.25 times the peak power of the map window,
179.4 mW (estimate: typical corner, SRAM power from the typical Liberty),
is 1.401% on VDD (16.82 mV at ``clkbuf_0_u_core.gclk_comb``) and 1.293% on
VSS (15.51 mV at ``wire13742``). Hold buffers take 2.70% of the cell area
and the idle power is 5.84% of imaging (estimate).

``make views`` on run 44's database wrote every hand-off view and read each
back, 18 of 18 PASS, with the timing of the flat netlist, SPEF and SDC equal
to sign-off's at every mode and corner. Each Liberty view names the kit's
cell Liberty and its revision in its first line.

Not run
=======

The kit's extra DRC rules were left out, as at a release. The stricter
antenna reading of release 1.1 was not repeated. The release run
(``--release``) was not run on this database. The bench takes 50 s for its
runs on the RTL, above the 40 s that the sign-off command advises.
