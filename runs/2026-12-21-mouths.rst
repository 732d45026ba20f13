==============================================
Run record: legalization and channel mouths
==============================================

Run 23 (commit 2ade759, flow variant ``route23``) repeated run 21 on run 15's
placement and tree with the committed routing stage, and gave the same
figures: 66 units of overflow after the first route, 59 after the first pass
of exits and 133 after the repair of slew and capacitance (398 buffers) and
the second pass. The repair of setup and hold on global-route parasitics
that followed left setup at -1.281 ns on three endpoints, the worst the read
register ``u_ring2.rdata[56]``, and hold stopped at -0.165 ns on a scan input
(``u_spectral.csm3_addr[2]``). The run was stopped there.

Legalization
============

The worst setup path of run 19, into ``u_csm1.rdata[62]``, was read on run
15's placed database. Its NAND2 between the macro output and the read
register stood in the south band, 750 um from every pin it joins::

  _190369_ sg13g2_nand2_1 at 2360,1341 box 2300-2379,2088-2130

Each cell of the database was compared with the box of the pins that it
joins (nets of up to 12 pins). After global placement 6 cells lay more than
100 um outside their box, after legalization 18, two of them more than
400 um. Repair had placed the NAND2 on the macro's pin, at (2378.6, 2083.8),
inside the outline of ``csm1`` and in the hard blockage of channel D's mouth,
and the legalizer moved it off the macro through its far side::

  max displacement          754.8 u

``flow/lift_cells.tcl`` now sets every cell that overlaps a macro or a hard
placement blockage at the nearest point outside all of them before each
legalization of the flow. On the same database 626 cells were lifted, and
the largest move fell to 81.9 um. Run 24 (commit d21e778, flow variant
``route24``) reran detailed placement, the tree and the global-route stage
from run 15's resized placement with it.

=======================================  ==========  ==========
Figure                                   Run 23      Run 24
=======================================  ==========  ==========
Largest legalization move (um)           754.8       81.9
Setup after the tree and its repair      +0.01       +0.02
(ns, placement parasitics)
Hold after the tree (ns)                 +0.07       +0.08
First route, overflow                    66          59
After pass 1                             59          55
After the slew repair and pass 2         133         94
Setup after the timing repair (ns)       -1.281      -1.347
Hold after the timing repair (ns)        -0.165      +0.082
=======================================  ==========  ==========

The two endpoints that run 24 left in setup are read registers of ``ring1``
whose macro outputs (``u_ring1.macro_dout[52]`` and ``[54]``) are among the
nets that still overflow, so their global routes detour.

Channel mouths
==============

All but 7 of the 66 units of run 23's first route lie in gcells with no
vertical capacity, over the edge of a macro at a pin channel: at
y = 1,670 to 1,685 um over the top of ``ring1``, 1,764 to 1,771 um at the
foot of ``ring2``, 2,081 um at the top of ``bin_hi``, and 1,598 to 1,700 um
at the ends of ``csm3`` and ``csm2``. The nets are connections between a pin
channel and a point outside it, such as ``_085975_`` from channel A at
(864, 1703) to the south band at (864, 1264). The router ran each on Metal5
over the edge of the macro and stepped into the channel through a gcell
with no vertical track, since the channel's own horizontal tracks were
taken at its mouth::

  violation type: Horizontal congestion
    comment: capacity:20 usage:21 overflow:1
    bbox = (1159.2000, 1728.0000) - (1166.4000, 1735.2000) on Layer -

No vertical track crosses a macro, so every net that leaves a channel runs
out through one of its mouths. The following table counts the nets of run
23's tree that have a pin in a channel and another outside it, by the side
on which the other pins lie.

=======  ==========  ========  ========  =====
Channel  Nets        West      East      Both
=======  ==========  ========  ========  =====
A        446         136       226       84
B        366         26        325       15
C        446         262       168       16
D        357         230       113       14
=======  ==========  ========  ========  =====

At Metal3's reduction of 0.5 a mouth of 81 um offers 20 to 21 horizontal
tracks a gcell, about 230 in all. Run 25 (flow variant ``route25``, run 15's
tree) reduced Metal3 by 0.3 in the routing stage.

A first form reduced Metal3 by 0.2 everywhere and by 0.375 more in the south
band, the north band and the corridor, where the logic is dense, with the
router's region adjustments. The router wrapped edge capacities round to
65,535 (550 lines of ``GRT-0113 Underflow in reduce: cap, reducedCap: 0,
65535``), and Metal3 showed 36,595,961 units of resource. That form was
stopped and is not used.

The second form reduced Metal3 by 0.3 everywhere. The first route of run 25
ended without overflow, in 17 minutes of routing against 30 for run 23::

  Metal3          688336        280593           40.76%             0 /  0 /  0
  Metal4          762219        135220           17.74%             0 /  0 /  0
  Metal5         1043448        119116           11.42%             0 /  0 /  0
  Total          2905065        732098           25.20%             0 /  0 /  0

The router writes no congestion report when nothing overflows, and the exit
script stopped on the missing file. The stage's wrapper of ``global_route``
now removes the last report before each route and reads the router's
``GRT-0115`` warning. Without it and without a report, the pass buffers
nothing. A report without the warning, or the warning without a report,
stops the stage. Both were seen to stop it on a planted report and a
removed one.

Run 26
======

Run 26 (flow variant ``route26``) ran the routing stage of this commit on
run 24's placement and tree, that is with the lift in every legalization
and Metal3 at 0.3. The whole stage took 34 minutes (87 in run 19).

=======================================  ==========  ==========
Global-route stage                       Run 23      Run 26
=======================================  ==========  ==========
First route, overflow                    66          0
Exit buffers of pass 1                   32          none
Slew and capacitance repair, buffers     398         352
(time)                                   (25 min)    (4.4 min)
After the repair and pass 2              133         0
Setup after the timing repair (ns)       -1.281      +0.004
Hold after the timing repair (ns)        -0.165      -0.163
Antenna diodes (jumpers)                 not run     566 (215)
Antenna nets left                        not run     0
Guides above Metal5                                  none
=======================================  ==========  ==========

Setup and hold are the repair's own figures on global-route parasitics with
the flow's constraints. The hold repair stopped at -0.163 ns on the scan
input of ``u_csm3.rdata[0]`` (``RSZ-0064``), a path that the hold repair of
each sign-off mode on the routed database takes up again.

Detailed route
==============

With no overflow left and setup met on global-route parasitics, run 26 went
on to the detailed route at 14 threads, with no cap on its iterations. It
converged in seven iterations and 27 minutes::

  [INFO DRT-0199]   Number of violations = 24281.
  [INFO DRT-0199]   Number of violations = 8140.
  [INFO DRT-0199]   Number of violations = 7317.
  [INFO DRT-0199]   Number of violations = 82.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 0.

The antenna repair after it found 49 nets, inserted 86 diodes and routed
again to zero violations (1,286, 183, 147, 0), then 3 nets (3 diodes) and a third round
(57, 18, 3, 0), after which the router's check found none::

  [INFO ANT-0002] Found 0 net violations.

The routed stage took 53 minutes in all. Fill, the final report and the
stream followed (``Design area 2643419 um^2 61% utilization``). The layout
picture ``2026-12-21-mouths/routed.png`` is the routing view that the flow's
final report writes for run 26: the crossbar runs east and west on Metal5
over both columns, and each pin channel leaves through its two mouths.

Run 8, the only route before, had stopped after four iterations at 17,627
violations.

Routed timing and the hold ECO
==============================

The sign-off command judged run 26's routed database before the hold ECO
(``--only timing`` and a layout subset, ``-D variant=route26 -D
stage=6_final``). Parasitics, corners, constraints, exceptions and the SDC
pass; slack, clocks and electrical stay open. The following table gives the
worst slack of each mode at each corner, in ns, with the sum over the
failing endpoints in parentheses.

=======  ====================  ==================  =================  ===================
Mode     Setup, slow           Hold, slow          Hold, typical      Hold, fast
=======  ====================  ==================  =================  ===================
func     -4.057 (-122.6)       -0.030 (-0.05)      -0.048 (-0.27)     -0.164 (-1.67)
bist     -4.057 (-122.6)       -0.030 (-0.05)      -0.048 (-0.27)     -0.164 (-1.67)
shift    +12.351               -2.313 (-23.75)     -1.537 (-15.87)    -1.090 (-11.46)
capture  -4.057 (-107.6)       +0.094              +0.029             -0.011 (-0.02)
=======  ====================  ==================  =================  ===================

Setup is met at the typical (+1.55 ns) and fast corners. Recovery misses by
0.10 ns in func and bist and by 0.42 ns in capture (from ``rst_n``) on the
address registers of ``csm2``. The worst setup path runs from the map unit
to the read-address register ``csm2_addr[3]`` in channel C, whose last gate,
a NAND3 in the south band at (2000, 1281), drives the register at
(2016, 1676) round the east column, since no vertical track crosses
``auto_ram`` and ``csm3``::

  4.508   12.878 v _129871_/Y (sg13g2_nand3_1)
  0.562   13.441 v u_core.u_spectral.csm2_addr[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

These lines are the project's own reading on the flow's extraction, which
gave -3.13 ns; sign-off's extraction gives -4.06 ns and a slew of 6.96 ns at
the register. 162 endpoints miss in
func, mostly the address registers of the CSM macros and the BIST fail
flags, all fed from the south band across a column. The repair on
global-route parasitics had met setup (+0.004 ns), so these routed nets are
slower than the global route's estimate of them; the flow has no setup repair after
the detailed route. The global-route database of run 26, read back with
its guides, already shows the path at -1.64 ns, with the flow's
constraints and with those of func alike, and 0.334 pF on the NAND3's
output::

  0.334    4.526    3.305   12.094 v _129871_/Y (sg13g2_nand3_1)

So the net changed after the stage's timing repair, in the incremental
routes, the lift before each legalization or the antenna repair's diodes
and jumpers; these were not told apart. Sign-off also finds 663 pins over the slew limit, 115
over capacitance, fanout 16 at two clock root buffers and clock-pin slew of
448 ps at six registers of ``csm3`` (typical corner). The antenna check
passes, and its pending row was removed. The routing check passes 5 of its
6 items; the one that fails counts 49 nets above Metal5, the signal pad
nets, whose port pins and wires lie on TopMetal2 at the bond pads that
``flow/pad_ring.tcl`` places::

  fail top_layer: 49 nets above Metal5: clk on TopMetal2 at 1552.000 2692.000 um, ...

Placement, grid and macros pass. LVS on the finished GDS of run 26 (seal
ring and fill added by ``scripts/finish_gds.py`` in 395 s) passes all 28
items in 56 minutes, the macros and I/O cells being the kit's black boxes;
its pending row was removed too. Run 8's LVS had found 49 shorts.

``make eco`` then ran on the routed database. The hold repair in each mode
gave (the project's own extraction for the first mode, placement estimates
for the nets that earlier modes changed)::

  before   shift   setup    7.997 ns  hold   -2.247 ns  hold TNS   -23.451 ns
  after    shift   setup    7.997 ns  hold    0.080 ns  hold TNS     0.000 ns
  before   capture setup   -2.533 ns  hold   -0.108 ns  hold TNS    -0.201 ns
  after    capture setup   -1.907 ns  hold    0.080 ns  hold TNS     0.000 ns
  before   bist    setup   -1.784 ns  hold   -0.814 ns  hold TNS    -7.071 ns
  after    bist    setup   -0.942 ns  hold    0.076 ns  hold TNS     0.000 ns
  before   func    setup   -0.873 ns  hold   -0.689 ns  hold TNS   -16.930 ns
  after    func    setup   -0.873 ns  hold    0.081 ns  hold TNS     0.000 ns

with 1,214, 214, 504 and 465 changed nets. Routing the changed nets and the
nets of every macro pin then stopped twice on wires that the detailed router
read back as non-orthogonal (``DRT-1010``), first on the ``pdm_clk`` pad net
and, with the pads' nets routed again too, on a leaf clock net at a pin of
``bin_lo``, where the first iteration stood at 207,856 violations halfway.
``flow/eco_route.tcl`` now routes every signal and clock net of the repaired
database again, with the antenna repair of the routing stage. On run 26's
repaired database (flow variant ``route26_eco``) its global route ended
without overflow, the detailed route reached zero violations in 16
iterations (25,073, 8,513, 7,582, 163, then below 20), and two rounds of
antenna repair (228 nets and 510 diodes, then 16 nets and 47 diodes) left
none. It took 65 minutes at 12 threads. DRC has not been run on run 26.

Sign-off then judged the rerouted database (``-D variant=route26_eco -D
stage=6_1_fill``, timing, routing and antenna). The antenna check passes,
but timing is worse than before the ECO::

  fail setup/func/slow_1p08V_125C: -5.5133 ns (at least 0), u_core.u_clock_control.bist_running$_DFF_PN0_/Q
       to u_core.u_ring1.read_pending$_DFF_PN0_/D; 371 of 18994 endpoints miss, by 260.7 ns in all
  fail hold/func/fast_1p32V_m40C: -0.81734 ns (at least 0), host_din[0] to
       u_core.u_host_link.u_command_fifo.storage[8][0]$_DFFE_PP_/D; 228 of 18898 endpoints miss
  fail recovery/func/slow_1p08V_125C: -0.98178 ns (at least 0), u_core.u_core_reset.stage2$_DFF_PN0_/Q
       to u_core.u_csm3.read_pending$_DFF_PN0_/RESET_B; 20 of 4492 endpoints miss

Hold in shift fell from -2.31 to -0.55 ns at the slow corner, but the host
inputs now miss hold in every mode (-0.55 ns slow, -0.82 ns fast), and slew
reaches 8.59 ns at ``csm2_addr[3]``. Routing every net again, the clock nets
among them, undoes the balance that the repair was made against, and the
repair's own setup figures had rested on placement estimates. A routed ECO
therefore needs a repair on extracted parasitics after its route, setup
included, or a route of the changed nets alone that the router can read
back. Neither was done in this session, and run 26's database before the
ECO remains the best routed one.
