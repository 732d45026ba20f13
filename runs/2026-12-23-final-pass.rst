=====================================================
Run record: final ECO pass (runs 33 to 35)
=====================================================

Runs 33 to 35 start from the routed database of run 32's third ECO pass
(``pass3_routed.odb``, flow variant ``base_eco``) and run only the new
final pass, ``make eco ECO_START=4 THREADS=14``, then the final report,
stream, seal ring and fill, and the sign-off. They are therefore not a
build from a clean checkout. Run 32's sign-off had left three items open
that the ECO had to fix: clock-pin slew at four ``bin_lo`` read registers,
and slew and capacitance on two fanout nets.

Cause
=====

Both fanout nets were made by ``repair_design`` in the last pass of run 32.
Its buffers are sized from the placement estimate, and a net that crosses
a macro column detours round it, so the estimate was short by about half.
The first net, driven by ``fanout16679`` (``sg13g2_buf_1``), was 496.5 fF
of wire round a ring column, and the second, ``fanout16688`` on the
scan-enable logic of the decimator, 460.8 fF. Since nothing extracts the
last pass's nets before sign-off, no rule of the ECO could see them.

The four read registers hang on the leaf
``clknet_5_25__leaf_u_core.gclk_bins_regs``, whose ``sg13g2_buf_16`` stands
beside the root cluster at (1192, 2423) um, about 500 um from them, with a
dummy load as its only other sink. ``flow/eco_clock.tcl`` buffered slow
registers on trunk nets only.

Fix
===

``make eco`` now ends with a final pass (``ECO_FINAL=1``) that adds no
buffer sized from an estimate. It applies the long-wire and macro-input
rules on the extraction as the other passes do, runs no ``repair_design``,
and repairs setup by sizing alone. The clock step buffers the slow register
pins of a leaf net, with the leaf driver's master, as it did those of a
trunk net; its threshold is 0.17 ns at the slow corner, since the typical
limit of 150 ps is about 185 ps there. The ECO route repairs antennas with a
20% ratio margin, because each round costs a full detailed route.

The three runs are given in the following table.

===  ====================================  =========================================
Run  Final pass                            Result
===  ====================================  =========================================
33   ``repair_design`` when any pin is      5 slew pins over (worst 2.73 ns against
     over the fanout limit                  2.51 ns) and 410 fF at ``fanout16706``
                                            on the flow's extraction; no sign-off
34   fanout counted without antenna         sign-off: clocks and electrical pass,
     diodes, no ``repair_design``           slack fails by -0.006 ns at slow
35   as 34, setup repaired to +0.03 ns      sign-off: see below
===  ====================================  =========================================

In run 33 the shift session found a long-wire buffer, added by the func
session on the output of ``_192868_``, over the resizer's fanout limit
(16 loads, eight of them antenna diodes) and called ``repair_design``, which
split the net into three ``sg13g2_buf_1``, one of them on 410 fF. Sign-off
counts diodes as capacitance and not as fanout, so the final pass now
counts loads the same way and never calls ``repair_design``.

Run 34's sign-off passed clocks (clock-pin slew 96.6 ps, from 218.7 ps) and
electrical (no pin over), and removed the two pending rows. Slack failed::

  fail setup/func/slow_1p08V_125C: -0.006032 ns (at least 0),
       u_core.u_spectral.u_map_unit.band_operand[0].turn[8]$_DFF_P_/Q to
       u_core.u_spectral.lane[0].u_mac_lane.right[23]$_DFFE_PP_/D;
       1 of 19005 endpoints miss

The path lies on none of the nets that the pass changed. The repair had
met it at its zero margin, and the route of the changed nets moved wires
round it. The final pass of run 35 therefore repairs setup to +0.03 ns by
sizing, which sized up six cells and gave +0.051 ns on the ECO's own
extraction.

The final pass's own figures (setup at the slow corner, hold at the worse
of slow and fast, on the extraction of its input) are given in the
following table for run 35.

=======  ====================  ====================  ==========================
Mode     Before (setup/hold)   Repaired              Changes
=======  ====================  ====================  ==========================
func     +0.002 / +0.016       +0.051 / +0.081       1 clock buffer, 8 long-wire
                                                     buffers, 6 cells sized up
shift    +7.701 / +0.081       +7.701 / +0.081       1 long-wire buffer
capture  +0.051 / +0.081       +0.051 / +0.081       none
bist     +0.051 / +0.016       +0.051 / +0.081       1 hold buffer
=======  ====================  ====================  ==========================

The route of the pass had 34 nets, ended with zero violations after six
iterations and found no antenna net, and took 9 minutes; the routes of run
32's passes took 27 to 32 minutes, most of it in three rounds of antenna
repair, each with a full detailed route. The whole final pass, with its
report and stream, took 29 minutes (23:56 to 00:25 UTC).

Sign-off
========

Run 35's ``make -o final-gds signoff THREADS=14`` started at 00:37 UTC,
after the pass (its route 00:07 to 00:16, final report and stream to 00:25, seal ring, fill
and density layout 00:26 to 00:36). The sign-off run, with ten jobs and the
project's checks beside it, gave at 01:44::

  SIGNOFF OPEN magdalena (not signed off): 29 passed; open: routing;
  not applicable: frozen, rebuilt, levels, record

Routing is the only open item: its ``top_layer`` item counts the 49 signal
pad nets, whose ports are their bond pads on TopMetal2, as in runs 28 and
32. The figures of the timing checks, all with 5% OCV on the command's own
extraction, are given in the following table (ns, no endpoint negative,
TNS 0 everywhere).

=======  ===========  ===========  ===========  ===========  ===========  ===========
Mode     Setup slow   Setup typ    Setup fast   Hold slow    Hold typ     Hold fast
=======  ===========  ===========  ===========  ===========  ===========  ===========
func     +0.051       +3.373       +4.145       +0.237       +0.121       +0.045
bist     +0.051       +3.373       +4.145       +0.237       +0.121       +0.045
capture  +0.051       +3.373       +4.145       +0.237       +0.154       +0.084
shift    +7.696       +11.762      +13.819      +0.237       +0.150       +0.068
=======  ===========  ===========  ===========  ===========  ===========  ===========

The worst setup path still ends at ``mac_lane.right[23]`` of lane 0 (from
``turn[5]`` of the map unit), and the worst hold at ``A_DIN[62]`` of
``auto_ram`` (``2026-12-23-final-pass/worst_paths.txt``). The items that
run 32 left open are given before and after in the following table.

=======================  ===========================  ======================
Item                     Run 32                       Run 35
=======================  ===========================  ======================
Clock-pin slew, typical  218.7 ps at 4 pins           96.6 ps at the worst
Slew, slow corner        18 pins over, worst 3.138    none over
                         ns against 2.507 ns
Capacitance              _130506_/Y 318.5 fF,         none over
                         fanout16679/X 496.5 fF,
                         fanout16688/X 460.8 fF
Setup, slow              +0.002 ns                    +0.051 ns
Hold, fast               +0.045 ns                    +0.045 ns
=======================  ===========================  ======================

Every other check passed: DRC with density (no marker; the 859 markers
inside the bond pad and I/O cell black boxes are not counted; the kit's
extra rules were not run), LVS (28 of 28), IR (0.64%, 7.7 mV at the
workload's power), power (95.6 mW), antenna, crossings (with run 32's
chain ends, since the final pass does not stitch again), bench, gate-level
simulation (14 of 14), equivalence (6 of 6), coverage, mutants (90%, 95%
in control logic), placement (cell area 1,236,354 um2, 61.55%), grid,
macros, corners, parasitics, constraints, exceptions and SDC. The record
wrote 18 figures into ``runs/signoff.csv``.

Own checks
==========

The project's checks ran beside the sign-off run on the same database, and
their results are given in the following table.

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
Insertion delay, slow, extracted   3.407 ns (earliest sink 2.033 ns)       3.5 ns
Idle standard-cell power           5.79% of imaging (estimate)             15%
IR drop at 1.25 x peak (177.0 mW)  VDD 1.845%, VSS 1.069% (estimate)       2%
Utilization                        52.43% at the start, 61.55% at the end  53%
=================================  ======================================  ==========

The insertion delay, idle power and IR figures now time the cells with the
platform's Liberty, as the flow and the sign-off do (commit 4724695); run
32's figures came from the kit's later revision of the same Liberty. The
power and IR figures are estimates, since the SRAM power comes from the
typical Liberty alone.

``make views`` ran on the same database from 01:12 to 01:16 and read every
view back (18 of 18, ``2026-12-23-final-pass/views_readback.txt``). Its
timing of the views now equals the sign-off command's at every mode and
corner (for example +0.051 ns setup at slow and +0.045 ns hold at fast in
func). The difference of run 32 (-0.269 ns on ``csm0_addr[8]``) came from
the Liberty: the view scripts read the kit's revision 0.1.4 of the cell
Liberty, while the flow and the sign-off read the platform's copy,
revision 0.1.3. With the platform's copy, run 32's views gave +0.002 ns at
``csm0_addr[4]``, as its sign-off did. The BIST log excerpt is in
``2026-12-23-final-pass/bist_sim.txt``.

Release run
===========

``signoff run signoff/magdalena.toml -D variant=base_eco --release -j 12``
ran alone on the machine on run 35's database from 01:45 to 02:55 and
gave::

  SIGNOFF FAIL magdalena (not signed off): 30 passed; failed: routing;
  not applicable: frozen, rebuilt, levels

A release admits no open item, so the routing check's ``top_layer`` item,
open in the sign-off run, fails it. Every other check gave the sign-off
run's result, and the release's record check passed 20 of 20 items against
``runs/signoff.csv``. Release 1.0 is therefore not made.

Not run
=======

No ``make signoff`` from a clean checkout has run with the final pass, so
passes 1 to 3 with the antenna margin and the final pass after them are
untried together. Finding L8 (branch balance) is unchanged.
