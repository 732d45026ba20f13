=======================================
Run record: placement and placed timing
=======================================

The chip was taken through the flow's placement twice at ``LANES = 1``. Both
runs used the designed floorplan (core 2,086.56 um, die 2,797 um, two macro
columns with the corridor between them), the scan flop swap before the power
grid, and global placement at a density of 0.45 without timing, because
timing-driven placement stops on an assertion in its first rebuffering pass
(``RequiredCmp::requiredsSave``). Slack is read by ``scripts/report_modes.tcl``
in one session per mode and corner, with the mode's SDC, 5% derates, 3% setup
uncertainty, ideal clocks and placement parasitics.

First run (RTL of commit 06eb53a). The flow placed the cells and buffered high
fanout nets with ``repair_design`` alone. The func mode read -8.32 ns at the
slow corner over 679 endpoints::

  u_core.u_spectral.lane[0].u_mac_lane.right[23]$_DFFE_PP_/D   8.06   16.38   -8.32 (VIOLATED)
  u_core.u_csm1.bist_fail$_DFFE_PN0P_                                          -5.70
  u_core.u_capture.ring[26]$_DFF_PN0_/D                                        -4.68

The worst path ran from the corridor's bank select through the phase
difference, the sine table, the quadrant fold and the lane's operand select in
one cycle. Others were the BIST expected value broadcast over 2 mm to twelve
comparators, a capture enable driving a thousand ring flops, the floating
accumulation, the steering phase multiplier operands, the twiddle ROM and the
register read multiplexer. A trial ``repair_timing`` on this database brought
-8.32 to -3.10 ns, which showed that sizing alone would not close it.

The RTL was then pipelined where the plan's stage table places the registers
(bank select and phase difference into the corridor register, sine table and
CSM cut in the next stage, seven edges kept from bank address to accumulator),
and the BIST compare, capture ring selects, twiddle ROM, register reads and
the floating add got local or extra registers. ABC maps for 6.94 ns to leave a
fifth of the period for wires, and a setup repair (``flow/place_repair.tcl``)
runs before legalization.

Second run (RTL of commit 4deb358, flow of the next commit). The following
table gives the placed slack of each mode. Hold before the clock tree and its
repair is listed for completeness and is not a result.

=========  ======  ==============  ==============  ==============
Mode       Corner  Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)
=========  ======  ==============  ==============  ==============
func       slow    -0.322          -3.84           -0.624
func       fast    +4.283          0               -0.259
bist       slow    -0.322          -3.84           -0.624
capture    slow    -0.592          -14.36          +0.345
shift      slow    -7.604          -7.60           +0.345
=========  ======  ==============  ==============  ==============

The func slack is within the 0.43 ns (5% of the period) that placement is
allowed before the clock tree. The remaining func paths are the capture ring
adders, the map pixel word and the frame unit's bin write data (-0.22 to
-0.32 ns). In capture mode the reset bypass drives the raw ``rst_n`` through a
chain of weak buffers to every flop (-0.59 ns). In shift, ``trst_n`` met the
recovery check of the TAP's falling-edge ``tdo`` flop 7.6 ns late against its
30 ns input delay. ``trst_n`` must stay high during a shift, so the shift SDC
now holds it at 1 by case analysis. That change is not yet re-timed.

The following table gives the floorplan figures of the second run.

=================================  =============================================
Item                               Value
=================================  =============================================
Synthesized cells                  112,178, of which 56,803 ABC buffers removed
Placed standard cells              67,372, 1,057,420 um2
Utilization                        52.5% at synthesis, 57.4% placed
Pin channels A to D                80.8 to 81.6 um
Corridor density                   0.39 to 0.41 at global placement (limit 0.50)
Run time (8 threads)               synthesis 1:56, floorplan 1:21, global
                                   placement 4:17, resizing 3:17, repair and
                                   legalization 4:53
=================================  =============================================

Global routing of the second run (``scripts/congestion.tcl``: layer
adjustments 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, Metal2 to Metal5,
the 23 clock nets of more than 500 sinks left to the tree) took 45 minutes on
4 threads and ended with overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          392050        139191           35.50%             1 /  3 / 2054
  Metal3          677889        229267           33.82%             4 /  1 / 3680
  Metal4          963955        153474           15.92%             1 /  4 / 1985
  Metal5         1154578        125265           10.85%             4 /  1 / 442
  Total          3188472        647197           20.30%            10 /  9 / 8161

Of the 8,161 units, 7,713 lie in cells of zero capacity: 4,986 over the SRAMs
and at their pins, whose Metal1 to Metal4 are blocked, and 2,727 in the pad
ring. These are pin accesses of the macros and pads that the global router
counts against a blocked cell. The other 448 lie in routable cells, almost all
at two places: the corridor side of the east column's channel mouths (x 1,600
to 1,810 um, y 1,600 to 1,810 um, 148 units) and the corridor side of the west
column's lower channel mouth (x 980 to 1,190 um, 50 units), with the rest in
the core margin. This is the hazard of the review's finding R4. The channel
mouths and the margin must be opened before detailed routing, which is not
started.

Not run: clock tree, detailed routing, extraction and sign-off timing. The
hold figures above carry no meaning before the tree.
