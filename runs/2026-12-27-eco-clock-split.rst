=====================================================================
Run record: ECO clock split and the antenna recovery test (49 to 51)
=====================================================================

A build of commit 2c8cfe3 with ``make signoff THREADS=8`` on another machine
stopped in the first ECO pass, in its shift session:

.. code-block:: text

   Clock buffer clkbuf_0_host_clk_core: 16 of 32 loads moved to its twin
   ...
   Clock buffer clkbuf_0_host_clk_core_twin: 8 of 16 loads moved to its twin
   Error: eco_repair.tcl, 80 invalid command name "NULL"

That build's clock tree gave the ``host_clk`` root buffer 32 loads. No
database with the 5 um core ring spacing of commit d2185c5 had been signed
off, and the recovery after the routing stage's antenna repair (finding
F20, commit 94dec05) had no test.

ECO clock split
===============

The ECO clock step runs in every mode's session of every pass, each on the
database of the session before it. It split a root buffer over the fanout
limit of 8 in two, and named the new buffer ``<buffer>_twin`` and its net
``<net>_twin``. A root of 32 loads was left as two buffers of 16, so the
next session split both. The split of ``clkbuf_0_host_clk_core_twin`` made
``clkbuf_0_host_clk_core_twin_twin``, and the split of
``clkbuf_0_host_clk_core`` then asked for ``clkbuf_0_host_clk_core_twin``,
which existed, so ``odb::dbInst_create`` returned NULL.

Commit a2466de cuts the loads of such a buffer in order of x into the
fewest groups within the limit, gives every new buffer a free name, and
splits in a further round a parent that the new buffers take over the
limit. The names of the buffers at slow register clock pins and of the
trunk repeaters were already free, and ``insert_buffer`` numbers the names
that the other ECO rules give it, so no other name could collide.

``make clock-split`` (``tests/cases/clock_split.tcl``) moves ``host_clk``
registers onto the net of ``clkbuf_0_host_clk_core`` in the clock-tree
database until it carries 32 registers, runs the clock step in a func
session and again in a shift session on the first session's database, and
fails on an error or on a clock buffer over 8 loads. It was run on run 48's
clock-tree database, where the root then had 48 loads, 32 of them
registers, with the script of 2c8cfe3 and of a2466de:

===========  ============================================  =================================
Script       Session 1 (func)                              Session 2 (shift)
===========  ============================================  =================================
2c8cfe3      FAIL: ``clkbuf_0_host_clk_core`` and its      FAIL: invalid command name "NULL"
             twin at 24 loads each                         after the split of the twin
a2466de      48 loads in 6 groups; the ``gclk_auto_regs``  PASS: no split, no clock buffer
             and ``gclk_bins_regs`` roots, 16 loads each,  over 8 loads
             in 2 groups
===========  ============================================  =================================

Run 49: clean build of a2466de
==============================

Run 49 is ``make signoff THREADS=8`` from a clean clone of a2466de with an
empty build folder, started at 20:15 UTC. Synthesis to the clock tree took
17 minutes. The first global route used all 30 extra iterations and kept one
unit of overflow, which the exit passes could not buffer:

.. code-block:: text

   Route exits: u_core.u_csm3.macro_dout\[4\] left, no channel pin with another pin in its column: 1673,1616 1609,1612
   Route exits, pass 1: 1 nets over the macros, none buffered, 0 clock nets and 1 others left

It lies in the gcell from (1821.6, 1605.6) to (1828.8, 1612.8), on Metal4
(capacity 0), under the top edge of ``csm3``, three gcells west of the unit
of run 48. It stayed through the repairs, so the antenna repair's reroute
met it. The stock repair placed 447 diodes and, after 72 minutes, stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Antenna repair: GRT-0232, full route

The hook's full route ended without overflow (12 minutes, 6,837,969 um)
and left 263 antenna nets. The routing stage took 2 h 33 min. The detailed
route ended with 0 violations, and its antenna repair took passes of 239,
27, 3 and 1 nets, each routed again to 0 violations, ending with 0 antenna
nets (1 h 38 min). The layout stage ended at 00:51.

The ECO's first func session read setup -5.390 ns (TNS -155.1 ns) and hold
-0.140 ns, and the clock tree gave the ``host_clk`` root 32 loads, as in the
other machine's build. The clock step split it in one session, and the
shift session that had stopped there ran through:

.. code-block:: text

   Clock buffer clkbuf_0_host_clk_core: 32 loads in 4 groups (round 1)
   Clock buffer clkbuf_0_u_core.gclk_auto_regs: 16 loads in 2 groups (round 1)
   Clock buffer clkbuf_0_u_core.gclk_bins_regs: 16 loads in 2 groups (round 1)
   Clock buffers split: 3
   ...
   before  func    setup   -5.390 ns  TNS  -155.066 ns  hold   -0.140 ns  TNS    -0.688 ns
   repaired func    setup    0.002 ns  TNS     0.000 ns  hold    0.080 ns  TNS     0.000 ns
   before  shift   setup    8.145 ns  TNS     0.000 ns  hold   -2.182 ns  TNS   -27.463 ns
   repaired shift   setup    8.145 ns  TNS     0.000 ns  hold    0.080 ns  TNS     0.000 ns

At 01:40, when this record was written, the route of pass 1 had reached 0
violations and its antenna passes (77 and 11 nets) were running. Passes 2
to 4, the sign-off and the own checks on the final database had not run.
The build folder keeps every stage's database, and ``ECO_START`` starts the
ECO again from the routed database of a finished pass.

Run 50: antenna recovery test
=============================

``make antenna-recovery`` (``tests/cases/antenna_recovery.tcl``, commit
d50031d) enters the routing stage's antenna repair through the hook on the
clock-tree database with no global route, so the stock repair stops at
once on GRT-0045, as it stops on GRT-0232 or leaves no routes where the
stage's routes keep overflow. It fails on an error, on a stage left without routes or on a
parasitics estimate that stops. It was run on run 48's clock-tree database
with the hook of d2185c5, which has no recovery, and with that of 94dec05,
which the later commits keep, each with three threads:

==========  ======================================================  ========
Hook        Result                                                  Time
==========  ======================================================  ========
d2185c5     FAIL: ``repair_antennas: GRT-0045``                     10 min
94dec05     PASS: the hook's full route ended without overflow      28 min
            (17 min), with routes and parasitics
==========  ======================================================  ========

Two forms that reach the recovery by a congested route, as the stage does,
were tried first and were too slow to serve as a test. With every signal
layer at a tenth of its tracks, the stock repair was still rerouting after
an hour and was stopped. With no track in the gcell of run 48's unit, the
stock repair placed 542 diodes and was still rerouting near the overflow
(``GlobalRouter::updateDirtyRoutes``) when it was stopped at 01:40, 3 h
47 min later, with both hooks. The second form was committed as 6b6a62f
and replaced by d50031d.

Run 51: ECO of run 48's layout
==============================

Run 51 is the ECO of a2466de, ``make signoff THREADS=4`` in a clean clone,
on a copy of run 48's build folder, whose layout is the routing stage of
94dec05's hook on d2185c5, the same flow as a2466de up to the ECO. It was
run beside run 49 to learn whether the ECO repairs a layout that starts
further from timing. Its results are given in the following table (ECO
log).

====  ===========================  ===========================
Pass  func setup / hold (ns)       shift hold (ns)
====  ===========================  ===========================
1     -6.813 / -0.282 to           -2.224 to +0.082
      +0.001 / +0.081
2     -0.590 / +0.024 to           +0.028 to +0.081
      +0.003 / +0.080
====  ===========================  ===========================

The clock step split the ``host_clk`` root, 16 loads in this layout, and the
``gclk_auto_regs`` and ``gclk_bins_regs`` roots into 2 groups each. The
route of pass 1 (1,955 nets) ended with 0 violations and 0 antenna nets
after antenna passes of 71, 5 and 1 nets. Run 51 was stopped at 01:00 in
the antenna passes of pass 2's route (10 and 3 nets), to give its cores to
run 50, so it reached no sign-off.
