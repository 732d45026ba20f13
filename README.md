# Magdalena-BF

Magdalena-BF is the imaging beamformer of a handheld acoustic leak and fault
camera, built as one chip in IHP SG13G2. It takes 32 PDM MEMS microphones on
sixteen pads, decimates each to 96 kS/s, transforms 128-sample Hann-windowed
frames every 64 samples, folds every hop into a four-band cross-spectral
matrix, and at the end of each integration window forms a 24 x 18 power map
per band, which it sends over an 8-bit host link. The core runs at 115.2 MHz.
The chip holds 12 SRAMs, a 69-pad ring, eight scan chains entered through a
JTAG TAP and a March C- BIST of all twelve memories.

Release 1.2 is built but not signed off. It holds the mended RTL (the
field of view read live during a map, a BIST run in test mode reported as
failed, and the BIST_STATUS hold-off) and is the first layout timed with the
PDK's own standard-cell Liberty (revision 0.1.4) in the flow, in sign-off and
in the project's scripts. It is the database of run 43
(`runs/2026-12-24-release-1-2.rst`), built by `make signoff THREADS=12` from
a clean checkout of commit ed2432a with an empty build folder, in 3 h 32 min
from start to verdict. Its sign-off gave SIGNOFF FAIL, with 28 checks passed
and two failed, and one own check (insertion delay) failed as well.
`signoff/pending` lists the three with their figures and causes. Setup
misses at two endpoints in func, bist and capture at the slow corner: by
0.463 ns into `csm2_addr[3]`, behind a delay cell that the ECO's last pass
added for a shift hold miss that it read with unwired nets, and by
0.277 ns into the `ring1` BIST fail flag, whose compare tree the placer
spread over long wires that the last pass only resizes. One SRAM output
(`ring1` `A_DOUT[57]`) drives 81 fF against its Liberty's 64 fF, since
the ECO buffers no macro output. The latest clock sink, also a `csm2`
address register, is at 3.566 ns against the 3.5 ns limit. A scratch probe
on run 43's routed database, which removed that delay cell and added four
buffers, met setup (+0.031 ns) and capacitance in sign-off's slack and
electrical checks, so the ECO rules behind the misses are the next work. Hold is met in every mode at every corner (worst +0.078 ns). Release 1.1,
the database of run 41, remains the last signed-off database, with the
earlier RTL and the OpenROAD platform's older copy of the cell Liberty.

![Routed chip, run 43](runs/2026-12-24-release-1-2/routed.png)

The picture shows the routing of run 43: two SRAM columns with their pin
channels, the crossbar running east and west on Metal5 over both columns,
the corridor of multiply-accumulate lanes between them, the south band of
capture, decimator, frame unit, BIST and host link above `comb_ram` and
`work_ram`, and the pad ring.

## Targets and results

The following table gives each target of the specification against the
figures of release 1.2 (run 43, `make signoff` from a clean checkout of
commit ed2432a, cells timed with the PDK's Liberty revision 0.1.4) and of
release 1.1 (run 41, commit 8281fea, cells timed with the platform's copy,
revision 0.1.3). The source names the check; the run records are in
`runs/`, and `signoff/pending` lists every open item with its figure.

| Target | Limit | Release 1.2 (run 43, commit ed2432a) | Release 1.1 (run 41, commit 8281fea) | Source |
|---|---|---|---|---|
| Hop processing time (`hop_cycles`) | 76,800 cycles | 59,428 | 59,428 | signoff bench |
| BIST of all 12 SRAMs through the TAP (`bist_cycles`) | 10,000 cycles | 5,129 | 5,129 | signoff bench |
| BIST shown on the final netlist | required | passes (gatesim); `make bist-sim`: status 0x14093000 (5,129 cycles, request to done 5,266), and the planted `auto_ram` fault reported against that macro alone (0x14091800) | passes (gatesim); `make bist-sim`: status 0x14093000 (5,129 cycles, request to done 5,266), and the planted `auto_ram` fault reported against that macro alone (0x14091800) | signoff gatesim and `scripts/bist_sim.py` |
| Bench on the synthesized and final netlists | every run passes | 24 of 24 | 16 of 16 | signoff gatesim |
| Equivalence, final netlist to synthesis | proved | 6 of 6 | 6 of 6 | signoff equiv |
| Clock-domain crossings | every one listed and built | passes, 17 of 17 (the served level added), with no chain-end entry | passes, 16 of 16, with no chain-end entry | signoff crossings |
| Coverage of lines and branches | 90% | 99.96% of lines, 99.78% of branches | 99.96% of lines, 99.78% of branches | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30 (93%), 20 of 20 (100%) in control logic | 28 of 30 (93%), 20 of 20 (100%) in control logic | signoff mutants |
| Setup, every mode, slow corner, routed | 0 ns | **misses**: -0.463 ns in func, bist and capture (`csm2_addr[3]`, and -0.277 ns at `ring1` `bist_fail`), +7.928 ns in shift; typical +3.209 ns, fast +4.057 ns | +0.034 ns in func, bist and capture, +8.089 ns in shift; no negative endpoint at any corner | signoff slack |
| Hold, every mode, slow and fast, routed | 0 ns | +0.078 ns (func and bist, fast), +0.082 ns capture and shift (fast); +0.222 ns at the slow corner | +0.078 ns (func, bist and capture, fast), +0.045 ns shift (fast); +0.169 ns at the slow corner | signoff slack |
| Clock-pin slew | 150 ps (typical) | 114.1 ps at the worst register pin | 115.6 ps at the worst register pin | signoff clocks |
| SRAM clock pins (`A_CLK`, `A_BIST_CLK`) | 20% margin to the macro Liberty's 0.38 ns | 0.040 ns at `ring1` and `ring2`, 0.018 to 0.029 ns at the others (fast corner, 89.4% margin); 88.0% margin at slow | 0.058 ns at `ring1` and `ring2`, 0.017 to 0.026 ns at the others (fast corner, 84.8% margin); 83.6% margin at slow | `scripts/macro_clock_slew.tcl` |
| Slew, capacitance and fanout | the Liberty's | **misses**: `ring1` `A_DOUT[57]` drives 81.16 fF against 64 fF (slow) in every mode; slew and fanout pass | no pin over in any mode | signoff electrical |
| Routing and antennas, sign-off | clean | routing 6 of 6 items, no signal wire on TopMetal1 or TopMetal2; 0 router violations; antenna passes | routing 6 of 6 items, no signal wire on TopMetal1 or TopMetal2; 0 router violations; antenna passes | signoff routing and antenna |
| Clock nets on Metal5 and below | required | 2,039 routed clock nets, none above Metal5 | 2,013 routed clock nets, none above Metal5 | `scripts/clock_layers.tcl` |
| LVS | clean | passes, 28 of 28 items | passes, 28 of 28 items (macros and I/O cells as the kit's black boxes) | signoff lvs |
| DRC | clean | passes: no marker of the kit's deck or its density rules (extra rules left out) | passes: no marker of the kit's deck or its density rules (extra rules left out, as at a release) | signoff drc |
| Global-route overflow | 0 | 0 after the first route and after each exit pass | 0 after the first route and after each exit pass | flow log |
| Detailed route and antennas | clean | 0 violations in the layout's route and in each of the four ECO routes | 0 violations in the layout's route and in each of the four ECO routes | flow and ECO logs |
| Static IR drop at the workload's power | 1.6% | 0.67% (8.0 mV) on the worst rail at 96.8 mW | VDD 0.61% (7.4 mV), VSS 0.52% (6.3 mV) | signoff ir |
| Static IR drop at 1.25 x peak power (map window of imaging) | 2% per rail | VDD 1.552%, VSS 1.177% at 178.8 mW (estimate: typical corner, SRAM power from the typical Liberty) | VDD 1.222%, VSS 1.105% at 176.9 mW (estimate: typical corner, SRAM power from the typical Liberty) | `scripts/ir_drop.tcl` on simulated activity |
| Idle standard-cell power | 15% of full load | 6.11% (estimate, typical corner) | 5.88% (estimate, typical corner) | `scripts/idle_power.tcl` on simulated activity |
| Core insertion delay from the `clk` pad | 3.5 ns | **misses**: 3.566 ns at `csm2_addr[0]` (slow, with OCV, extracted; earliest sink 2.083 ns) | 3.029 ns (slow, with OCV, extracted; earliest sink 2.093 ns) | `scripts/insertion_delay.tcl` |
| Hold buffers | 8% of cell area | 2.93% | 2.19% | `scripts/hold_buffers.tcl` |
| Scan chains within four flops, lockup latches | required | 1,062 to 1,063 flops, 9 lockup latches, every chain ending on `host_clk` | 1,060 to 1,061 flops, 9 lockup latches, every chain ending on `host_clk` | `scripts/check_chains.tcl` |
| Scan shift through every chain, no macro enabled in test mode | required | passes | passes | `scripts/scan_shift_sim.py` |
| No control output unknown after reset (four-state) | required | passes; fails as it must with `trst_n` high | passes; fails as it must with `trst_n` high | `scripts/power_up_sim.sh` |
| Starting utilization | 53% | 52.64% (62.03% at the end) | 52.43% (61.53% at the end) | `scripts/utilization.tcl` |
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
`bist_tck_stopped`, `bist_result_hold`); and release 1.1 on run 41's
database, with SIGNOFF PASS in its sign-off and release runs, the hand-off
views read back (`make views`, 18 of 18) and the BIST simulation on the
final netlist (`make bist-sim`).

Open: the sign-off of release 1.2. Run 43 misses setup at two endpoints and
the capacitance limit of one SRAM output (`signoff/pending`). All three
follow from the ECO's last pass, which adds hold delay cells judged on
unwired nets, buffers no macro output and buffers a long wire only above a
2 ns slew; the rules and a new `make signoff` are the next work.

Also open: the branch balance by delay chains (finding L8), whose cause
`scripts/clock_branches.tcl` found on the routed database (far leaves of
the pair branch fed round a macro column) and whose fix changes the tree
and needs a new layout. The global placer does not repeat its result
between machines, so the flop at each chain position differs from build to
build, and scan patterns must come from the chain listing of the delivered
database. Survivors 14 and 18 of the mutant draw (two registers never
reset) stay, with their reasons in the design review. The sign-off decks
leave out the kit's extra rules, as a release does on a die of over 10,000
cells. A stricter reading of the kit's antenna deck, which counts no diode
that only a higher metal joins, marked three nets of release 1.1 at
cumulative ratios of 200.6 to 208.8 against 200 (gates inside `bin_lo` and
`bin_hi`, and one `sg13g2_nand3_1`). The kit's own deck passes them, and
they are left as they are. That reading was not run on release 1.2. The design review keeps the layout findings L1 to L10, the reviews
of the column inset, the channel changes, the routing capacity and the
chain ends by construction.

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make -j3 ci`: the sign-off command's lock, design, bench, coverage and
mutant checks, the model's own test, and the flow from an empty build through
global placement with scan stitching, the floorplan check, the chain check
and `signoff run --early` on the placed database. It took 8 minutes on a
clean clone of commit d6689b6 with an empty HOME, beside a probe on
run 43's database.

| Command | Result |
|---|---|
| `make ci` | the CI run described above |
| `make layout` | synthesis to the routed, filled GDS in `build/flow` |
| `make eco` | three passes of repair on the routed database's extracted parasitics in each sign-off mode and a final pass that adds no buffer sized from an estimate, each routing the changed nets, then the final report and stream, in the flow variant `<variant>_eco`; `ECO_START=N` starts again from pass N-1's routed database |
| `make signoff` | the layout, `make eco`, seal ring and fill, the full `signoff run` with `--record` and the project's own checks beside it (3 h 32 min with `THREADS=12` on 15 cores for run 43, 3 h 01 min with `THREADS=14` for run 41); it exits with an error while an own check fails |
| `make checks` | the project's own checks on the repaired database, the BIST simulation among them |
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
