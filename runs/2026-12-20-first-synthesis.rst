==========================================
Run record: first synthesis and lane count
==========================================

The first synthesis of the whole chip at the planned two lanes gave 58,078
standard cells (Yosys with the kit's slow Liberty, generic ``synth``, flatten,
``abc``; 8,978 flip-flops), against the plan's estimate of 31,000. The count
includes every unit at full size and the 12 SRAM wrappers, and excludes the 12
macros and 69 pads.

The lane count moves the size most. The same script was run again on the same
RTL with each legal value of ``LANES``.

The following table gives the counts of that second run (macros and pads
excluded).

=======  =================  ====================  =================
LANES    Standard cells     Pair work per frame   Map
=======  =================  ====================  =================
1        45,546             26,131 cycles         430,575 cycles
2        56,251             13,843 cycles         215,441 cycles
3        63,167             13,077 cycles         215,441 cycles
=======  =================  ====================  =================

One lane comes nearest the estimate and still leaves the hop budget with room:
the bench measures ``hop_cycles`` 59,427 of 76,800 at one lane (47,139 at two).
The map takes twice as long, about 5.6 hops, so a 64-hop window and its map
take about 70 hops and the chip gives about 21 maps per second instead of 22. ``LANES`` is therefore 1 in ``magdalena_core``.

Not checked here: the ORFS synthesis script (``ABC_AREA = 1``) gives a
different count (55,024 cells without ABC's buffers at one lane); the flow
figures in the placement record use it.
