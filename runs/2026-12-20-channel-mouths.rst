==========================================
Run record: overflow at the channel mouths
==========================================

The review's finding R4 left overflow at the corridor side of the channel
mouths after the first placement. Two placements of commit 21a18a7's flow were
globally routed with ``scripts/congestion.tcl`` (layer adjustments 0.65, 0.5
and 0.15, clock nets above 500 sinks left out, 30 congestion iterations), one
with the planned 80 um pin channels and one with 120 um channels. The router's
pin access could not run on these databases, because each port then had a pin
on its I/O cell and one on its bond pad::

  [ERROR DRT-0302] Unsupported multiple pins on bterm clk

so they were routed without it, and the ports were moved to the bond pads
alone for the later runs.

The following table sorts the final overflow by where it lies.

=====================================  ==============  ===============
Where                                  80 um channels  120 um channels
=====================================  ==============  ===============
Pad ring, cells of no capacity         3,698           2,637
Over and at the macros, no capacity    5,443           4,451
Routable cells                         399             436
Total                                  9,902           7,782
=====================================  ==============  ===============

In both, the routable overflow sits in the first 200 um of channel C from the
corridor (x 1,640 to 1,840 um), in Metal3 and Metal4. The nets there are the
read data of ``csm2`` and ``csm3`` (``u_csm2.macro_dout``, 140 units, and
``u_csm3.macro_dout``, 158) and the corridor registers beside the mouth
(``u_spectral.csm_corridor``, 159). The placer had pulled the read registers
out of the channel towards their loads in the corridor, so the macro outputs
run the length of the channel.

The wider channel did not reduce the routable overflow, so the channels stay
at 80 um. Holding the read registers in their channel by placement regions was
tried next, and global placement diverged on every region::

  [WARNING GPL-0302] Target density 0.4500 is too low for the available free area.
  Automatically adjusting to uniform density -0.1100.
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

The same happened with a region for the clock root cluster, whose gates are
therefore placed and held by script instead. The flow now lets global routing
finish with this overflow and leaves it to the detailed router; the result of
that route is recorded in the run table.
