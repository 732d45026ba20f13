==============================================
Run record: nets that leave the pin channels
==============================================

Run 11 (``2026-12-21-inset.rst``) ended its global route with 2,250 units of
overflow, 1,861 of them over the macro columns on 110 nets. Their pins were
read from the placed database and sorted by where they lie in the columns.
The following table gives the main groups.

=======================================================  ====  ============
Net joins                                                Nets  Example
=======================================================  ====  ============
Channel A and the south band under the west column       14    ``_048810_``
Channel C (or ``auto_ram``'s pins) and the south band    25    ``net10868``
Channel B and the south band                             10    ``net7120``
Channel B and the north channel, signal                  8     ``net7115``
Channel B and the north channel, pair clock tree         10    ``clknet_7_42__leaf_u_core.gclk_pair``
Channel C and the south band, tree dummy loads           8     ``clknet_leaf_44_u_core.gclk_csm_regs``
=======================================================  ====  ============

A net between a channel and a point above or below its column has no route
that is an L or a Z, since no vertical layer is open over a macro. The
router must go round the column end, which for a pin in the middle of a
784 um macro is up to 800 um outside the net's bounding box, and after 30
iterations it still preferred the overflow. The overflow per iteration did
not converge (5,425, 2,917, 2,527, 1,680, 3,911 and 2,335 markers at
iterations 5 to 30).

Two of the groups are placement faults. The north channel over each column
held 1,300 cells of the pair engine and the upper levels of the pair clock
tree, which the placer had put there beside their loads in channels B and D::

  north channel, west column: u_spectral 345 cells, 387 other gates, 83 clock buffers
  north channel, east column: u_spectral 235 cells, 175 other gates, 31 clock buffers

and legalization had moved dummy loads of the tree across ``csm3`` and
``auto_ram`` into the south band::

  clkload750 sg13g2_buf_8/A (1960,1340), driven from channel C at (1950,1627)

Run 12 (commit 65a135b, flow variant ``route11``, synthesis of run 8) blocked
the north channel over each column for cells, moved each dummy load next to
its driver after the tree (916 moved), and cut the rows 2.5 um short of every
macro's top and bottom edge for the NW.b1 spacing seen in run 8's DRC. It
also tried buffers at the corridor end of each channel
(``flow/channel_exits.tcl``): every net that joins a channel with a point
above or below its column got a ``sg13g2_buf_4`` 4 um into the corridor for
its pins in the channel, so that each remaining segment had a free L-shaped
route::

  Channel exits: 998 nets, 1035 buffers

After the tree, the placed slack was +0.01 ns (setup) and +0.06 ns (hold).
The global route was stopped at iteration 17, because the overflow had grown
and was still rising (15,540, 15,689 and 16,392 markers at iterations 5, 10
and 15). The following table compares iteration 15 of the two runs.

=================================  =========  =========
Where (iteration 15)               Run 11     Run 12
=================================  =========  =========
Over the macros, horizontal        346        9,053
Over the macros, vertical          1,860      14,047
Core outside the macros            515        4,977
Strips, margins, I/O ring          52         313
Total                              2,773      28,390
=================================  =========  =========

The horizontal overflow lay at the corridor ends of the columns (x 1,000 to
1,180 um and 1,600 to 1,800 um). The exits sent about 260 more nets of each
channel through its corridor mouth, whose 81 um give about 260 horizontal
tracks after the global router's reductions, and which already carried the
crossbar's read data. The exits were taken out again; the blocked north
channel, the dummy loads and the cut rows stay.

Runs 13 and 14 (flow variants ``route12`` and ``route13``, synthesis of run
8) both ran the flow of commit 1633680, which takes the exits out of run 12's
and cuts the rows 2.5 um from every macro side as well (review finding F7).
Run 14 put back the exits with the script fixed for findings F8 and F9:
macro pins within 1 um of a channel count to it, and the exit pass runs again
after each repair. That script was never committed. The following table gives their figures after the tree, on
placement parasitics with the flow's constraints.

======================================  ==========  ==========
After the clock tree                    Run 13      Run 14
======================================  ==========  ==========
Exit buffers                            none        291 + 106 + 50
Dummy loads moved to their drivers      877         not read
Setup WNS (ns)                          +0.02       -1.10
Setup TNS (ns)                          0.00        -13.66
Hold WNS (ns)                           +0.08       not read
======================================  ==========  ==========

The exits added after the repair that follows the tree sit on paths that the
repair had just met, and no repair runs after them. The machine that ran both
was shut down during their global routes, and their databases and reports
were lost with it, so neither has an overflow figure. The exits were not
taken further: each attempt cost either routing resources at the corridor
mouths (run 12) or timing (run 14).
