===================================================================
Run record: stale congestion report in the routing stage (45 to 47)
===================================================================

``make signoff`` from a clean checkout of commit a61eb59 stopped in the
routing stage on two other machines, with no sign-off:

.. code-block:: text

   Error: global_route.tcl, 121 Route exits: build/flow/reports/ihp-sg13g2/magdalena/base/congestion.rpt lists overflow, but the router reported none
   make[2]: *** [$FLOW_HOME/Makefile:549: do-5_1_grt] Error 1

Runs 45 and 46 find the cause and check the fix, and run 47 builds the
fixed flow from a clean checkout and signs it off.

Cause and fix
=============

The stop comes from the flow's own hook (``flow/global_route_hook.tcl``),
which reads the router's congestion report for the exit pass and stops when
the report lists overflow without the router's GRT-0115 warning. The hook
assumed that the router writes a report only when a route ends with
overflow. The installed router (OpenROAD 26Q2) keeps its congestion as
markers in the database, under the category "Global route", and writes the
report from that category whenever it exists. A route without overflow
makes no markers, so it leaves those of an earlier route in place and
writes them out again. On a small test block, a route at a layer
adjustment of 0.97 printed GRT-0115 and wrote a report of 50,742 bytes, and
a second route in the same session at an adjustment of 0 printed no
warning and wrote the same 50,742 bytes.

In the routing stage this happens where the first global route ends with
overflow. The exit pass then adds its buffers and routes again, and the
route after the repair of slew and capacitance ends without overflow but
rewrites the first route's report. The global placer does not repeat its
result between machines, so the first route ended with overflow on the two
other machines and without it on every build here.

Commit cc6576d destroys every marker category whose name starts with
"Global route" (the final one and those of the iteration reports), together
with the last report, before each route that writes a report and before
the exit pass's own route. The stop on a report without GRT-0115 is kept,
and it now stops only on a report that the route itself wrote.

Run 45
======

Run 45 is ``make layout`` with the default ``THREADS=8`` from a clean
checkout of a61eb59 with an empty build folder, as on the other machines.
Its first global route took 22 extra iterations and ended without overflow,
and both exit passes found none:

.. code-block:: text

   Total          2898594        732042           25.26%             0 /  0 /  0
   Route exits, pass 1: no overflow, no buffers
   Route exits, pass 2: no overflow, no buffers

The stop was not reproduced by the build itself. The run was stopped in the
stage's timing repair, and its clock-tree database serves run 46.

Run 46
======

``tests/cases/stale_congestion.tcl`` loads the clock-tree database, runs a
global route with every signal layer at an adjustment of 0.9 and no extra
iterations, which ends with GRT-0115 and leaves a "Global route" marker
category, restores the stage's adjustments, sources the hook and runs the
stage's first global route with its own arguments. That route must end
without overflow and write no report. The following table gives the result
with the hook of each commit, each with 4 threads on run 45's clock-tree
database, and that of ``make stale-congestion THREADS=4`` from an empty
build folder at commit dfb15fe.

==========================  ===============  =========================================================
Hook                        Stage's route    Result
==========================  ===============  =========================================================
a61eb59                     overflow 0       FAIL: ``stale_congestion.rpt lists overflow, but the
                                             router reported none`` (a 5.1 MB report of the earlier
                                             route's markers)
cc6576d                     overflow 0       PASS: "Route exits, pass 1: no overflow, no buffers", no
                                             report
dfb15fe, own build          overflow 0       PASS, 27 minutes for the target
==========================  ===============  =========================================================

The first row is the message of the other machines, so the check fails on
the earlier hook as it must.

Run 47
======

Run 47 is ``make signoff THREADS=12`` from a clean checkout of cc6576d with
an empty build folder, from 00:20 to 03:31 UTC with no step restarted,
beside run 46, the lanes bench and one CI run. Its first global route
took 24 extra iterations and ended without overflow, both exit passes found
none, and the detailed route ended with 0 violations. The layout reached
the ECO at 01:05, and the ECO's first pass read the same slack before its
repair as run 44's (func -3.248 ns setup, -0.244 ns hold). Each of the four
ECO routes (1,946, 191, 97 and 26 nets) ended with 0 violations and 0
antenna nets, and the final pass took func setup from +0.011 to +0.031 ns.

The sign-off run of ``make signoff`` ended:

.. code-block:: text

   PASS  slack        75 of 75 items passed, 339 s
   PASS  electrical   37 of 37 items passed, 320 s
   PASS  drc          3 of 3 items passed, 2372 s
   PASS  lvs          28 of 28 items passed, 2985 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS magdalena: 30 passed; not applicable: frozen, rebuilt, levels, record

and every own check passed. The following table compares its figures with
those of run 44, release 1.2, whose figures ``runs/signoff.csv`` keeps.

=====================================  ===========================  ===========================
Figure                                 Run 44 (release 1.2)         Run 47 (cc6576d)
=====================================  ===========================  ===========================
Setup, slow, func/bist/capture         +0.033 ns                    +0.031 ns
Setup, typical / fast                  +3.109 / +3.857 ns           +3.109 / +3.857 ns
Hold, fast, func/bist/capture          +0.080 ns                    +0.081 ns
Hold, slow                             +0.246 ns                    +0.249 ns
Power at the workload                  97.20 mW                     97.12 mW
IR drop at the workload, VDD / VSS     0.69% / 0.56%                0.69% / 0.56%
Clock-pin slew, typical                113.8 ps                     128.3 ps
Cell area                              1.2578 mm2                   1.2572 mm2
Wire length                            5.368 m                      5.366 m
Clock insertion, slow                  3.144 ns                     3.089 ns
Hold buffers                           2.70%                        2.69%
Idle power (estimate)                  5.84%                        5.85%
IR drop at 1.25 x peak (estimate)      1.401% / 1.293%              1.397% / 1.275%
SRAM clock-pin margin, fast            91.2%                        91.7%
BIST through the TAP                   0x14093000, 5,129 cycles     0x14093000, 5,129 cycles
=====================================  ===========================  ===========================

Run 47's ``--record`` rewrote ``runs/signoff.csv`` in its clone. That file
is not committed, so the file keeps release 1.2's figures. Run 47's power,
cell area and wire length differ from them by 0.1% at most, its endpoint
counts by 0.2% and its slacks by 0.002 ns.

Not run
=======

No route here ended with overflow in the stage, so the exit pass that adds
buffers, and the removal of markers before its own route, did not run under
the fixed hook. That branch was read in the script only. The other
machines' builds were not repeated.
