=====================================================
Run record: power and IR drop from simulated activity
=====================================================

The idle-power and IR-drop checks of run 8 (flow variant ``route8``) rested on
an activity estimate: every register output at a tenth of its clock's edges,
SRAM read data quiet, and the gated clocks set by hand for each workload. The
checks now read the switching activity of a gate-level simulation of the bench
on the routed netlist (``6_final_eco.v`` of run 8, with ``6_final_eco.odb``
and ``6_final.spef``). ``make activity`` runs the simulation and
``make physical-checks`` reads its output from the directory in the make
variable ``ACTIVITY`` (by default ``build/checks/$(FLOW_VARIANT)/activity``).

Simulation
==========

``scripts/activity_sim.py`` builds the bench (``tb/magdalena_tb.sv`` with its
agents) around the netlist in Verilator 5.046 and runs it once for each window
of activity, four runs side by side. The standard cells are modelled from the
kit's typical Liberty by Yosys ``read_liberty``. The clock gates are given
there only as a state table, so their latch models are written in the script.
The SRAMs are the kit's behavioral models (``FUNCTIONAL``). The run is zero
delay, so glitches are not counted. ``tb/activity_tb.sv`` instantiates the
bench, opens a SAIF file at the start of the window, closes it at the end, and
counts the reads and writes of every macro in between. The build takes 6 to
16 minutes on four threads, with the load of the machine, and is kept while
its sources are unchanged. The four runs then take three to five minutes.

The following table gives the windows. Times are from the start of the run,
and the bench reported no error up to the end of any window.

======  ==========  ========  ==========  ===================================================
Window  Bench test  Start     clk cycles  What it holds
======  ==========  ========  ==========  ===================================================
idle    workload    29.7 us   6,400       Configured, ``pdm_clk`` stopped, host link quiet,
                                          ``tck`` running
hop     workload    1,595 us  76,800      One hop: capture, the 16 FFTs of a frame (32,256
                                          ``work_ram`` accesses, 768 bin writes) and the
                                          pair work of a frame (26,112 bin reads, 496 writes
                                          to each CSM bank)
map     workload    2,755 us  76,800      One hop of capture while the map is formed (76,492
                                          reads of each CSM bank)
bist    bist_busy   3,570 us  5,127       The March C- run from ``A_BIST_EN`` high to low,
                                          requested while imaging
======  ==========  ========  ==========  ===================================================

The idle window is the configured stretch of the workload run between the
last register write and ``CONTROL.enable``, less 200 cycles at its start. The
hop window starts 20,000 cycles after the second hop boundary after capture
start, at which frame 1 is taken, so it holds exactly one frame of work
whatever the boundary's latency. A full hop is needed because the frame and
pair work take about 59,400 of its 76,800 cycles and capture alone runs in the
rest. The map window is the fifth hop after capture start, inside the map of
about 430,000 cycles. Every cycle of the map reads all four CSM banks, so one
hop of it stands for the whole map.

Reading the activity
====================

The first runs gave files that annotated 26,303 of the 73,060 cells, because
Verilator leaves out every signal whose name begins with an underscore, as do
those of the 46,768 cells that Yosys named. ``--trace-underscore`` fixed it.
Verilator also counts ``T0`` and ``DURATION`` of its SAIF from time 0 rather
than from ``$dumpfile``, and counts a net that is high when the file opens as
one transition. The script rewrites each window's file with the window's
length, taken from the tie cells, whose outputs are high throughout, sets a
single transition on a net that is high for the whole window back to none,
and escapes the brackets of instance names as the database holds them.

``read_saif -scope activity_tb/bench/dut`` then annotates 243,492 pins. The
timer reports every cell pin's activity origin as follows (all four windows
alike)::

  idle     240854 pins from the SAIF, 1115 from the SDC clocks, 1450 without activity

The 1,115 pins of the ungated clock trees keep the SDC rate, which is the
simulated rate there. The gated trees take the SAIF, so a stopped gate stops
its branch (all twelve ``GCLK`` pins read 0 in the idle window). The 1,450
pins without activity are the 704 SRAM read-data outputs and their loads, to
which the timer gives no activity even when it is set by hand. From the SAIF
toggle counts and the extracted net capacitance, the switching power of those
nets is 0.07 mW in the hop window and 0.24 mW in the map window, so the cell
figures below are low by less than 0.3%. The check fails when less than 99%
of the cell pins take their activity from the SAIF or a clock.

The first placement of the windows came one hop early: the access counts
showed no pair work in the hop window, since frame 1 is taken at the second
hop boundary, not the first. The windows were moved before the figures below.

SRAM power
==========

The kit's SRAM Liberty gives one energy for each state of the enables at a
clock edge (80.0 pJ for a write and 68.9 pJ for a read of a 512x64). The
timer weighs these by the product of the enables' duty cycles, as if they were
independent, which undercounts the accesses of a macro that is busy only part
of the time. The check therefore also takes each macro's accesses in the
window times the Liberty energy of each, and uses the larger of the two
figures for each macro. The following table compares them.

======  ==============  ==================  ===========
Window  Timer (mW)      Access counts (mW)  Used (mW)
======  ==============  ==================  ===========
idle    0.004           0.000               0.004
hop     1.698           5.630               5.645
map     35.620          39.894              39.942
bist    61.498          75.846              75.861
======  ==============  ==================  ===========

Both rest on the kit's typical SRAM Liberty and its single energy for each
access, so every SRAM figure and every total that contains one is an
estimate.

Power
=====

The check (``scripts/idle_power.tcl``) read the four windows on the routed
database with extracted parasitics at the typical corner. Its report::

  window   window us annotated   cells mW  SRAM timer  SRAM count   SRAMs mW    core mW
  idle          55.6    99.40%      5.194       0.004       0.000      0.004      5.198
  hop          666.6    99.40%     94.251       1.698       5.630      5.645     99.896
  map          666.6    99.40%    102.650      35.620      39.894     39.942    142.592
  bist          44.5    99.40%     20.194      61.498      75.846     75.861     96.056
  Idle ratio      idle cells over hop cells
  RESULT idle_power_pct 5.51 15.0 PASS

The following table gives the figures before and after, for the same
database.

===============================  =====================  ======================
Figure                           Estimated activity     Simulated activity
===============================  =====================  ======================
Imaging, cells                   130.1 mW               94.3 mW (hop),
                                                        102.7 mW (map)
Imaging, core                    154.6 mW               99.9 mW (hop),
                                                        142.6 mW (map)
Idle, cells                      18.5 mW                5.2 mW
BIST, core                       228.5 mW               96.1 mW
Idle ratio                       14.2%                  5.5%
Peak, times 1.25                 285.6 mW (BIST)        178.2 mW (map)
===============================  =====================  ======================

The idle ratio is taken against the lower of the two imaging windows' cell
power, the hop. The estimate had every register output toggle on a tenth of
its clock edges and ran the processing units in BIST as if busy. In the
simulation they are held in soft reset during BIST, and the idle chip clocks
only its registers, the host link and the TAP. The peak is now the map, in
which the four CSM banks are read in every cycle. The pads are not counted,
since their supply is the pad ring's.

IR drop
=======

``scripts/ir_drop.tcl`` solved both rails at 1.25 times the map window's
power, 178.2 mW (an estimate, since it contains the SRAM power), fed from the
six VDD and six VSS pads. It now also gives the location of the worst pin and
writes a map of the worst drop in each 75.6 um tile::

  VDD             19.05 mV worst at clkbuf_0_u_core.g_pdm_sync\[0\].u_sync.clk/VDD
                  at (1412.4, 1281.9) um, 117 um from the die centre
  VSS             21.22 mV worst at FILLER_516_1660/VSS
                  at (1152.2, 2305.8) um, 940 um from the die centre
  RESULT ir_drop_vdd_pct 1.588 2.00 PASS
  RESULT ir_drop_vss_pct 1.769 2.00 PASS

The following table gives the drop before and after.

======  ====================  ====================
Rail    Estimated activity    Simulated activity
======  ====================  ====================
VDD     26.84 mV, 2.24%       19.05 mV, 1.59%
VSS     25.50 mV, 2.13%       21.22 mV, 1.77%
======  ====================  ====================

Most tiles of the core lie between 5 and 14 mV on VDD and between 5 and
10 mV on VSS (tenth to ninetieth percentile). The worst tiles are of two
kinds. One is the clock root cluster under the corridor, where the twelve
gates and the root buffers draw the current of the whole clock tree in a few
rows (19.1 mV on VDD, 19.2 mV on VSS). The other is the rows along the
corridor edges of the two macro columns, where the clock buffers of the bins,
pair and CSM branches sit (18.8 mV on VDD beside the CSM column). The worst of
all is on VSS beside the east edge of ``bin_lo`` (x = 1139.7 um). There the
nearest VSS strap lies over the macro (x = 1124.8 um) and lands only on the
macro's Metal5 grid, so the rows are fed from the next VSS strap at
x = 1200.4 um, 60 um away along Metal1.

Strap width
===========

The straps were varied on the clock-tree database of run 8 with the same
power table: the grid of ``flow/pdn.tcl`` was removed and built again with
other TopMetal widths, and the same check was run. Rebuilt at 2.2 um, the grid
gives the routed database's worst drop on both rails to 0.01 mV, so the
comparison holds. The following table gives the worst and mean drop.

====================================  =============  =============  =============
TopMetal1 / TopMetal2 straps          VDD worst      VSS worst      Mean VDD/VSS
====================================  =============  =============  =============
2.2 / 2.2 um (as built)               1.59%          1.77%          10.7/7.0 mV
2.2 / 5.0 um                          1.38%          1.67%          8.4/5.6 mV
3.2 / 5.0 um                          1.34%          1.63%          8.2/5.4 mV
2.2 / 10.0 um                         1.31%          1.61%          7.5/4.7 mV
5.0 / 5.0 um                          1.29%          1.51%          7.7/5.1 mV
2.2 / 2.2 um, VSS strap at 1146 um    1.59%          1.59%          10.7/7.0 mV
2.2 / 5.0 um, VSS strap at 1146 um    1.38%          1.40%          8.4/5.5 mV
====================================  =============  =============  =============

The straps as built meet the limit of 2% at 1.25 times the simulated peak, so
no widening is needed for it. TopMetal2 at 5 um takes 0.2% off the centre at
no routing cost, since nothing else uses TopMetal2, and more width gains
little. A wider TopMetal1 gains 0.04% at 3.2 um, and its wider via stacks
take Metal2 to Metal5 tracks. The worst VSS point moves little with
TopMetal2 (1.61% at 10 um), because its drop is along the Metal1 rails, and a
5 um TopMetal1 takes it to 1.51% only through wider via stacks into the rows.
One more TopMetal1 VSS strap 6 um east of the west macro column
(x = 1146 um, an extra ``add_pdn_stripe`` in the trial) removes the spot at
the present width. With TopMetal2 at 5 um and that strap, both rails stand at
1.4%.

Not run and open
================

Everything here is at the typical corner with the typical SRAM Liberty, and
the SRAM power is an estimate. The hop window holds frame 1 of a window, whose
CSM words are written without first being read; later frames read each of the
1,984 words first, about 0.2 mW more by the access energies. ``tck`` runs
throughout the idle window, as in the bench. The route of run 8 is not
finished, so its extracted parasitics carry the router's detours and shorts,
and the 61 nets renamed by the ECO stage have no parasitics in the SPEF
(``STA-1650``), which leaves their wire capacitance out. The pads' own power
and the pad ring were not analysed.

The figures come from ``make -o eco activity physical-checks
FLOW_VARIANT=route8 THREADS=4``, with ``ACTIVITY`` and ``CHECKS`` set to a
scratch directory. The ECO stage was taken as built (``-o eco``), since
running it again would rewrite the variant's results. The strap trials ran by
hand on copies of the database and are not part of the flow.
