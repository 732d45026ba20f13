# Magdalena-BF

Magdalena-BF is the imaging beamformer of a handheld acoustic leak and fault
camera, built as one chip in IHP SG13G2. It takes 32 PDM MEMS microphones on
sixteen pads, decimates each to 96 kS/s, transforms 128-sample Hann-windowed
frames every 64 samples, folds every hop into a four-band cross-spectral
matrix, and at the end of each integration window forms a 24 x 18 power map
per band, which it sends over an 8-bit host link. The core runs at 115.2 MHz.
The chip holds 12 SRAMs, a 69-pad ring, eight scan chains entered through a
JTAG TAP and a March C- BIST of all twelve memories.

The chip is not signed off. Run 26 (flow variant `route26`, the flow of
commit 0953e81) is the first clean route of the second floorplan: its global
route ends without overflow, the detailed router reaches zero violations in
seven iterations, and the router's antenna check finds none after repair.
Sign-off's LVS and antenna checks pass on it. The layout picture and its record are `runs/2026-12-21-mouths.rst`. Routed
timing still misses: before the hold ECO, sign-off reads func setup at
-4.06 ns at the slow corner, on read-address and BIST-flag paths that cross
a column, and shift hold at -2.31 ns. The hold ECO of `make eco` repaired hold in all
four modes, but routing its changed nets incrementally failed, and the
ECO now routes the whole repaired database again, which routes clean but
leaves setup at -5.51 ns and host-input hold at -0.82 ns, so run 26 before
the ECO stays the best routed database. DRC and the full `make signoff` have not been
run on run 26. Run 8 (commit 848461c, flow variant `route8`) is the only
layout that the sign-off command has judged in every check; rows below name
their run.

![Routed chip, run 26](runs/2026-12-21-mouths/routed.png)

The picture shows the routing of run 26: two SRAM columns with their pin
channels, the crossbar running east and west on Metal5 over both columns,
the corridor of multiply-accumulate lanes between them, the south band of
capture, decimator, frame unit, BIST and host link above `comb_ram` and
`work_ram`, and the pad ring.

## Targets and results

The following table gives each target of the specification against what has
been measured. The source names the check and the run; the run records are
in `runs/`, and `signoff/pending` lists every open item with
its figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hop processing time (`hop_cycles`) | 76,800 cycles | 59,428 | signoff bench, run 8 |
| BIST of all 12 SRAMs through the TAP (`bist_cycles`) | 10,000 cycles | 5,129 | signoff bench, run 8 |
| BIST shown on the final netlist | required | passes (gatesim, final netlist, 4 starts); `make bist-sim`: 5,129 cycles, 0x14093000, and the planted `auto_ram` fault reported against that macro alone | signoff gatesim and `scripts/bist_sim.py`, run 8 |
| Bench on the synthesized and final netlists | every run passes | 14 of 14 | signoff gatesim, run 8 |
| Equivalence, final netlist to synthesis | proved | 6 of 6 | signoff equiv, run 8 |
| Clock-domain crossings | every one listed and built | 17 of 17 | signoff crossings, run 8 |
| Coverage of lines and branches | 90% | passes (13 of 13 items) | signoff coverage, run 8 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff mutants, bench of commit 23b9cf4 (`runs/2026-12-21-mutants.rst`) |
| Setup, every mode, slow corner, routed | 0 ns | -4.06 ns in func, bist and capture (162 endpoints in func), before the hold ECO; +1.55 ns at the typical corner | signoff slack, run 26 |
| Hold, every mode, slow and fast, routed | 0 ns | -0.16 ns (func, fast), -2.31 ns (shift, slow), before the hold ECO | signoff slack, run 26 |
| Routing and antennas, sign-off | clean | routing 5 of 6 items (top_layer: the 49 signal pad nets lie on TopMetal2 at their bond pads); antenna passes | signoff routing and antenna, run 26 before the hold ECO |
| LVS | clean | passes, 28 of 28 items (56 min; macros and I/O cells as the kit's black boxes) | signoff lvs, run 26 before the hold ECO |
| DRC | clean | not run on run 26; run 8: 3 of 20 items | signoff drc, run 8 |
| Global-route overflow, second floorplan | 0 | 0 after the first route and after every repair of the stage | flow log, run 26 (`runs/2026-12-21-mouths.rst`) |
| Detailed route and antennas, second floorplan | clean | 0 violations after 7 iterations; 0 antenna nets after 566 diodes at global route and 89 after the detailed route (router's own checks, before the hold ECO) | flow log, run 26 |
| Static IR drop at the workload's power (96.0 mW) | 1.6% | 0.76% | signoff ir, run 8 |
| Static IR drop at 1.25 x peak power (map window of imaging, 178 mW) | 2% per rail | VDD 1.59%, VSS 1.77% with 2.2 um straps (estimate: typical corner, SRAM power from the typical Liberty) | `scripts/ir_drop.tcl` on simulated activity, run 8 (`runs/2026-12-21-power.rst`) |
| Idle standard-cell power | 15% of full load | 5.51% (5.19 mW of 94.25 mW, typical corner) | `scripts/idle_power.tcl` on simulated activity, run 8 (`runs/2026-12-21-power.rst`) |
| Core insertion delay from the `clk` pad | 3.5 ns | 3.30 ns (slow, with OCV, extracted) | `scripts/insertion_delay.tcl`, run 8 |
| Hold buffers | 8% of cell area | 1.25% | `scripts/hold_buffers.tcl`, run 8 |
| Scan chains within four flops, lockup latches | required | 1,060 to 1,061 flops, 2 lockup latches | `scripts/check_chains.tcl`, run 8 |
| Scan shift through every chain, no macro enabled in test mode | required | passes | `scripts/scan_shift_sim.py`, run 8 |
| No control output unknown after reset (four-state) | required | passes; fails as it must with `trst_n` high | `scripts/power_up_sim.sh` |
| Starting utilization | 53% | 52.4% (60.4% at the end) | `scripts/utilization.tcl`, run 8 |
| Macro area | at least 1,443,000 um2 | 1,443,466 um2 | signoff placement, run 8 |
| Corridor cell density | 50% | 38 to 40% | `scripts/check_floorplan.tcl`, CI |

The power figures take their activity from gate-level simulation of the
bench on run 8's routed netlist, in windows of idle, imaging, map and BIST;
figures that include SRAM power are estimates, since the macros have one
energy per access in the typical Liberty only.

## What is closed and what is open

Closed: the specification, interface, review, integration and test
documents; the bit-accurate model and its test; the frozen RTL; the
self-checking testbench with 99% line and 98% branch coverage and 27 of 30
mutants caught; the four mode constraints; the flow from synthesis to GDS
with the designed floorplan, pad ring, power grid, scan stitching, clock root
cluster and branch balancing; a global route without overflow, a detailed
route without violations and an antenna repair that sign-off's antenna check
passes (run 26); the hand-off views with their read-back (`make views`) and
the BIST simulation on the final netlist (`make bist-sim`), both tried on run
8's database; the project's own scan, power-up, power, IR, insertion,
hold-buffer and utilization checks; the sign-off command's function, logic,
power and IR checks on run 8's layout, and its LVS, placement, grid,
macros, antenna, corners, parasitics, constraints, exceptions and SDC checks on run 26.

Open, with the cause in the records and each figure in `signoff/pending`:
routed setup (-4.06 ns), hold (-2.31 ns in shift), slew, capacitance and
clock-pin slew on run 26, where nets that cross a column changed after the
global-route stage's timing repair and no setup repair follows the detailed
route;
a routed ECO that keeps its repair (the full reroute of the ECO undoes
it); DRC on run 26 (run 8's figures stand); the
branch balance by delay chains (finding L8); one `make signoff` from a clean
checkout, timed end to end; and release 1.0, which waits for a routed
database that closure signs off. On run 26 the routing stage took 34 minutes
for the global route and its repairs and 53 minutes for the detailed route
and its antenna repair, and run 8's sign-off DRC took 409 minutes, so a
clean-checkout `make signoff` with the decks runs longer than one working
session. The design review keeps the layout findings L1 to L10, the review
of the column inset and the review of the channel changes.

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make -j3 ci`: the sign-off command's lock, design, bench, coverage and
mutant checks, the model's own test, and the flow from an empty build through
global placement with scan stitching, the floorplan check, the chain check
and `signoff run --early` on the placed database. It took 14 minutes 37
seconds on a clean clone of commit 1633680 with an empty HOME.

| Command | Result |
|---|---|
| `make ci` | the CI run described above |
| `make layout` | synthesis to the routed, filled GDS in `build/flow` |
| `make eco` | hold repair on the routed database in each sign-off mode, routing of the repaired database, final report and stream, in the flow variant `<variant>_eco` |
| `make signoff` | the layout, `make eco`, seal ring and fill, the full `signoff run` with `--record`, and the project's own checks |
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
| `tests/cases/` | generated bench vectors (workload and levels scenarios) |
| `constraints/` | SDC of the func, bist, shift and capture modes, and the flow's own |
| `flow/` | ORFS configuration and the floorplan, pad ring, grid, scan, clock, routing and ECO hooks |
| `scripts/` | the project's own checks, reports, views and the GDS finishing |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and the layout pictures |
