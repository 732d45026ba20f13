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
Antenna diodes (jumpers)                 not run     563 (215)
Antenna nets left                        not run     1
Guides above Metal5                                  none
=======================================  ==========  ==========

Setup and hold are the repair's own figures on global-route parasitics with
the flow's constraints. The hold repair stopped at -0.163 ns on the scan
input of ``u_csm3.rdata[0]`` (``RSZ-0064``), a path that the hold repair of
each sign-off mode on the routed database takes up again.
