# Magdalena-BF

Magdalena-BF is the imaging beamformer of a handheld acoustic leak and fault
camera, built as one chip in IHP SG13G2. It takes 32 PDM MEMS microphones on
sixteen pads, decimates each to 96 kS/s, transforms 128-sample Hann-windowed
frames every 64 samples, folds every hop into a four-band cross-spectral
matrix, and at the end of each integration window forms a 24 x 18 power map
per band, which it sends over an 8-bit host link. The core runs at 115.2 MHz.
The chip holds 12 SRAMs, a 69-pad ring, production scan entered through a JTAG
TAP and a March C- BIST of all twelve memories.

The chip is not signed off. It has been taken through placement; the clock
tree, routing, GDS and the sign-off run are the next work.

![Placed chip, commit 4deb358](runs/2026-12-20-placement/placed.png)

The picture shows the placed chip: two SRAM columns with their pin channels,
the corridor of multiply-accumulate lanes between them, and the south band of
capture, decimator, frame unit, BIST and host link above `comb_ram` and
`work_ram`.

## Targets and results

The following table gives each target of the specification against what has
been measured so far. Figures come from the commit and run named in the last
column; the run records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hop processing time (`hop_cycles`) | 76,800 cycles | 59,428 | bench, commit 4deb358 |
| BIST of all 12 SRAMs through the TAP (`bist_cycles`) | 10,000 cycles | 5,129 (RTL) | bench, commit 4deb358 |
| BIST shown on the final netlist | required | not run | |
| Macro area | at least 1,443,000 um2 | 1,443,466 um2 | flow, commit 4deb358 |
| Cells (synthesized logic, buffers aside) | 62,000 x 1.5 | 55,375 | flow synthesis, commit 4deb358 |
| Starting utilization | 53% | 52.5% | flow floorplan, commit 4deb358 |
| Corridor cell density | 50% | 39 to 41% | `scripts/check_floorplan.tcl`, commit 4deb358 |
| Global-route overflow of the placed chip | none before detailed routing | 8,161 (448 in routable cells, at the corridor side of the channel mouths) | `runs/2026-12-20-placement.rst` |
| Setup, func, slow corner, placed (ideal clocks) | -0.43 ns before the tree | -0.322 ns | `runs/2026-12-20-placement.rst` |
| Setup and hold, every mode, slow and fast, routed | 0 ns | not run | |
| Static IR drop at 1.25 x peak power | 2% per rail | not run | |
| Idle standard-cell power | 15% of full load | not run | |
| Core insertion delay from the `clk` pad | 3.5 ns | not run | |
| Hold buffers | 8% of cell area | not run | |
| Scan chains balanced within four flops, lockup latches | required | not stitched | |
| Mutants caught (bench) | 26 of 30, 14 of 20 | 24 of 30 (open), control passed | `runs/2026-12-20-mutants.rst`, commit acb150e |
| BIST reports a stuck bit (design fault) | caught | caught by `bist_idle` | `signoff run --only faults`, commit acb150e |
| DRC, LVS, antennas, density | clean | not run | |

## What is closed and what is open

Closed: the specification, interface and review documents; the bit-accurate
reference model and its own test; the full RTL at `LANES = 1`; the
self-checking testbench (seven runs, maps and CSM compared word for word with
the model); the four mode constraints; the flow through placement with the
designed floorplan, pad ring, macro placement and power grid; the crossings
list, which signoff's crossings check passes on the placed netlist.

Open: the overflow at the corridor side of the channel mouths, scan stitching
and lockup latches, the clock trees (the stock tree gave 4.14 ns of latency,
`runs/2026-12-20-cts-trial.rst`), routing, fill, seal
ring and GDS, the full `signoff run`, gate-level and final-netlist simulation,
coverage, power and IR drop, and the hand-off views. The one check of the CI
run that fails today, the mutant bar, is listed in `tb/pending` with its reason.

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make -j3 ci`: the sign-off command's lock, design, bench and mutant checks,
the model's own test, and the flow from an empty build through global
placement with the floorplan check and `signoff run --early` on the placed
database. It took 11 to 15 minutes on this 15-core machine from an empty
build (11 minutes 21 seconds at commit 538a754), with the mutant bar open as
`tb/pending` lists.

| Command | Result |
|---|---|
| `make ci` | the CI run described above |
| `make placement` | synthesis, floorplan and placement in `build/flow` |
| `make timing-place` | placed slack of every mode at the slow and fast corner |
| `make congestion` | global-route congestion of the placed chip |
| `make vectors`, `make roms` | regenerate the test vectors and the ROM tables from `model/` |
| `signoff run signoff/magdalena.toml` | the sign-off run |

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, KLayout, `xvfb-run` for the layout picture, Python 3
with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `magdalena`, core `magdalena_core` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate reference model, vector and ROM generators, model test |
| `tests/cases/` | generated bench vectors (workload and levels scenarios) |
| `constraints/` | SDC of the func, bist, shift and capture modes |
| `flow/` | ORFS configuration and the floorplan, pad ring, grid, scan and repair hooks |
| `scripts/` | floorplan check, placed timing, congestion and layout picture |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records |
