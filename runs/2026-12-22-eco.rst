================================================
Run record: repair on extracted parasitics (ECO)
================================================

Run 28 (flow variant ``route26_eco``) repairs run 26's routed database, the
best one so far, on extracted parasitics in every sign-off mode and routes
only the nets that the repair changed. It replaces the hold ECO of run 27,
whose route of every net undid its own repair.

Why the changed nets could not be routed alone
==============================================

The hold ECO of run 27 stopped twice on ``DRT-1010`` (a non-orthogonal wire)
when it routed only its changed nets. The detailed router reads a net's wire
path by path and closes a segment only at a via, a new path or a turn of the
next point. A small script that follows the same reading found no such wire
in run 26's final database but 1,500 nets in the ECO's first output::

  nets with non-orthogonal read-back: 0        (route26/6_final.odb)
  nets with non-orthogonal read-back: 1500     (route26_eco/hold_func.odb)

The ECO extracted its parasitics in the session that wrote the database, and
the extractor orders every wire of the block again before it extracts. The
ordered wires put an extension point after a point that the reader takes as
the end of a straight run. ``flow/eco_extract.tcl`` now extracts in a session
of its own that writes no database (41 s), and the repair reads its SPEF.

Four more faults were met on the way and fixed in the scripts:

* The incremental global router rebuilds its routes from the wires with some
  pins unreached (``RSZ-0074 ... found route to 2 pins, expected 8``), and the
  repair's netlist edits then stopped it (``GRT-0703``). The route session
  runs a plain global route instead. It routes only the nets without wires
  (813 in pass 2) and the detailed router keeps every other wire.
* With extracted parasitics and no estimate source, the resizer could not
  rebuffer any net (``RSZ-0075 makeBufferedNet failed``). The repair sets the
  placement source after reading the SPEF, so that only changed nets are
  estimated.
* The interface registers that the flow places at their macro pins are
  ``FIRM``. Resized in place, they overlapped a neighbour, and the legalizer
  left them there (``DPL-0033``, six cells). Changed ``FIRM`` cells are freed
  for the legalizer, and every other cell is ``LOCKED``.
* A net can keep its pin count while one pin is replaced, when the resizer
  removes a buffer. Its old wire then missed the new pin and the router
  stopped (``DRT-0206``, ``1 pin not visited``). Changed nets are found by
  their pin lists.

Long wires and rebuffer chains
==============================

The first pass (func only, routed) took setup from -4.057 to -2.414 ns on
its own extraction, but left the worst path as it was. The NAND3 that drives
``csm2_addr[3]`` still drove 0.51 pF at 6.70 ns of slew. Its pins lie 400 um
apart, but the route runs round the east column, and ``repair_design`` and
the rebuffering plan from the placement estimate of the net, so they left it
alone. 446 pins in all were over the slew limit on extracted parasitics. The
repair now gives every driver with an extracted output slew over 2 ns a
``sg13g2_buf_16`` at its pin before ``repair_design`` runs (195 nets in pass
2).

The setup repair of pass 1 had also strung ``sg13g2_buf_1`` rebuffers in
series, twenty of them on the path into ``csm2_addr[7]``::

  0.184    5.181 ^ rebuffer15593/X (sg13g2_buf_1)
  ...
  0.111    7.361 ^ rebuffer15574/X (sg13g2_buf_1)

and buffer removal had merged loads onto single drivers up to a fanout of 19.
The setup repair now keeps every buffer (``-skip_buffer_removal``), and
chains of four or more rebuffers are removed after it (164 cells in pass 2).

Clock tree
==========

``flow/eco_clock.tcl`` splits each clock buffer with more than eight loads
into two of the same size, the loads east of the median moving to the twin
(``clkbuf_0`` of ``gclk_auto_regs`` and ``gclk_bins_regs`` at 16 loads each,
and a leaf of ``gclk_ring`` at 12). Registers left by the tree builder on a
trunk net, whose clock pin sees the whole trunk wire, get a buffer of the
net's leaf size at their centre when their slew at the slow corner is over
0.2 ns: seven nets, among them the ``csm3`` read register that had 448 ps at
the typical corner.

Pass 1
======

Pass 1 ran the repair in func only and routed it before the later changes
above were made (long-wire buffers, chain removal and the kept buffers came
after it). Its repair gave, with placement estimates on the changed nets::

  before   func    setup   -4.057 ns  TNS  -124.041 ns  hold   -0.127 ns  TNS    -1.588 ns
  repaired func    setup   -2.113 ns  TNS   -14.283 ns  hold    0.080 ns  TNS     0.000 ns

with 582 cells new, resized or moved and 1,159 nets changed. The detailed
route of those nets converged in five iterations (11,136, 1,119, 915, 12, 0)
and the antenna repair in four rounds (40, 6, 2, 2 nets, then none). The
pass took 50 minutes at 12 threads, 10 of them in the repair.

Pass 2
======

Pass 2 repaired each mode in turn on pass 1's routed database and routed
once at the end. Each mode reads the extraction of the database before it,
in which the nets changed earlier in the pass have no wires and are timed
without wire load.

=======  =====================  ======================  ======  ======  ============
Mode     Before (setup / hold)  After (setup / hold)    Cells   Nets    Notes
=======  =====================  ======================  ======  ======  ============
func     -2.414 / -0.119        +0.015 / +0.082         326     643     195 long wires
shift    +7.691 / -2.404        +7.691 / +0.081         113     170     77 hold buffers
capture  +0.094 / +0.065        +0.094 / +0.084         1       2
bist     +0.094 / -0.053        +0.094 / +0.084         6       10
=======  =====================  ======================  ======  ======  ============

The figures after the repair rest on placement estimates for the changed nets
and are not sign-off figures. The route of pass 2 took 29 minutes: 813 nets
without wires, detailed route at 9,421, 748, 645, 1, 1, 0 violations, and
antenna repair in two rounds (46 nets and 141 diodes, then 6 nets and 8
diodes) to none.

On the project's extraction of pass 2's route, func missed setup by 1.983 ns
(TNS -7.62 ns) and shift missed hold by 0.420 ns. Both were on nets that
pass 2 had made and timed without wire load. The BIST read-pending flags of
``bin_lo`` and ``bin_hi`` hang on two ``sg13g2_buf_1`` fanout buffers that
``repair_design`` put on the field-crossing BIST net::

  0.313    1.965    1.746   10.034 ^ fanout16641/X (sg13g2_buf_1)
  0.264    1.668    1.406   12.101 ^ fanout16640/X (sg13g2_buf_1)

and a long-wire ``sg13g2_buf_8`` at the ``pdm_dat[6]`` pad took the delay
off a scan input's hold cell. Pass 3 repeated the four modes on that route.

=======  =====================  ======================  ======  ======
Mode     Before (setup / hold)  After (setup / hold)    Cells   Nets
=======  =====================  ======================  ======  ======
func     -1.983 / +0.031        +0.034 / +0.080         46      92
shift    +7.646 / -0.421        +7.646 / +0.081         37      64
capture  +0.043 / +0.083        no change               0       0
bist     +0.043 / +0.030        +0.043 / +0.083         0       0
=======  =====================  ======================  ======  ======

The route of pass 3 took 19 minutes: 155 nets, 3,242, 186, 121, 0
violations, and antenna repair of 11 nets (36 diodes) to none. The final
report, stream, seal ring and fill followed (``scripts/finish_gds.py``,
395 s, its density check passing).

Sign-off of run 28
==================

The sign-off command ran in full on run 28 (``-D variant=route26_eco -D
stage=6_final_eco``, 10 jobs). The following table gives the worst slack of
each mode at each corner, in ns.

=======  ============  ============  ============  ============
Mode     Setup, slow   Hold, slow    Hold, typ     Hold, fast
=======  ============  ============  ============  ============
func     -0.250        +0.238        +0.142        +0.063
bist     -0.250        +0.238        +0.142        +0.063
shift    +7.635        +0.247        +0.142        +0.063
capture  -0.225        +0.247        +0.142        +0.071
=======  ============  ============  ============  ============

Setup at the typical corner is +3.37 ns and at the fast corner +4.15 ns.
Setup misses on four endpoints in func and bist (TNS -0.72 ns) and on two in
capture (TNS -0.30 ns); recovery and hold are met everywhere. The func path
starts at ``bist_running`` on the free branch of the tree and ends at the
BIST read-pending flags of ``bin_lo`` and ``bin_hi``::

  0.2499    0.7747 ^ wire13723/X (sg13g2_buf_16)
  0.4260    1.2007 ^ clkbuf_eco_4/X (sg13g2_buf_16)
  0.1363    1.3370 ^ branch_delay_free13774/X (sg13g2_buf_4)

``clkbuf_eco_4`` is a buffer of ``flow/eco_clock.tcl`` in its first form,
which took the first stage of the free branch's delay chain for a slow
register pin and delayed the whole branch by 0.43 ns. The same form had
split the leaf of ``gclk_ring`` at 12 loads, six of which were antenna
diodes, so its twin drove diodes only. The script now counts no diode as a
load, buffers register clock pins alone, and takes out the buffers of its
first form. The worst paths of each mode are in
``2026-12-22-eco/worst_paths.txt``.

The other checks of the run:

=============  ======================================================
Check          Result
=============  ======================================================
bench          12 of 12; ``hop_cycles`` 59,428, ``bist_cycles`` 5,129
gatesim        14 of 14, bench on the final netlist
equiv          6 of 6
coverage       13 of 13
mutants        2 of 2
clocks         passes (clock-pin slew and port skew); the pending row
               is removed
electrical     open: 99 slew pins at the slow corner, worst the SRAMs'
               BIST pins (``A_BIST_WEN`` of ``csm3`` 1.90 ns against
               the macro's 0.595 ns), 15 over capacitance (322 fF)
routing        5 of 6, ``top_layer`` on the 49 pad nets at the bond pads
antenna        passes
crossings      13 of 17 (below)
ir             passes: 0.64% (VDD) and 0.51% (VSS) at the workload's
               power
power          passes
grid           passes
placement      passes
macros         passes
lvs            passes, 28 of 28 items
drc            passes: no marker (main deck and density, extra
               rules left out as at a release), 67 minutes
faults         stopped in this run on a reason-less row that the
               pending file held while the run read it; passes when
               run alone afterwards (133 s)
record         fails: the figures of ``runs/signoff.csv`` are run 8's,
               and this run did not record its own
views          ``make views``: 18 of 18 read-backs pass
bist-sim       ``make bist-sim`` on the final netlist: status
               0x14093000 (5,129 cycles), the planted ``auto_ram``
               fault reported against that macro alone
chains         ``scripts/check_chains.tcl``: 8 chains of 1,060 to 1,061
               flops, 2 lockup latches
insertion      ``scripts/insertion_delay.tcl``: 3.153 ns (limit 3.5)
hold buffers   ``scripts/hold_buffers.tcl``: 2.09% of cell area
=============  ======================================================

The run took 67 minutes with 10 jobs, LVS (65 minutes) and DRC (67
minutes) among them.

The crossings check fails on the scan chains of the present stitch, which
run 8's sign-off had not seen: the ``[[crossing]]`` entry of chain ends still
names run 8's, and one chain passes from stage 1 of the command FIFO's
write-pointer synchronizer into a lockup latch. Both come from the stitch
of run 15's placement, not from the ECO.

Run 29
======

Pass 4 repeated the four modes on run 28's route with the corrected clock
script, which took out ``clkbuf_eco_4`` and the diode-only twin, and gave
12 more drivers of long wires a buffer. Its route took 24 minutes (154
nets). Only the timing group of the sign-off command ran on it (stage
``p4_routed``, before the final report): setup is met in every mode (worst
+0.025 ns), and hold misses by 0.013 ns at the fast corner in func and bist
on six address pins of ``ring0`` (TNS -0.04 ns), which the free branch's
earlier clock moved. Slew is over its limit on 52 pins, capacitance on 17
(func) and 19 (shift). LVS and DRC did not run on run 29.

Run 30
======

Pass 5 repaired func and bist on run 29's route: hold on the ``ring0``
address pins (37 cells and 70 nets in func, four more long-wire buffers,
nothing in bist), and its route of 70 nets converged (632 violations, then
none) with one antenna round (3 nets). The timing group of the sign-off
command on it (stage ``p5_routed``) passes every slack item; its only
failure is the pending row that no longer fails.

=======  ============  ============  ============  ============
Mode     Setup, slow   Hold, slow    Hold, typ     Hold, fast
=======  ============  ============  ============  ============
func     +0.026        +0.245        +0.149        +0.059
bist     +0.026        +0.245        +0.149        +0.059
shift    +7.642        +0.260        +0.156        +0.069
capture  +0.026        +0.260        +0.156        +0.078
=======  ============  ============  ============  ============

Slew stays over the limit on 40 pins at the slow corner, nearly all at the
SRAMs' BIST pins (``A_BIST_WEN`` of ``csm3`` 1.89 ns, ``A_BIST_CLK`` of
``ring1`` 1.77 ns, against the macro's 0.595 ns), and capacitance on 15
(370 fF at most). LVS, DRC and the other checks did not run on run 30, and
``make eco`` as committed runs three passes of the final scripts, which
were not run from run 26 in one go.
