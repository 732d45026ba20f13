==================================================
Run record: vertical capacity across the field
==================================================

Run 15 (commit 1633680, flow variant ``route15``) rebuilt the flow of run 13
from an empty build on a new machine, synthesis included. After the tree and
its repair the placed slack was +0.01 ns (setup) and +0.07 ns (hold), with
859 dummy loads moved to their drivers. Its global route ended with more
overflow than run 11, and the overflow did not settle over the 30 extra
iterations (6,684, 3,573, 3,473, 3,133, 5,440 and 3,960 units at iterations
5 to 30)::

  Metal2          288420        153964           53.38%             0 /  2 / 859
  Metal4          713057        191358           26.84%             1 /  2 / 2542
  Total          2357050        787602           33.41%             6 /  6 / 3877

The congestion report was sorted by where each cell lies. At iteration 20,
812 units lay on vertical layers in the corridor, all between y = 1,350 and
1,500 um and spread over its whole width, and 1,718 over the macros on 93
nets. The router traded one for the other from iteration to iteration.

The pins of every net of the placed database were then counted across
horizontal cuts of the field. The following table gives the nets whose pins
lie on both sides of each cut, and those among them whose pins all lie
within the width of one column, which must leave their bounding box to
cross.

===========  ==========  =====================
Cut (y, um)  Nets        Within one column
===========  ==========  =====================
1,400        1,412       589
1,450        1,400       589
1,550        1,208       589
1,650        1,260       541
1,730        1,129       425
1,850        856         258
2,130        794         385
2,250        173         4
===========  ==========  =====================

At y = 1,450 um both columns are macros, so every one of these nets needs a
vertical track in the corridor or in one of the two outer strips. At the
reductions that the floorplan set (0.65 on Metal2, 0.15 on Metal4) these
give about 980 and 2 x 190 tracks, about 1,360 in all, fewer than the nets.
The nets within one column are mostly the read data of channels A and C to
the south band (``ring2_rdata``, ``csm3_rdata``, 170 nets), logic shared by
the macros of one column (200 nets) and repair buffers in the channels (160
nets).

Run 16 (flow variant ``route16``) routed run 15's placement and tree again
with the reductions at 0.5 on Metal2 and 0.1 on Metal4 in the routing stage
(``flow/route_capacity.tcl``), which gives the cut about 1,600 tracks. The
corridor overflow was gone, and the total fell to 775 units::

  Metal2          411062        193761           47.14%             1 /  1 / 112
  Metal3          502518        262050           52.15%             3 /  1 / 434
  Metal4          762219        156906           20.59%             2 /  2 / 109
  Metal5          853055        156142           18.30%             3 /  0 / 120
  Total          2528854        768859           30.40%             9 /  4 / 775

At iterations 10 to 20 it stood at 496, 316 and 301 units. Of the final 775,
414 lie on horizontal layers over the ends of ``ring1``, ``ring2``, ``csm2``
and ``csm3``, in cells that have no horizontal capacity, and 195 on vertical
layers over the macros, on 35 nets.

Runs 17 and 18 tried the exits again, now taken from the router's own
report (``flow/route_exits.tcl``): after the first global route, each net
that the report shows on a vertical layer over a macro gets a buffer at the
corridor end of each channel that it leaves, and the changed nets are routed
incrementally. Run 17 did so at the old reductions and run 18 at the new
ones. Both were started from run 15's tree. The first two starts stopped in
the legalizer on a division by zero (``dpl::Opendp::pointOffMacro``) inside
``insert_buffer``, which legalizes each new buffer once a global route exists;
the script now runs the legalizer once before it inserts.

=====================================  ==========  ==========
First global route, then exits         Run 17      Run 18
=====================================  ==========  ==========
Reductions on Metal2 and Metal4        0.65, 0.15  0.5, 0.1
Overflow of the first route            3,877       775
Nets over the macros in the report     115         35
Exit buffers (nets)                    93 (88)     27 (24)
Overflow after the exits               3,791       507
Overflow after the repair that         not run     1,334
follows
=====================================  ==========  ==========

At the old reductions the exits only moved the overflow into the corridor,
whose tracks were already short, and run 17 was stopped. In run 18 the repair
of slew and capacitance on global-route parasitics then added 565 buffers,
some of them legalized into the channels with loads across a macro, and the
overflow rose again. The second pass of run 18 did not run, because an
incremental route writes its congestion to the file of the stage's first
route rather than to the one that it is given. Run 16 reached 1,406 units
after its repairs, with 292 antenna diodes.

Run 19 (commit 3aa0f54, flow variant ``route19``) ran the committed stage on
run 15's tree, with an exit pass after the first route and after each of the
three incremental routes that follow the repairs. The following table gives
the overflow after each pass.

===================================  =======  ===========  ========
After                                Exits    Nets left    Overflow
===================================  =======  ===========  ========
First route                                                775
Pass 1                               27       7 + 4 clock  507
Repair of slew and capacitance,      34       45 + 5       1,215
pass 2
Repair of setup and hold, pass 3     5        56 + 5       1,227
Power recovery, pass 4               0        59 + 5       1,227
===================================  =======  ===========  ========

The repair on global-route parasitics left setup at -1.263 ns on three
endpoints, the worst the read register ``u_csm1.rdata[62]``, and hold at
-0.005 ns. The last report holds 371 units on vertical layers over the
macros (64 nets) and 576 on horizontal layers in cells of zero capacity over
the ends of the column macros (58 nets). For most nets that the repairs
left across a macro, no pin in a pin channel has another pin in the same
column outside it, so the exit rule does not apply to them. The script now
names each net that it leaves, with its pin places. The stage was stopped in its antenna repair. No detailed route was
run on any of runs 15 to 19, and the reason for the zero horizontal capacity
at the macro ends was not found.

The review of the change (``doc/design_review.rst``, section 7) found that
the exits lost every net with a bus name (F13), that passes after the timing
repair left their buffers unrepaired (F15), and that the global router gave
Metal5 no capacity over the macros (F14). Metal5 is the top routing layer,
and the router takes it for blocked wherever the layer below it is blocked,
which Metal4 is over every macro. The resource table shows it::

  Metal3     Horizontal    1050885        502518          52.18%
  Metal5     Horizontal    1039400        853055          17.93%

Metal3 is blocked over the 1.44 mm\ :sup:`2` of macros and has about as many
tracks as Metal5, which the macros do not block. Run 20 (commit 3aa0f54,
stopped after its first pass) printed each net that it left, for example::

  Route exits: _008536_ left, no channel pin with another pin in its column: 1196,2092 1108,2096

Run 21 (flow variant ``route21``, run 15's tree) routed globally over
Metal2 to TopMetal1 with TopMetal1 at an adjustment of 1.0, the settings
that commit a11d394 puts into ``flow/route_capacity.tcl``, and Metal5 gained
239,134 units of resource::

  Metal5     Horizontal    1278534       1043448          18.39%
  TopMetal1    Vertical     323893             0         100.00%

The overflow of the first route fell to 66 units, with no horizontal
overflow over the macros left, and it fell at every reported iteration
(1,311, 291, 125, 70 and 67 units at iterations 5 to 25). Run 22 ran the
committed exits of commit 2dc337a at the old top layer for comparison. The
following table gives both.

=================================  ==========  ==========
Global route                       Run 22      Run 21
=================================  ==========  ==========
Top layer of the global route      Metal5      TopMetal1
First route                        775         66
Exit buffers of pass 1 (nets)      26 (26)     32 (26)
After pass 1                       477         59
Buffers of the slew repair                     398
Exit buffers of pass 2 (nets)                  29 (26)
After pass 2                                   133
=================================  ==========  ==========

Of the 59 units, 20 lie on vertical layers over the macros (18 nets) and 22
at the channel mouths. The nets left are mostly short connections from a
pin channel to a cell in the corridor just below or above the channel's
height, such as ``u_ring1.macro_dout[52]`` from (1046, 1688) to
(1189, 1680), whose route dips over the macro's corner. After the repair of
slew and capacitance and the second pass, 133 units were left, 51 of them on
vertical layers over the macros (40 nets) and 58 at the channel mouths, and
the pass left 27 nets that its rule does not serve. Run 21 was stopped in the
timing repair that follows, when the session ended, so its slack, its
antenna repair and its final overflow were not reached.
