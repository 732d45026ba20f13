================================================
Run record: trial of the flow's stock clock tree
================================================

The placed database of commit 4deb358 was given to the flow's stock clock tree
builder in a variant of its own (leaf clusters of 8 for the kit's fanout
limit, buffers every 100 um, no repair after the tree), to see how far the
planned tree is from it. The tree builder found the gated branches as separate
nets::

  [INFO CTS-0010]  Clock net "u_core.gclk_pair" has 3537 sinks.
  [INFO CTS-0010]  Clock net "u_core.g_pdm_sync\[0\].u_sync.clk" has 1589 sinks.
  [INFO CTS-0010]  Clock net "u_core.u_config_registers.u_gate_registers.gated_clk" has 1174 sinks.
  [INFO CTS-0010]  Clock net "u_core.gclk_frame" has 601 sinks.

The following table gives the result, read from the flow's report over both
corners.

=====================================  ===========  =====================
Item                                   Trial        Target
=====================================  ===========  =====================
Largest clk latency from the pad       4.14 ns      3.5 ns
clk skew, setup                        2.65 ns
tck skew, setup                        3.10 ns
Setup WNS after the tree, no repair    -3.04 ns     0
Run time (6 threads)                   2:45
=====================================  ===========  =====================

The stock builder balances each gated branch on its own and puts the clock
gates deep in the tree, so the gated branches arrive up to 2.6 ns apart. This
confirms the plan's tree: the root cluster of gates at the top of the south
band, a trunk down the corridor, and the gated branches balanced against each
other, with the insertion held to 3.5 ns. The tree is the work of the next
pass and is not part of the placed results.

Not run: repair after the tree, hold, routing. The trial database is not kept.
