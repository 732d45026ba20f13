==================================================
Run record: column inset and interface rows
==================================================

Run 8 left 12,190 units of global-route overflow, and its congestion report
was read cell by cell (``runs/2026-12-20-layout.rst`` has the run). Of the
overflow, 4,483 units lay in the I/O ring, 6,051 over the macros and 275 in
the 35 um margins, nearly all of it in cells of zero capacity. The nets
behind it joined two places of one column on either side of a macro, for
example::

  net _102585_: loads at x 2,168 to 2,190 um, y 1,323, 1,682, 2,105 and 2,151 um
  (below auto_ram, channel C, channel D)

No vertical layer is open over a macro, so such a net can only go round the
column. The placer had put logic shared by several macros into the pin
channels, about 380 nets joined channels C and D, and the router, allowed to
overflow, ran them through the macros and the I/O cells.

Run 9 (commit 6f1d288, synthesis of run 8) changed the floorplan as section
10 of the specification now describes: columns 40.32 um inside the core
edges with routing strips outside them, interface registers and tie cells
held in rows at each pin edge, the rest of each channel a soft blockage,
Metal2 and Metal4 blocked over the macros. The first attempt at 60% row fill
with hard channel blockages failed legalization on 12 cells at the west end
of ``ring1``::

  [INFO DPL-0034] Detailed placement failed on the following 12 instances:
  [INFO DPL-0035]  wire10971
  [INFO DPL-0035]  u_core.u_ring1.rdata\[5\]$_DFFE_PP__1902

so the rows were filled to 50% and the channel blockages made soft. The
placement then legalized, and after the tree and its repair the placed slack
was +0.02 ns (setup) and +0.07 ns (hold).

The global route of run 9 did not improve. The following table compares the
final overflow of the two runs by where it lies.

=================================  =========  =========
Where                              Run 8      Run 9
=================================  =========  =========
I/O ring                           4,483      6,867
Over the macro columns             6,051      4,592
Margins and strips                 275        172
Core                               1,381      582
Total                              12,190     12,213
=================================  =========  =========

In run 9, 128 core nets crossed the west and east pad rows, whose cells have
no capacity, to reach the band between the I/O cells and the die edge, which
holds only the seal ring and the bond pads and was left open, and ran north
and south there. The review of the change (``doc/design_review.rst``,
section 5) found two more causes: the via stacks of the row rails under the
core ring took 42 of the 74 vertical tracks of each margin, and 52 leaf clock
buffers stood across a macro from their registers. The band is now blocked
but for a window at each pad pin, the rails end at the core edge, and leaf
buffers are moved to their sinks.

Run 10 (commit 77ee4d6) routed run 9's placement again with the band
blocked. The overflow fell to 9,006 units, and the following table sorts it
by where it lies.

=================================  =========
Where                              Run 10
=================================  =========
Over the macro columns             6,833
I/O ring                           691
Strips beside the columns          558
Corridor                           527
Channels and north channel         397
=================================  =========

With the band closed, the nets no longer leave the core, but 262 of them
still cross a macro, 85 over ``csm3`` and 53 to 62 over each of ``ring0``
and ``ring1``, while the strips and the corridor beside the channel mouths
are themselves at their capacity. The north-south demand of the column
fields, the ring and bin traffic of channels A and B to the south band and
the CSM traffic of channels C and D to the CSM adders in the south band, is
larger than what the strips and the corridor carry. Detailed routing was not started on these results.

Run 11 (commit bdbc51d, flow variant ``route10``) was placed and routed from
the same synthesis with the fixes of the review: the row rails end at the
core edge, 114 leaf clock buffers were moved to their sinks after the tree,
the chains walk the column fields row by row, and every held register has a
free site after it (its first attempt failed legalization where the resizer
had upsized a held read register into a channel mouth, DPL-0033). After the
tree and its repair the placed slack was 0.00 ns (setup) and +0.06 ns (hold).
The overflow of the global route fell to 2,250 units::

  Metal2          278370        150920           54.22%             1 /  2 / 387
  Metal3          502517        271056           53.94%             2 /  1 / 667
  Metal4          685105        201352           29.39%             1 /  3 / 1015
  Metal5          853021        178931           20.98%             3 /  1 / 181
  Total          2319013        802259           34.59%             7 /  7 / 2250

=================================  =========  =========
Where                              Run 10     Run 11
=================================  =========  =========
Over the macro columns             6,833      1,861
I/O ring                           691        0
Strips beside the columns          558        53
Corridor                           527        151
Channels and north channel         397        185
=================================  =========  =========

The placement of run 11 after the tree is shown below: the columns stand off
the core edges, the interface rows line the pin channels, and the rest of
each channel is empty.

.. image:: 2026-12-21-inset/placed.png
   :width: 600

110 nets still cross a macro. Their pins were sorted by region on the
database after the tree. The largest groups join the rows below
``auto_ram`` with channel C (34 nets, over ``auto_ram`` and ``csm3``),
channel B with the north channel (15, over ``bin_lo``), and channel A or B
with the south band (24, the ring and bin traffic). The strips now keep most
of their tracks, so these nets are short of a way round at the channel mouths
rather than of north-south capacity. They are the next step of the
floorplan, and detailed routing waits for a global route without overflow.

The stage then repaired on global-route parasitics against the flow's
constraints at both corners. ``repair_design`` fixed 255 slew and 127
capacitance violations with 466 buffers. Setup went from -3.42 ns (the BIST
fail flag of ``csm1``) to -0.40 ns at the read register of ``bin_lo``, and
hold stopped at -0.46 ns on a scan input of ``csm2``'s read register::

      final |  11 | 233 |  99 | 0 | 63 | +0.1% | -0.403 | -0.7 | -1.7 | 7 | u_core.u_bin_lo.rdata\[15\]$_DFFE_PP_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
      final |   1 |   2 |   0 | +0.3% | -0.458 | -2.992 | u_core.u_csm2.rdata[0]$_DFFE_PP_/SCD

Antenna repair after global routing found 271 violations and inserted 295
diodes, leaving 175. These figures rest on global-route parasitics with
overflow and were not read by sign-off.
