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
Static IR drop, VDD               2.20%       2%        fail
Static IR drop, VSS               2.03%       2%        fail
Utilization, start and end         52.4/60.4%  53% start pass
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
