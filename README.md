# Magdalena-BF

Magdalena-BF is the imaging beamformer of a handheld acoustic leak and fault
camera, built as one chip in IHP SG13G2. It takes 32 PDM MEMS microphones on
sixteen pads, decimates each to 96 kS/s, transforms 128-sample Hann-windowed
frames every 64 samples, folds every hop into a four-band cross-spectral
matrix, and at the end of each integration window forms a 24 x 18 power map
per band, which it sends over an 8-bit host link. The core runs at 115.2 MHz.
The chip holds 12 SRAMs, a 69-pad ring, eight scan chains entered through a
JTAG TAP and a March C- BIST of all twelve memories.

Release 1.2 is built and signed off. It holds the mended RTL (the field of
view read live during a map, a BIST run in test mode reported as failed,
and the BIST_STATUS hold-off) and is the first layout timed with the PDK's
own standard-cell Liberty (revision 0.1.4) in the flow, in sign-off, in the
project's scripts and in the hand-off views. It is the database of run 44
(`runs/2026-12-25-release-1-2-closure.rst`), built by `make layout` and
`make signoff` with `THREADS=12` from a clean checkout with an empty build
folder, with the ECO rules of commit 48a2a86. The sign-off command, run in
full on that database from a clean checkout of commit e4e9fdd, gave
SIGNOFF PASS, and every own check passes. Setup is met in every mode at
every corner (worst +0.033 ns at the slow corner), hold as well (worst
+0.080 ns at the fast corner), and the latest clock sink is at 3.144 ns
against 3.5 ns. Commit cc6576d mends the routing stage's hook, which
stopped `make signoff` on machines whose first global route ended with
overflow (finding F19). Run 47, `make signoff THREADS=12` from a clean
checkout of that commit, builds the chip again and also gives SIGNOFF PASS,
with its power, cell area and wire length within 0.1% of release 1.2's
and its slacks within 0.002 ns (`runs/2026-12-26-stale-congestion.rst`). Release 1.1, the
database of run 41, is the earlier
signed-off release, with the RTL that release 1.2 mends and the OpenROAD
platform's older copy of the cell Liberty.

Both releases break the kit's rule TM2.bR (5.0 um of TopMetal2 space beside
a line wider than 5.0 um over a run of more than 50 um), which the sign-off
drc does not show: their 10 um VDD and VSS core rings stand 2 um apart, and
the north and south ring runs give two markers. From commit d2185c5 the
rings stand 5 um apart, and `make wide-metal-space` holds the final GDS to
the rule. Run 48, `make signoff` from a clean checkout of that commit, gave
a routed layout with 0 router violations whose GDS, with seal ring and fill,
has no such marker (`runs/2026-12-27-ring-spacing.rst`). It also stopped the
routing stage where the antenna repair met one unit of overflow left by the
repairs (finding F20), which commit 94dec05 mends and `make antenna-recovery`
tests. A build of the grid on another machine stopped in the ECO where the
clock tree gave a root buffer 32 loads (finding F21), which commit a2466de
mends and `make clock-split` tests. Run 49, `make signoff THREADS=8` from a
clean checkout of a2466de, went through the routing stage's recovery and
the four repair sessions of the first ECO pass, and was in that pass's
route when this revision was made, so no database with the new grid is
signed off
(`runs/2026-12-27-eco-clock-split.rst`).

![Routed chip, run 44](runs/2026-12-25-release-1-2-closure/routed.png)

The picture shows the routing of run 44: two SRAM columns with their pin
channels, the crossbar running east and west on Metal5 over both columns,
the corridor of multiply-accumulate lanes between them, the south band of
capture, decimator, frame unit, BIST and host link above `comb_ram` and
`work_ram`, and the pad ring.

## Targets and results

The following table gives each target of the specification against the
figures of release 1.2 (run 44, ECO rules of commit 48a2a86, sign-off from
a clean checkout of commit e4e9fdd, cells timed with the PDK's Liberty
revision 0.1.4) and of release 1.1 (run 41, commit 8281fea, cells timed
with the platform's copy, revision 0.1.3). The source names the check, and
the run records are in `runs/`.

| Target | Limit | Release 1.2 (run 44, commit 48a2a86) | Release 1.1 (run 41, commit 8281fea) | Source |
|---|---|---|---|---|
| Hop processing time (`hop_cycles`) | 76,800 cycles | 59,428 | 59,428 | signoff bench |
| BIST of all 12 SRAMs through the TAP (`bist_cycles`) | 10,000 cycles | 5,129 | 5,129 | signoff bench |
| BIST shown on the final netlist | required | passes (gatesim); `make bist-sim`: status 0x14093000 (5,129 cycles, request to done 5,266), and the planted `auto_ram` fault reported against that macro alone (0x14091800) | passes (gatesim); `make bist-sim`: status 0x14093000 (5,129 cycles, request to done 5,266), and the planted `auto_ram` fault reported against that macro alone (0x14091800) | signoff gatesim and `scripts/bist_sim.py` |
| Bench on the synthesized and final netlists | every run passes | 24 of 24 | 16 of 16 | signoff gatesim |
| Equivalence, final netlist to synthesis | proved | 6 of 6 | 6 of 6 | signoff equiv |
| Clock-domain crossings | every one listed and built | passes, 17 of 17, with no chain-end entry | passes, 16 of 16, with no chain-end entry | signoff crossings |
| Coverage of lines and branches | 90% | 99.96% of lines, 99.78% of branches | 99.96% of lines, 99.78% of branches | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30 (93%), 20 of 20 (100%) in control logic | 28 of 30 (93%), 20 of 20 (100%) in control logic | signoff mutants |
| Setup, every mode, slow corner, routed | 0 ns | +0.033 ns in func, bist and capture, +8.183 ns in shift; typical +3.109 ns, fast +3.857 ns | +0.034 ns in func, bist and capture, +8.089 ns in shift; no negative endpoint at any corner | signoff slack |
| Hold, every mode, slow and fast, routed | 0 ns | +0.080 ns (func and bist, fast), +0.085 ns capture and shift (fast); +0.246 ns at the slow corner | +0.078 ns (func, bist and capture, fast), +0.045 ns shift (fast); +0.169 ns at the slow corner | signoff slack |
| Clock-pin slew | 150 ps (typical) | 113.8 ps at the worst register pin | 115.6 ps at the worst register pin | signoff clocks |
| SRAM clock pins (`A_CLK`, `A_BIST_CLK`) | 20% margin to the macro Liberty's 0.38 ns | 0.034 ns at `ring1` and `ring2` (fast corner, 91.2% margin); 89.7% margin at slow, 90.7% at typical | 0.058 ns at `ring1` and `ring2`, 0.017 to 0.026 ns at the others (fast corner, 84.8% margin); 83.6% margin at slow | `scripts/macro_clock_slew.tcl` |
| Slew, capacitance and fanout | the Liberty's | no pin over in any mode | no pin over in any mode | signoff electrical |
| Routing and antennas, sign-off | clean | routing 6 of 6 items, no signal wire on TopMetal1 or TopMetal2; 0 router violations; antenna passes | routing 6 of 6 items, no signal wire on TopMetal1 or TopMetal2; 0 router violations; antenna passes | signoff routing and antenna |
| Clock nets on Metal5 and below | required | 2,046 routed clock nets, none above Metal5 | 2,013 routed clock nets, none above Metal5 | `scripts/clock_layers.tcl` |
| LVS | clean | passes, 28 of 28 items (macros and I/O cells as the kit's black boxes) | passes, 28 of 28 items (macros and I/O cells as the kit's black boxes) | signoff lvs |
| DRC | clean | passes: no marker of the kit's deck or its density rules (extra rules left out, as at a release) | passes: no marker of the kit's deck or its density rules (extra rules left out, as at a release) | signoff drc |
| TopMetal2 space beside lines wider than 5.0 um (kit rule TM2.bR) | 5.0 um over a run of more than 50 um | missed: 2 markers, 2.0 um over 2,124.7 um at (1398.48, 339.82) and (1398.48, 2457.38), the north and south runs of the core rings (read on the floorplan of commit b8e2456, whose grid is release 1.2's) | missed: the same rings, 2 um apart (not run on its GDS) | `scripts/wide_metal_space.py` |
| Global-route overflow | 0 | 0 after the first route and after each exit pass | 0 after the first route and after each exit pass | flow log |
| Detailed route and antennas | clean | 0 violations in the layout's route and in each of the four ECO routes | 0 violations in the layout's route and in each of the four ECO routes | flow and ECO logs |
| Static IR drop at the workload's power | 1.6% | VDD 0.69% (8.3 mV), VSS 0.56% (6.8 mV) at 97.2 mW | VDD 0.61% (7.4 mV), VSS 0.52% (6.3 mV) | signoff ir |
| Static IR drop at 1.25 x peak power (map window of imaging) | 2% per rail | VDD 1.401%, VSS 1.293% at 179.4 mW (estimate: typical corner, SRAM power from the typical Liberty) | VDD 1.222%, VSS 1.105% at 176.9 mW (estimate: typical corner, SRAM power from the typical Liberty) | `scripts/ir_drop.tcl` on simulated activity |
| Idle standard-cell power | 15% of full load | 5.84% (estimate, typical corner) | 5.88% (estimate, typical corner) | `scripts/idle_power.tcl` on simulated activity |
| Core insertion delay from the `clk` pad | 3.5 ns | 3.144 ns at the `bin_hi` read registers (slow, with OCV, extracted; earliest sink 2.042 ns) | 3.029 ns (slow, with OCV, extracted; earliest sink 2.093 ns) | `scripts/insertion_delay.tcl` |
| Hold buffers | 8% of cell area | 2.70% | 2.19% | `scripts/hold_buffers.tcl` |
| Scan chains within four flops, lockup latches | required | 1,062 to 1,063 flops, 9 lockup latches, every chain ending on `host_clk` | 1,060 to 1,061 flops, 9 lockup latches, every chain ending on `host_clk` | `scripts/check_chains.tcl` |
| Scan shift through every chain, no macro enabled in test mode | required | passes | passes | `scripts/scan_shift_sim.py` |
| No control output unknown after reset (four-state) | required | passes; fails as it must with `trst_n` high | passes; fails as it must with `trst_n` high | `scripts/power_up_sim.sh` |
| Starting utilization | 53% | 52.64% (62.04% at the end) | 52.43% (61.53% at the end) | `scripts/utilization.tcl` |
| Die area | 7,824,000 um2 | 7,823,209 um2 (2,797 um square) | 7,823,209 um2 (2,797 um square) | signoff figures |
| Macro area | at least 1,443,000 um2 | 1,443,466 um2 | 1,443,466 um2 | signoff placement |
| Corridor cell density | 50% | 37.0% whole, 38.2% at channel C, 35.6% at channel B, 34.2% at channel A (CI placement of ed2432a) | 37.8% whole, 41.4% at channel B, 34.1% at channel A (CI placement of 8281fea) | `scripts/check_floorplan.tcl`, CI |

The power figures take their activity from gate-level simulation of the
bench on each run's routed netlist, in windows of idle, imaging, map and BIST;
figures that include SRAM power are estimates, since the macros have one
energy per access in the typical Liberty only.

## What is closed and what is open

Closed: the specification, interface, review, integration and test
documents; the bit-accurate model and its test; the frozen RTL; the
self-checking testbench with 99% line and 99% branch coverage; the four mode
constraints; the flow from synthesis to GDS with the designed floorplan, pad
ring, power grid, scan stitching, clock root cluster and branch balancing; a
global route without overflow, a detailed route without violations and an
antenna repair that sign-off's antenna check passes; an ECO that repairs the
routed chip on extracted parasitics in every mode, routes only the changed
nets and ends with a pass that adds no buffer sized from an estimate; scan
chains that end on `host_clk` by construction, a clock leaf for each SRAM
and straps at every row end; the PDK's own cell Liberty (revision 0.1.4) in
the flow, sign-off, own scripts and views; the RTL mends of release 1.2, each
with a bench run that fails on release 1.1 (`view_write`, `bist_test_mode`,
`bist_tck_stopped`, `bist_result_hold`); the testbench's twelve runs on
cores of two and three lanes, with a fault in the map's lane select that
only such a core can show (`make lanes-bench`, in CI); the routing stage's
hook, which no longer stops on a congestion report that a route without
overflow rewrote from an earlier route's markers (finding F19,
`make stale-congestion`), and which routes every net again where its
antenna repair stops on congestion (finding F20, `make antenna-recovery`);
the ECO's split of clock buffers over the fanout limit into as many groups
as the limit needs, with free names (finding F21, `make clock-split`); and
release 1.2 on run 44's
database, with SIGNOFF PASS in its sign-off, the hand-off views read back
(`make views`, 18 of 18) and the BIST simulation on the final netlist
(`make bist-sim`).

Open: no sign-off item of release 1.2, and `signoff/pending` is empty.

Known issue, which the sign-off command does not show:
`magdalena:drc:rule/TM2.bR`, 2 markers in release 1.2 (and in release
1.1), where the VDD and VSS core rings stand 2.0 um apart against the
rule's 5.0 um. The flow from commit d2185c5 sets them 5 um apart, and the
floorplan and routed GDS of run 48 give no marker, but no database with
that grid has been signed off, since run 49 has not finished its ECO. The
global routes of runs 48 and 49 keep one unit of overflow on Metal4 under
the top edge of `csm3`, beside its pins, which the exit pass cannot buffer (in run 48 from
the route after the repair of slew and capacitance, in run 49 from the
first route). The stock antenna repair then ends without routes (run 48)
or stops on GRT-0232 (run 49, after 72 minutes), and the recovery's full
route kept that unit in run 48 and ended without overflow in run 49.
`make antenna-recovery` and `make clock-split` run outside CI, since each
needs the clock-tree database.

Still open outside the sign-off: the branch balance by delay chains
(finding L8). Its cause, far leaves of the pair branch fed round a macro
column, is found, and the ECO's clock repeaters at the channel mouths are
a first step on the routed database, while the fix of the tree itself
needs a new layout. The global placer does not repeat its result
between machines, so the flop at each chain position differs from build to
build, and scan patterns must come from the chain listing of the delivered
database. Survivors 14 and 18 of the mutant draw (two registers never
reset) stay, with their reasons in the design review. The sign-off decks
leave out the kit's extra rules, as a release does on a die of over 10,000
cells. A stricter reading of the kit's antenna deck, which counts no diode
that only a higher metal joins, marked three nets of release 1.1 at
cumulative ratios of 200.6 to 208.8 against 200 (gates inside `bin_lo` and
`bin_hi`, and one `sg13g2_nand3_1`). The kit's own deck passes them, and
they are left as they are. That reading was not run on release 1.2.
Under the hook of finding F19 the exit pass has run on one first global
route with overflow, run 49's, whose one net over the macros
(`u_core.u_csm3.macro_dout[4]`) had no channel pin to buffer it. The
design review keeps the layout findings L1 to L14, the
reviews of the column inset, the channel changes, the routing capacity and
the chain ends by construction.

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make -j3 ci`: the sign-off command's lock, design, bench, coverage and
mutant checks, the model's own test, the bench on cores of two and three
lanes with the map's lane select fault (`make lanes-bench`), the TM2.bR
check on small layouts of which two must fail (`make wide-metal-space-fault`),
and the flow from an empty build through global placement with scan
stitching, the floorplan check, the chain check and `signoff run --early`
on the placed database. It took 14 minutes on a clean clone of commit
6b6a62f with an empty HOME, beside the ECO of run 49.

| Command | Result |
|---|---|
| `make ci` | the CI run described above |
| `make layout` | synthesis to the routed, filled GDS in `build/flow` |
| `make eco` | three passes of repair on the routed database's extracted parasitics in each sign-off mode and a final pass that adds no buffer sized from an estimate, each routing the changed nets, then the final report and stream, in the flow variant `<variant>_eco`; `ECO_START=N` starts again from pass N-1's routed database |
| `make signoff` | the layout, `make eco`, seal ring and fill, the full `signoff run` with `--record` and the project's own checks beside it (3 h 11 min with `THREADS=12` on 15 cores for run 47, sharing the machine with other runs, 5 h 43 min for run 44, 3 h 01 min with `THREADS=14` for run 41); it exits with an error while an own check fails |
| `make lanes-bench` | the testbench's twelve runs on cores of two and of three lanes, and the workload run on three lanes with `tests/faults/map_source_lane.patch`, which must fail |
| `make stale-congestion` | the routing stage's first global route through the flow's hook on the clock-tree database after a route with overflow, which must write no report |
| `make antenna-recovery` | the routing stage's antenna repair through the flow's hook on the clock-tree database without global routes, where the stock repair stops at once, which must leave routes and parasitics |
| `make clock-split` | the ECO clock step in a func and then a shift session on the clock-tree database with 32 registers on the `host_clk` root buffer, which must end without error and with no clock buffer over 8 loads |
| `make checks` | the project's own checks on the repaired database, the BIST simulation among them |
| `make wide-metal-space` | TopMetal2 space beside lines wider than 5.0 um (kit rule TM2.bR) on the final GDS, which the kit's deck as KLayout 0.30.8 runs it does not mark between two wide lines; part of `make checks` |
| `make bist-sim` | the memory BIST on the final netlist through the TAP, with and without a planted `auto_ram` fault |
| `make views` | GDS, LEF, Liberty and SPEF at each corner, netlist, flat SDC of each mode and the scan chain listing in `build/views`, each read back by its consumer |
| `make placement`, `make timing-place`, `make congestion` | placement, placed slack and global-route congestion |
| `make vectors`, `make roms` | regenerate the test vectors and the ROM tables from `model/` |

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, `xvfb-run` for the layout
picture, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `magdalena`, core `magdalena_core` |
| `tb/` | self-checking top-level testbench, power-up and scan shift benches |
| `model/` | bit-accurate reference model, vector and ROM generators, model test |
| `tests/cases/` | generated bench vectors (workload, levels, carry and view_write scenarios) and the inputs of the own checks' failure tests |
| `constraints/` | SDC of the func, bist, shift and capture modes, and the flow's own |
| `flow/` | ORFS configuration and the floorplan, pad ring, grid, scan, clock, routing and ECO hooks |
| `scripts/` | the project's own checks, reports, views and the GDS finishing |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and the layout pictures |
