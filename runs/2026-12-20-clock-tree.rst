=========================================
Run record: clock tree and branch balance
=========================================

The placed database of commit 21a18a7's flow (before its pad ring change) was
taken through the clock tree stage in scratch variants, with the timing
report of a hook in place of the repair, to settle the tree of ``clk``. All
figures are at the slow corner with placement parasitics.

First tree
==========

The tree builder was given leaf clusters of 8 sinks within 60 um, trunk
buffers 300 um apart, and the twelve clock gates held in a root cluster under
the corridor (``flow/clock_root.tcl``). It found the gates as macro sinks of
the root net and built each gated branch on its own::

  [INFO CTS-0011]  Clock net "clk_core" for macros has 12 sinks.
  [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 377 sinks.
  [INFO CTS-0010]  Clock net "u_core.gclk_pair" has 3538 sinks.

The root is fast (1.9 ns from the pad to a gate's output), but each
``sg13g2_slgcp_1`` drove the wire to its branch's top buffer at the centre of
the branch, 0.7 ns with a 1.06 ns slew on the CSM branch, and the branches
then took 1.0 to 1.7 ns more. The 377 ungated registers hung on a shallow tree
of their own::

   0.94         network latency u_core.u_clock_control.proc_reset_n_q$_DFF_PN0_/CLK
           4.33 network latency u_core.u_csm1.rdata[62]$_DFFE_PP_/CLK

Paths from the gated branches into the ungated registers lost up to 1.14 ns
(``u_command_decoder.response_data``).

Drivers before the tree
=======================

A ``sg13g2_buf_16`` (and then ``sg13g2_buf_8``) was inserted after each gate
before the tree. The tree builder then took every such net as already built
and left it untouched (``CTS-0105 Net ... already has clock buffer``), and the
latency rose to 8.6 ns. The approach was dropped.

Balance after the tree
======================

``flow/clock_balance.tcl`` runs in the hook after the tree. It moves each
gate's top buffer beside the gate, puts one ``sg13g2_buf_4`` behind every
gate, measures the mean register latency of each branch with the sign-off
helper that the constraints use, measures one more stage on one branch
(0.133 ns), and adds stages at the top of every branch that is short of the
latest one. The ungated registers form a branch of their own, delayed where
their subtrees leave the trunk.

The following table gives the mean latency of each branch.

==========  ==============  ==============
Branch      Before (ns)     After (ns)
==========  ==============  ==============
auto        2.437           3.305
bins        3.334           3.327
bist        2.057           3.336
capture     2.883           3.259
comb        2.651           3.262
csm         3.021           3.257
decimator   2.634           3.240
frame       2.852           3.336
pair        3.172           3.299
ring        2.747           3.250
work        2.447           3.291
registers   2.688           3.298
free        2.028           3.289
==========  ==============  ==============

The means now lie within 0.1 ns of each other. The spread inside the deepest
branches (pair and bins) remains, so the largest single latency is still
above the mean by up to 0.6 ns and has to be read from the routed run. Not
run here: repair after the tree, hold, and the other corners.

A longer trunk spacing of 400 um gave a worse tree (7.7 ns at the slowest
register of ``u_config_registers``) and was not kept.
