================================
Run record: first pass to GDS
================================

The chip of the RTL frozen at commit 21a18a7 was taken through the whole flow
for the first time: scan stitching, the designed clock tree, routing, fill
and GDS. The databases of the clock tree stage and before come from one run
(flow variant ``base``, 8 threads), and routing was restarted from its
clock-tree database several times in scratch variants while the routing
stage's settings were found. The result judged below is variant ``route8``
(14 threads from global routing on). Its inputs are those of the committed
flow; the restarts are described here in order.

Placement and clock tree
========================

Global placement, scan stitching and legalization ran as in the CI flow. The
stitch gave eight chains of 1,060 or 1,061 flops and two lockup latches::

  Chain 2:  1061 flops, pdm_dat[2] to host_dout[2], ends on u_core.u_host_link.u_command_fifo.storage\[15\]\[0\]$_DFFE_PP_
  Chain 4:  1061 flops, pdm_dat[4] to host_dout[4], ends on u_core.u_tap.data_shift\[22\]$_DFFE_PN0P_
  Lockup latches: 2

The clock tree stage, with the branch balance of ``flow/clock_balance.tcl``
and the repair after it, took 3.5 minutes. The branch means lie between 3.25
and 3.34 ns (``runs/2026-12-20-clock-tree.rst``). Repair inserted 907 hold
buffers and 3 setup buffers, and the stage ended with::

  worst slack max 0.01
  worst slack min 0.06
  tns max 0.00

on placement parasitics at both corners of the flow SDC, which leaves
``scan_en`` and ``test_mode`` free. The project's checks on this database
(``build/checks``, not committed) gave:

=================================  ==========  ========  =======
Check                              Measured    Limit     Result
=================================  ==========  ========  =======
Chains, lockups, order             8 chains    rules     pass
Scan shift simulation, 8 chains    as listed   exact     pass
Insertion delay, slow, with OCV    3.536 ns    3.5 ns    fail
Hold-buffer area                   1.25%       8%        pass
Idle standard-cell power           14.5%       15%       pass
Static IR drop, VDD                2.20%       2%        fail
Static IR drop, VSS                2.03%       2%        fail
Utilization, start and end         52.4/60.4%  53%       pass
=================================  ==========  ========  =======

The power figures rest on an activity estimate without a simulation, so the
idle ratio and the drop are estimates.

Routing
=======

Global routing with the adjustments of ``flow/fastroute.tcl`` left 12,194
units of overflow, most of it in cells of no capacity at the pads and macros,
and 1,381 in routable cells at the corridor side of channels A, B and C (see
``runs/2026-12-20-channel-mouths.rst``). Further congestion iterations took
about two minutes each and removed little, so the stage runs five.

The stage's own incremental routes then failed or stalled on that overflow:
the one after resizing ran for over 25 minutes, the one after power recovery
stopped with ``[ERROR GRT-0116] Global routing finished with congestion``,
and the reroute inside antenna repair ran for over 15 minutes after
``[INFO GRT-0015] Inserted 343 diodes``. The flow now passes its own
congestion arguments to every global route (``flow/global_route_hook.tcl``),
skips the repair on global-route parasitics, and places antenna diodes only
after detailed routing.

The first detailed route stood at 15,039 violations after six iterations. Its
report at iteration 5 placed them as follows:

=====================================  ==========
Where                                  Markers
=====================================  ==========
I/O ring, shorts to the pads' buses    6,700
Over the SRAMs, mostly Metal4          4,358
Core margin                            37
Core                                   20
=====================================  ==========

The global router had run signal routes through the I/O cells, whose supply
buses are pins that it does not count, and the detailed router had used the
gaps that the SRAM abstracts leave in Metal4 beside their supply pins. The
routing stage therefore blocks Metal2 to Metal5 over the I/O ring, but for a
4 um strip at each cell's core side, and Metal4 over every SRAM, but for
1 um at its pin edge.

The route judged here ran four iterations of the detailed router on the
global route with both blockages, with antenna repair left out, and stopped::

  [INFO DRT-0199]   Number of violations = 39935.
  [INFO DRT-0199]   Number of violations = 20620.
  [INFO DRT-0199]   Number of violations = 20937.
  [INFO DRT-0199]   Number of violations = 17627.

Its report still places about 6,000 markers in the I/O ring and 4,500 over
the SRAMs. The blockages did not keep the routes out, because the global
router had put them there, through cells of no capacity, when the 35 um core
margins beside the two macro columns ran full (the specification's section
10.5 counted 166 vertical tracks for at least 170 nets in the west margin),
and four iterations do not undo the guides. Metal3 over the SRAMs is open in
the same way as Metal4 was. The next pass needs wider west and east margins
or the ring read data through the corridor, Metal2 to Metal4 blocked over
the SRAMs, and a full route.

Sign-off of the layout
======================

``signoff run`` judged the layout of variant ``route8`` after the ECO stage
(``flow/eco.tcl``, which renamed 61 delay-chain nets that shared their
buffers' names), in three runs on the same database: every check but the
decks (``--record``, figures in ``runs/signoff.csv``), the timing checks
again after the port budgets were moved to the pin edge, and DRC with LVS on
the finished GDS. The following table gives the verdict of each check.

============  =======================================================
Check         Result
============  =======================================================
lock, design  pass
bench         pass, 12 of 12 (``hop_cycles`` 59,428, ``bist_cycles`` 5,129)
coverage      pass
mutants       open, 24 of 30 (control logic 19 of 20)
gatesim       pass, 14 of 14, on the synthesized and the final netlist
size          pass
equiv         pass, 6 of 6, with scan held off
rtl           pass, 6 of 6
structure     pass
crossings     pass, 17 of 17
placement     pass (cell area 1.19 mm2)
macros, grid  pass
routing       fail, 14 of 17 rule items
antenna       fail, 257 nets
power         pass, 96.0 mW on the workload
ir            pass at the workload's power
corners       pass
parasitics    pass
slack         fail, see below
clocks        fail, clock-pin slew at the typical corner
electrical    fail, slew, capacitance and one fanout
sdc           fail in the first run: port delays counted from the mean
              register arrival, while budgets at pads count from the pin
              edge; passes after the change to ``constraints/ports.sdc``
              and ``constraints/shift.sdc``
constrained   pass
exceptions    pass
goals         pass
faults        error in the first run: ``tb/pending`` and
              ``signoff/pending`` both existed; the lists are now one
============  =======================================================

The slack on the unfinished route, with the port budgets at the pin edge, is
given in the following table (worst path, endpoints that miss).

=======  =======  ==========================  ===========================
Mode     Check    Worst (ns)                  Path
=======  =======  ==========================  ===========================
func     setup    -6.11, 491 endpoints        ``u_work_ram.rdata`` to its
                                              ``bist_fail``
func     hold     -1.31 slow, -0.69 fast      ``host_dout_ready`` to
                                              ``host_dout_valid``
bist     setup    -6.11, 497 endpoints        as func
shift    hold     -2.43 slow, 176 endpoints   ``pdm_dat[8]`` to its
                                              synchronizer's data pin
shift    removal  -1.86 slow                  ``rst_n`` to
                                              ``u_core_reset.stage2``
capture  setup    -6.11, 407 endpoints        as func
=======  =======  ==========================  ===========================

The setup misses sit on nets that the router detoured or left shorted, and
the slews come from the BIST address nets, which reach all twelve macros and
were not repaired on routed parasitics. The hold misses at the ports appeared
with the pin-edge budgets: a host input may change at the clock's pin edge,
while the registers see the clock about 2 ns later, so the flow's hold repair,
which ran against the mean-arrival budgets, must now delay those inputs. The
shift-mode misses on synchronizer data pins are timed because the scan flop's
Liberty keeps the data pin's checks with the scan enable high.

The project's checks on this database gave:

=================================  ==========  ========  =======
Check                              Measured    Limit     Result
=================================  ==========  ========  =======
Chains, lockups, order             8 chains    rules     pass
Scan shift simulation, 8 chains    as listed   exact     pass
Insertion delay, slow, with OCV    3.299 ns    3.5 ns    pass
Hold-buffer area                   1.25%       8%        pass
Idle standard-cell power           14.2%       15%       pass
Static IR drop, VDD                2.24%       2%        fail
Static IR drop, VSS                2.13%       2%        fail
Utilization, start and end         52.4/60.4%  53%       pass
Power-up, four-state               no X        none      pass
=================================  ==========  ========  =======

The insertion delay is read on the extracted routed parasitics; on placement
estimates it read 3.536 ns.

The seal ring and fill were added to the streamed GDS by
``scripts/finish_gds.py`` (in 13 minutes, in an earlier state of the script
than the one committed). The kit's density deck then read these global
densities: Activ 39.2%, GatPoly 20.2%, Metal1 39.6%, Metal2 28.1%, Metal3
41.6%, Metal4 44.7%, Metal5 46.5%, TopMetal1 42.3%, TopMetal2 37.5%, and
found 34 local markers (``M2Fil.h`` 12, ``M3Fil.h`` 12, ``M4Fil.h`` 5,
``M5Fil.h`` 4, ``M2.j`` 1), so the script reported a failure. The sign-off
decks (DRC with density, LVS) were started on that GDS and had not finished
when this record was written. Not run: antenna repair, a full detailed route,
an ECO on routed parasitics, and the hand-off views of this layout.
