.. =============================================================================
.. design_review.rst: faults found in the plan and their fixes
.. =============================================================================

##########################
Magdalena-BF Design Review
##########################

==================
1. Plan review
==================

Before design work began, the architecture was checked against the
requirements by working concrete cases through it and recomputing its budgets:
areas and pin counts against the floorplan, timing across boundaries and
corners, the clock and power plans, and the hazards of the design itself. Each
finding is listed in the following table with its failing case, its severity,
the fix now in the specification and the test or run that covers it. Section
references are to the Magdalena-BF Specification unless another document is
named.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - The BIST start was a toggle carried from ``tck`` to ``clk``. After one
       run the toggle stays at 1. Pulsing ``rst_n`` alone clears the ``clk``
       copies, they differ two cycles after release and a run starts.
       Pulsing ``trst_n`` alone during imaging does the same, and March data
       overwrite the ring and the CSM in the middle of a window
     - The request is a level. The ``clk`` side starts a run only on a high
       request while armed, and the arm flag is set only by a low request
       seen after its own reset (section 9.1)
     - Testbench run ``resets``: after a completed BIST run with the request
       left high, ``rst_n`` alone in mid-traffic and ``trst_n`` alone in
       mid-imaging start no run, and a later map matches the model
   * - R2
     - High
     - A BIST start lands on any cycle. During the butterflies ``work_ram``
       is accessed every cycle, so ``A_BIST_EN`` changes next to an access,
       which the macro forbids. From idle the memory clock gates are closed
       and BIST never runs. ``A_BIST_EN`` has no arc in the macro Liberty,
       so no mode times it
     - Fixed entry and exit sequence with the processing held in soft reset
       and the gates opened (section 9.2). The ``A_BIST_EN`` nets are bounded
       to one period in the bist mode by a commented constraint
     - Assertion in each memory wrapper. Testbench runs ``bist_idle`` (from
       idle after reset) and ``bist_busy`` (during imaging, with a map in
       output), also on the final netlist. The bist timing report shows the
       ``A_BIST_EN`` nets constrained
   * - R3
     - High
     - A band sum of 12 products of 16-bit bins reaches 2\ :sup:`34.6`
       against a 32-bit accumulator, and exponents of 0 to 7 over a 64-hop
       window need about 55 bits against a 32-bit CSM entry. A -20 dBFS tone
       wraps in the first hop, while a fixed shift loses every source below
       about -48 dBFS. The map fed 32-bit entries into 16 x 16 lanes
     - Products shifted right by 4 before the accumulate. CSM in floating
       form (28-bit mantissas, 8-bit exponent, autos 26 and 6 bits) with
       alignment, rounding and saturation. Windows of up to 1,024 hops. Each
       band cut to 16 bits at an exponent set by its largest auto-spectrum
       (sections 4.8 to 4.10)
     - Model test with a full-scale and a -60 dBFS tone over the longest
       window. Testbench runs ``levels`` and ``workload`` compare CSM entries
       and maps with the model
   * - R4
     - High
     - The corridor, about 330 um of the 1,940 um core, was to hold the
       lanes, the crossbar registers and the whole map datapath, 0.20 to
       0.23 mm\ :sup:`2` at synthesis (58 to 67%, and 67 to 81% after clock
       tree and repair). It was also the only north-south path across the
       field for about 370 nets
     - The corridor holds only the lanes, row buffer, corridor registers and
       sine stage, at no more than 50% density after placement. Map control,
       phase writer and CSM adders move to the south band or channels C and
       D. Both columns are flush with the core edges, and a 35 um core margin
       carries pad escapes and ring traffic (section 10.5)
     - Placement and global route of the full chip: corridor density and
       overflow around the corridor and the channel mouths. The CI floorplan
       check holds the corridor density
   * - R5
     - Medium
     - In map mode every pair of every band needs the cosine and sine of its
       phase difference, eight values a cycle, and no unit produced them
     - A sine table stage between the corridor register and the first
       multiplier stage, counted in the pipeline (section 5.4) and the size
     - Testbench run ``workload`` with sources at known directions: each
       peak is at the expected pixel and the map matches the model
   * - R6
     - Medium
     - With a register at each channel exit as well as in the corridor, the
       pair path took eight cycles and the map path nine, over the limit of
       eight
     - No register at the channel exit. Both modes take seven cycles
       (section 5.4)
     - Stage table, the RTL assertions ``bank_to_accumulator`` and
       ``corridor_operands``, and the placed timing of the
       pin-edge-to-corridor paths at the slow corner
   * - R7
     - Medium
     - The PDM bit entered the CIC as 0 or 1, so silence gave a DC of 7,812
       and every FFT block exponent was at least 4, losing 4 to 5 bits of
       every bin in use
     - The bit enters as +1 or -1 (section 4.2)
     - Model test with silence and a low tone: block exponents stay at their
       minimum. Testbench run ``levels`` with silent channels against the
       model
   * - R8
     - Medium
     - ``work_ram`` was to transform one FFT while unloading the previous and
       loading the next, 2,016 accesses in 1,792 cycles on one port
     - Load, transform and unload of one FFT run one after another (section
       3.2). The hop budget already adds them in series
     - The ``hop_cycles`` figure of the ``workload`` run against the hop
       budget (section 5.2)
   * - R9
     - Medium
     - Only ``trst_n`` clears the TAP. With ``trst_n`` open or high at
       power-up the instruction register holds a random value, which can be
       SCAN_MODE, and test mode is unknown in a four-state simulation
     - Power-up requires ``trst_n`` low with ``rst_n``, and a board without a
       tester ties ``trst_n`` low (Magdalena-BF Interface, section 6.2)
     - Four-state simulation from power-up with both resets low: no control
       output is unknown after reset
   * - R10
     - Medium
     - In shift and capture the macros were clocked with enables from scan
       flops, so ``A_BIST_EN`` toggled next to accesses in about 3 shift
       cycles of 8, and the read registers captured undefined data in every
       pattern
     - While test mode is set each memory wrapper holds ``A_MEN``,
       ``A_BIST_MEN`` and ``A_BIST_EN`` low and loads its read register from
       its write data (section 3.1)
     - Scan shift simulation through every chain, asserting that no macro is
       enabled in test mode. Wrapper assertion
   * - R11
     - Medium
     - The die formula, core + 640 um, left no room for the core ring or the
       escapes of pads beside a macro column and disagreed with the stated
       die. Below about 370,000 um\ :sup:`2` of cells the die becomes
       pad-limited on the east side
     - Die = core + 710 um with a 35 um margin. The east pad row is checked
       at each resize (sections 10.1 and 10.2)
     - The floorplan script stops if the east pad row does not fit. The CI
       floorplan check reports die, core and pad row

The review found these parts of the plan sound: the macro area of
1,443,466 um\ :sup:`2`, all memory capacities, the hop budget, March C- in 5,120
cycles, a slack of about 1.2 ns at the 512x64 read register, the port budgets
with the pad loads inside the pads' delay tables, a static IR drop near 0.7%,
write-data hold repair at 3 to 4% of the cell area and a clock insertion near
2.6 ns. The pad loads exceed the pads' Liberty maximum capacitance, so the pad
pins carry explicit entries with that reason in the sign-off configuration.


==================
2. Later findings
==================

Cases found after the plan review are listed in the following table with their
outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 27 20 13

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Outcome
   * - S1
     - High
     - The beam power is the sum of the autos plus twice the sum of the real
       parts of the steered pairs. With pairs weighted as the autos, one
       plane wave of equal power at every microphone reads 528 instead of
       32 + 2 x 496 = 1,024 units at the source pixel, and a true null reads
       16 instead of 0
     - Pair terms weighted 2 (shifted right by 9, autos by 10), negative
       sums clamped to 0 (section 4.13)
     - The model's own plane-wave test, which must also reject an
       equal-weight map. The map comparison of the ``workload`` run
     - Fixed
   * - S2
     - High
     - The host could not tell the abort marker from pixel data, so after a
       map cut short it read the next packet as pixels
     - 0xFFFF reserved as the marker, pixels limited to 0xFFFE and header
       words kept below 0xFFFF. The output framer is outside the soft reset
       and finishes the word in progress first (Magdalena-BF Interface,
       section 4)
     - Testbench run ``resets``: soft reset during a map in output
     - Fixed
   * - S3
     - Medium
     - Scan capture across the three asynchronous clocks is untimed. A
       capture that pulses two clocks launches and captures across crossings
       that no mode times, so patterns can fail on good parts
     - Each capture pulses only one of ``clk``, ``host_clk`` and ``tck``,
       with the other two held low (Magdalena-BF Scan, TAP and BIST
       Description, section 4.2)
     - To be applied by the pattern generation
     - Open: rule stated, no pattern generator exists yet
   * - S4
     - High
     - A core reset could start a BIST run. With the request held high,
       ``rst_n`` alone reset the request synchronizer to 0, which armed the
       start, and the high request then started a run
     - Both synchronizer stages preset to 1 by the ``clk`` reset (section
       9.1)
     - Testbench run ``resets``: ``rst_n`` alone with the request held
       high
     - Fixed
   * - S5
     - High
     - Each product pair was shifted right by 4 with a floor, which biased
       small cross sums negative, and the band sum was then reduced by a
       fixed shift. In a band that carries noise only the autos rounded to 0
       while the crosses saturated, so the band exponent came from the autos
       and the band was cut to garbage
     - The product shift rounds, and the band sum is reduced by the narrowest
       rounded shift at which it fits (sections 4.8 and 4.9)
     - The model's test. Testbench run ``workload``, in which bands 0 and 2
       carry noise only
     - Fixed
   * - S6
     - High
     - The synthesis front end misread the variable part-select writes of
       the FFT exponent register and the steering phase word and wrote only
       the lowest slot, so the netlist differed from the RTL. Every FFT but
       the first kept exponent 0
     - Both registers are written by constant slices
     - The sign-off mutant check, which runs the testbench on the RTL as
       Yosys reads it
     - Fixed
   * - S7
     - High
     - A BIST entry during a map gave ``bin_lo`` an access in the cycle
       before ``A_BIST_EN`` rose, because the crossbar's port registers were
       reset by the chip reset only and not by the soft reset of the BIST
       entry
     - The bin, CSM and auto port registers are reset by the soft reset as
       well (sections 7 and 9.2)
     - Testbench run ``bist_busy`` and the assertion in each memory wrapper
     - Fixed


==================
3. Mutation tests
==================

The sign-off mutant check makes one small change to the RTL at a time and runs
the testbench on each mutant. The results in the following table come from
``signoff run signoff/magdalena.toml --only lock,design,bench,mutants`` on the
revision that added the ``carry`` run.

===============  ==========  ==============  ==================================
Draw             Caught      Required        Note
===============  ==========  ==============  ==================================
All modules      28 of 30    at least 26
Control logic    20 of 20    at least 14     One mutant proved equivalent
===============  ==========  ==============  ==================================

An earlier draw showed that a BIST run whose CSM clock gate stayed closed still
reported a pass. The ``levels`` run now reads CSM and auto words after a BIST
run and expects 0, and its scenario integrates a three-hop window with level
steps between the hops.

Three survivors of earlier draws are now caught. In the ``carry`` run the band
0 auto sum of channel 6 in frame 2 of a two-hop window is 2\ :sup:`26` - 1.
Rounded at the floor shift of 1 it carries out of the 26-bit mantissa, so the
reduce shift must be 2, and the entry stored from frame 1 is aligned to it with
rounding. With bit 0 of the reduce threshold's exponent stuck at 1 the shift
stays at 1, and the auto entry comes out one LSB low. Only one sum in
2\ :sup:`25` reaches this case, so the tone amplitude and the modulator seed of
the scenario were found by a search on the reference model. The same run cuts
its map between the first two header words and expects 0xFF01, the abort
marker and a ``MAP_COUNT`` of 0, which catches the map count incremented one
header word early. The ``resets`` run releases ``rst_n`` 10 ns away from both
``host_clk`` edges and expects the first command byte to be taken at the fifth
rising edge. With the ``test_mode`` bypass of the ``host_clk`` reset
synchronizer stuck on in a copy of the RTL, the byte is taken at the fourth
edge and the run fails.

The sign-off bench runs the product's single lane, on which the map forms
bands 2 and 3 in a second pass through lane 0. The map's lane select for two
or more lanes (``source_lane`` in ``map_unit``) was therefore never run, and
with it inverted every test passed. ``make lanes-bench``, part of CI, builds
the same bench on a copy of the RTL whose core has two or three lanes and
runs all twelve runs on each, and it applies that fault
(``tests/faults/map_source_lane.patch``) to a three-lane copy, whose workload
map then differs from the model in bands 2 and 3. On one lane the inverted
select reads lane 1 of a one-lane result bus, outside the vector. Verilog
leaves that value unknown (X in a four-state simulator), and both Yosys,
which builds the chip, and Verilator take lane 0's result, which is the
right one. No output of the single-lane chip can therefore show the fault,
and neither can a run of the sign-off bench. The first
three-lane build also failed ``bist_busy``, because the bench looked for a
BIST request time in a high phase of ``pdm_clk`` over 12 ``tck`` periods,
fewer than the 25 after which the phases repeat. It now looks over 25.

The mutants that still survive were each checked by reading the RTL, as the
following table shows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reason it survives
   * - ``command_decoder`` address register without reset
     - The register is loaded before every use
   * - Processing reset one cycle late at a BIST start
     - The memory wrappers' quiet input still blocks every macro in that
       cycle
   * - Second stage of a PDM synchronizer without reset
     - Capture reads it only 32 or more cycles after a reset


==========================
4. Layout review of run 8
==========================

The records, layout picture and worst paths of run 8, the first full layout,
were read without running anything. Each finding is listed in the following
table with the run that closes it, or with the reason it does not hold.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 20 15

   * - ID
     - Finding
     - Fix
     - Closed by
     - Outcome
   * - L1
     - The 35 um west and east margins carry more north-south nets than
       their tracks, and the overflow spilled into the I/O cells
     - The columns stand 40.32 um inside the core edges, with a 75 um
       routing strip outside each (section 10.5)
     - Run 26, global route without overflow
     - Closed, see the text below
   * - L2
     - Only Metal4 was blocked over the SRAMs, and the router used Metal3
       over them
     - Metal2 and Metal4 are blocked over every macro but 1 um at its pin
       edge. Metal1 and Metal3 are blocked whole by the abstracts
     - Run 26, detailed route at zero violations
     - Closed
   * - L3
     - Overflow at pins in global-route cells of no capacity points at a
       wrong model of pin access or blockage edges
     - The overflow cells were traced to their nets (text below)
     - Run 26, global route without overflow
     - Closed, see the text below
   * - L4
     - The placer pulled the read registers of ``csm2`` and ``csm3`` out of
       their channels
     - Interface registers and tie cells of every macro are placed at its
       pin edge before global placement and held, and the rest of each
       channel is blocked for cells (section 10.4)
     - Run 9, placement
     - Fixed
   * - L5
     - Hold is repaired only against ``flow.sdc``, in which shift does not
       exist
     - The ECO repairs each sign-off mode in turn on the routed database
       with extracted parasitics and routes only the changed nets.
       ``rst_n`` is held high by the tester in shift and is constant in
       that mode
     - Run 28, sign-off timing (``runs/2026-12-22-eco.rst``)
     - See the run record
   * - L6
     - No repair on routed parasitics
     - Repair on global-route parasitics and antenna repair are turned on,
       and the ECO repairs slew, capacitance and setup on extracted
       parasitics, with strong buffers at drivers of detoured nets, which
       the placement estimate does not show. Its final pass adds no buffer
       sized from an estimate
     - Run 35, sign-off electrical and slack (``runs/2026-12-23-final-pass.rst``)
     - Closed
   * - L7
     - Clock-pin slew up to 374 ps at the typical corner
     - The clock paths get a slew limit of 0.22 ns at the slow corner in the
       flow constraints, and the read registers of ``bin_hi`` now stand at
       their macro instead of far along channel B. The ECO buffers slow
       registers on trunk nets and on long leaves, and splits clock buffers
       over fanout 8
     - Run 35, sign-off clocks (96.6 ps at the worst pin)
     - Closed
   * - L8
     - Short branches are balanced by chains of up to ten ``sg13g2_buf_4``
       at their tops, which OCV derates as skew
     - Shorten the latest branch rather than delay the others
     - Not yet done. The cause is found (text below); the fix changes the
       tree after its build and needs a new layout. Run 32 records the
       branch means and chain lengths at the tree
       (``runs/2026-12-22-signoff.rst``), and ``scripts/clock_branches.tcl``
       reads them on the routed database
     - Open
   * - L9
     - IR drop of 2.24% at 1.25 times the peak
     - The activity is taken from simulation of the bench on the routed
       netlist, which gives 1.59% (VDD) and 1.77% (VSS) with the 2.2 um
       straps. TopMetal2 is widened to 5.0 um for margin; TopMetal1 stays
       at 2.2 um, since 3.2 um gained 0.04% for more blocked tracks
     - ``scripts/ir_drop.tcl`` on run 8 (``runs/2026-12-21-power.rst``)
     - Closed (estimate, typical SRAM power)
   * - L10
     - The sign-off decks had not finished at landing, and local fill
       markers remained
     - The fill script names its tile count, so the last partial row and
       column of tiles are filled. The decks run in the background as soon as
       a routed GDS exists
     - Runs 26 and 28, sign-off lvs and drc (both pass; the kit's extra
       rules are left out, as at a release)
     - Closed
   * - L11
     - A delay cell of the ECO's final pass, judged for setup in its own
       mode alone, breaks setup in another (run 43, ``csm2_addr[3]``,
       -0.463 ns in func after a shift delay cell)
     - Each repair session records its endpoints' setup slack, and a
       final-pass delay cell must clear the least slack over every mode
     - Run 44, sign-off slack
     - Closed
   * - L12
     - An SRAM output drives a long wire over its 64 fF limit (run 43,
       ``ring1`` ``A_DOUT[57]``, 81 fF)
     - An SRAM output within 15% of its limit gets a buffer beside the pin
     - Run 44, sign-off electrical
     - Closed
   * - L13
     - Stages of a missed setup path with over 0.75 ns of output slew are
       only resized (run 43, ``ring1`` BIST compare tree, -0.277 ns)
     - Each such data driver gets a buffer at its pin in every pass
     - Run 44, sign-off slack
     - Closed
   * - L14
     - The VDD and VSS core rings, 10 um wide, stood 2 um apart, so their
       TopMetal2 runs on the north and south sides broke rule TM2.bR (5.0 um
       beside a line wider than 5.0 um over a run of more than 50 um) at
       (1398.48, 339.82) and (1398.48, 2457.38). The kit's deck, as
       KLayout runs it here, marks no two wide lines side by side, and the
       sign-off drc passed
     - The rings stand 5 um apart, and ``scripts/wide_metal_space.py``
       holds the final GDS to the rule
     - Run 48, ``make wide-metal-space``
     - Closed

The overflow of run 8 was read cell by cell from its congestion report. Of the
12,190 units, 4,483 lay in the I/O ring, 6,051 over the macros and 275 in the
margins. Nearly all of them were in cells of zero capacity, and the nets that
caused them joined two places of one column on either side of a macro, for
example one net of channel D logic with loads in channels C and D and below
``csm3``. No vertical layer is open over a macro, so such a net can only go
round the column, and the global router, with overflow allowed, went through
the macros and the I/O cells instead. The margins themselves were not over
capacity, so L1 and L3 have one cause: logic shared by several macros placed in
the pin channels (L4). The inset strips and the blocked channels remove it.

``scripts/clock_branches.tcl`` read run 35's routed database at the slow
corner with its extraction. The latest registers of the chip are the 30
interface registers of ``csm2`` and ``csm3`` in the pin channel between
the two macros, in the pair branch, at up to 3.407 ns from the pad against
a branch mean of 2.716 ns. Their three leaf buffers are fed by a level-7
net of the pair tree whose driver stands south of ``auto_ram``, 324 to
369 um away across ``auto_ram`` and ``csm3``. No vertical layer is open
over a macro, so the net is routed round the column: 0.45 pF of wire,
0.43 ns from the driver to the leaf inputs and 0.83 ns of slew there. The
ring branch's read registers show the same on a smaller scale (feeders 466
to 837 um away, 0.23 to 0.26 ns). In run 36, built from a clean checkout,
the router took the same three feeders of ``csm2`` and ``csm3`` the short
way (0.11 ns of wire, 0.24 ns of slew), and the latest registers are the
ring branch's, fed from 625 to 837 um away (0.28 ns), at 2.911 ns against
a branch mean of 2.680 ns; whether a feeder goes round a column is thus
left to the router. On run 36's tree database, with
parasitics estimated from placement, the latest leaves are those of the
pair branch's write-data and address registers at ``bin_lo`` and
``bin_hi``, fed from 692 to 921 um away (0.22 to 0.27 ns of wire, up to
0.52 ns of slew). The pair branch's tree is built over all its 3,539
registers, most of them in the corridor, and its branch points do not
follow the macros, while the interface registers that finding L4 placed
at the macros' pin edges lie far from them. The tree hook then moves
each leaf buffer beside its registers, which lengthens the net that feeds
it.

The chains that balance the branches are sized at the tree on estimated
parasitics, and on the routed database of run 35 the branch means spread
from 2.101 ns (``bist``) to 2.763 ns (``ring``); the free branch, with 18
stages (1.19 and 1.33 ns on its two top nets), comes to 2.761 ns. The
target of the balance is the latest branch mean, and at the tree the pair
and ``bins`` branches set it (3.175 and 3.218 ns in run 36's tree log).
The pair branch's mean follows from its size: 3,539 registers need about
nine levels of the tree below the gate. Its late registers, on the other
hand, lie 0.6 ns behind its mean because of the far leaves.

The fix for L8 therefore lies in the tree's hook and needs a new layout
from the tree on: a leaf far from the node that feeds it gets buffers on
a path through the channel mouth, so that no clock net crosses or rounds
a column, and the chains are then sized on the balance that remains. The
tree's estimate already shows the late leaves (3.807 against a mean of
3.175 ns for the pair branch in run 36's tree log), so the fix can be
judged at that stage. Shorter chains need a shorter pair branch, that is a
tree of fewer levels or the gates nearer their branches; the latter
changes the root cluster of the specification's section 11.1 and needs
its own review.

The ECO of run 44 takes the first step of that fix on the routed
database. A clock buffer whose input slew is over 0.5 ns gets a repeater
of its driver's size at the mouth of its channel, which brought the
``csm2`` and ``csm3`` leaves from 3.414 ns to 3.075 ns and left the
latest sink at 3.144 ns (``bin_hi`` read registers). The balance chains
are unchanged, so L8 stays open.

In the second floorplan the last cells of zero capacity with overflow lay at
the macro edges beside the channel mouths. Every net that leaves a pin
channel must pass one of its mouths, and at Metal3's reduction of 0.5 the
mouths had about 230 horizontal tracks for up to 446 nets, so the router ran
the rest over the macro edge and stepped into the channel where no vertical
track exists. With Metal3 at 0.3 in the routing stage and repair cells
lifted off the macros before each legalization, run 26 routed globally
without overflow and in detail without violations
(``runs/2026-12-21-mouths.rst``).


=================================
5. Review of the column inset
=================================

The change of sections 10.3 to 10.6 and 12 (columns inset by 40.32 um,
interface rows, blocked channels, Metal2 and Metal4 blocked over the macros,
TopMetal straps then widened to 3.2 and 5.0 um) was reviewed by reading the specification and the
scripts that implement it, against the requirements, with figures taken from
the databases and reports of run 9. The findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - F1
     - High
     - The overflow only moved. After 30 iterations run 9 ended at 12,213
       units against 12,190 in run 8: 4,679 over the columns, where
       Metal1 to Metal4 have no capacity, and 6,867 in the I/O ring, where
       128 core nets crossed the pad rows to the free band at the die edge
     - The band between the die edge and the I/O cells is blocked but for a
       window at each pad pin. The row rails end at the core edge (F2).
       Leaf clock buffers stand at their sinks (F3). A global-route region
       adjustment for Metal2 in the strips was tried and left out, because
       the command changed the Metal2 resources of the whole die (270,775 to
       530,142). Moving the CSM read-modify-write adders beside channels C
       and D is not done, since placement regions diverge on this design
     - Run 10, global route
   * - F2
     - Medium
     - The strips were credited with 190 tracks. The via stacks of the row
       rails under the core ring took 42 of the 74 Metal2 and Metal4 tracks
       of each margin and a TopMetal1 strap 8 more, and the corridor figure
       used a 0.42 um pitch where the vertical tracks are 0.48 um apart
     - Rails end at the core edge. Section 10.5 recomputed at 0.48 um
     - Run 10, global route
   * - F3
     - Medium
     - 52 of 1,359 leaf clock nets had their buffer on the far side of a
       macro, up to 399 um away, and 25 of them were in the overflow over
       the columns
     - A leaf buffer more than 40 um from the centre of its sinks is moved
       there after the tree is built (``flow/post_cts.tcl``)
     - Run 10, clock tree
   * - F4
     - Low
     - After global placement 78 cells in the rows of channel D take inputs
       from outside it and drive loads outside it, so logic shared by
       several macros still sits in a channel
     - Section 10.4 says so. Moving such cells out before legalization is
       open
     - Open
   * - F5
     - Low
     - Corridor width and area, register rows, free channel heights,
       horizontal tracks, strap widths and the share of Metal5 taken by
       the macro grids were stale in sections 10 and 12
     - Updated from the printed figures
     - This document's revision
   * - F6
     - Medium
     - The latest clock arrival reaches 3.72 ns (rise) at a held register of
       the pair branch in channel B when counted from the ``clk`` port,
       over the 3.5 ns limit
     - The project's insertion check counts from the pad's core-side pin,
       as the requirements word the limit, and read 3.30 ns in run 8. The
       pair branch is the latest branch, and shortening it is finding L8
     - ``scripts/insertion_delay.tcl``; L8

The review checked and found sound the geometry (corridor 436.96 um, inset 84
sites, channels 80.8 to 81.6 um), the corridor density after global placement
(0.37, and 0.39 to 0.41 beside the channels), legalization with the 50% rows
and soft channel blockages, room in the rows for write-data hold cells, the
placed timing (worst -0.06 ns, on ``csm1`` BIST fail), pin access of the
macros with the new blockages, and that no cell landed in the strips or the
gaps between macros.

======================================
6. Review of the channel changes
======================================

The change of sections 10.3 and 10.5 for run 12 (north channel over the
columns blocked for cells, rows cut round the macros, dummy clock loads moved
to their drivers, and buffers at the corridor ends of the pin channels) was
reviewed by reading the specification and the scripts against the
requirements, with figures measured on the databases of runs 11 and 12. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - F7
     - High
     - The rows were cut with no side halo, so 586 row ends stood within
       2.04 um of a macro's left or right edge (0.32 um beside the corridor
       ends of the column macros, 0.00 um beside ``comb_ram`` and
       ``work_ram``), and 141 placed cells of run 12 already stood there.
       The SRAM's well runs along both side edges, so fill would break
       NW.b1 at every such row end
     - Rows are cut 2.5 um from every macro edge (``flow/rows.tcl``). No
       row end lies within 2.04 um of a macro side on the floorplan of
       run 13
     - Run 13, floorplan; DRC of the next finished GDS
   * - F8
     - High
     - The exit buffers of run 12 took every macro pin as outside its
       channel, since the pins lie 0.13 um inside the outline. 772 of the
       1,035 buffers served nets whose pins all lay in one channel (452 tie
       cells, 228 nets from macro outputs), the nets through the corridor
       mouths of channels A to D rose from 140 to 186 a channel to 371 to
       781, the corridor density beside channels B and D reached 0.65, and
       SRAM read slack fell by up to 0.45 ns
     - Macro pins within 1 um of a channel count to it. On run 11's
       placement this gives 347 buffers on 259 nets. Run 14 placed 447
       buffers with the fix (291 after global placement, 106 after the
       placement repair, 50 after the repair that follows the tree), and
       its setup slack after the tree fell to -1.10 ns. The exits were
       left out of the flow (specification, section 10.5)
     - Run 14, to the clock tree; its global route was cut off
   * - F9
     - Medium
     - Repair after the exits put crossing connections back: on run 12's
       legal placement 164 connections in the inner half of a column ran
       over a macro, 151 of them through buffers added by repair after the
       exits (for example ``fanout13234`` in channel A driving
       ``fanout13233`` in channel B)
     - The exit pass runs again after each repair that adds buffers, before
       legalization and after the repair that follows the tree. Tried in
       run 14 and left out with the exits
     - Run 14, to the clock tree
   * - F10
     - Low
     - The specification and ``flow/rows.tcl`` gave NW.b1 as a 2.42 um
       spacing, which is the rule's 1.8 um plus both wells' overhangs, and
       the sketch and a script comment still put the TAP in the blocked
       north channel
     - Text corrected
     - None needed
   * - F11
     - High
     - The first start of run 12 stopped in global placement with
       ``can't read "::channels"``, because the flow sources hooks inside a
       procedure
     - The shared lists are declared global
     - Run 12
   * - F12
     - High
     - With the exit buffers set dont-touch, repair stopped with RSZ-3006,
       since the resizer cannot buffer a net in front of a dont-touch load
     - The flag was dropped, and every exit buffer still reached the tree
       (1,035 of 1,035 in run 12)
     - Run 12

The review also found sound the places where the exit buffers landed (981 in
the corridor, none in a hard blockage), nets with pins in channels of both
columns, two scan nets through exit buffers, the corridor's vertical tracks
(at most 209 exit nets at any cut), the blocked north channel (it held one
TAP cell in run 11 and nothing that must be there), the rows above and below
the macros (3.68 to 5.96 um), and the dummy loads after the move (none more
than 40 um from its driver). It did not check the global route past
iteration 15, detailed routing, a DRC run, hold or the fast corner.

===========================================
7. Review of the routing capacity and exits
===========================================

The change of section 10.5 for runs 16 to 19 (lower layer adjustments on
Metal2 and Metal4 in the routing stage, and buffers at the channel ends for
the nets that the router's report shows over a macro) was reviewed by
reading the specification and the scripts against the requirements, with the
congestion reports and logs of runs 15 to 20 and a small test block. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - F13
     - High
     - The report's net names were read as a Tcl list, which drops the
       escapes of bus names, so ``u_core.ring2_rdata[20]`` (driver in
       channel A, loads in the south band) was not found and was left as
       a port. 12 of the 64 nets over the macros in run 19's last report
       have bus names
     - Names are taken from the report text as they stand, and a name that
       is not found is reported as such
     - Run 22, global route
   * - F14
     - High
     - The global router gives Metal5 no capacity over the macros, since it
       is the top routing layer and Metal4 below it is blocked there. The
       resource table shows Metal5 with about as many tracks as Metal3,
       which is blocked over 1.44 mm\ :sup:`2` of macros, and every
       horizontal overflow over a macro in run 19 (576 units on 58 nets)
       lies in a cell of zero capacity. The crossbar's Metal5 crossing of
       section 10.3 is therefore never seen by the router
     - Global routing runs over Metal2 to TopMetal1 with TopMetal1 at an
       adjustment of 1.0, which restored most of Metal5 on a test block.
       Tried as run 21
     - Run 21, global route
   * - F15
     - Medium
     - Exit passes also ran after the timing repair and the power
       recovery, which no repair follows in the stage (5 buffers in run
       19), as in run 14
     - Exits run only after the first route and after the repair of slew
       and capacitance
     - Run 22, global route
   * - F16
     - Medium
     - Runs 18 and 19 ran an earlier form of ``flow/route_exits.tcl``, so
       their figures are not those of the committed script
     - The run table and record say which form each run used, and run 22
       gives the figures of the committed script
     - Run 22
   * - F17
     - Low
     - A net with its driver in one channel and loads in another channel
       of the same column got two buffers in series, where the buffer at
       the driver's channel end alone gives an L-shaped route (4 of 37
       nets of the first report, for example ``_102471_``)
     - When the driver's channel needs an exit, only that buffer is
       inserted
     - Run 22, global route
   * - F18
     - Medium
     - Of the overflow left over the macros after the repairs, 17 of the 23
       nets that could be traced have all their pins in one channel or
       beside its mouth (for example ``_008536_`` from (1196, 2092) to
       (1108, 2096)), and 5 are leaf clock nets of channel B. They cross the
       macros because the channel mouths are full, so more exits cannot
       serve them
     - To be measured again once F14 is fixed, since Metal5 over the macros
       then adds horizontal tracks beside every mouth
     - Run 21
   * - F19
     - High
     - ``make signoff`` stopped in the routing stage on other machines with
       "congestion.rpt lists overflow, but the router reported none". The
       router writes its report from congestion markers kept in the
       database, and a route without overflow writes the markers of an
       earlier route again. Where the stage's first route ended with
       overflow, the route after the exit pass rewrote that route's report
     - The markers and the last report are removed before every route that
       writes a report, and before the exit pass's own route. The stop on a
       report without GRT-0115 is kept
     - ``make stale-congestion``, which fails on the earlier hook
   * - F20
     - High
     - ``make signoff`` stopped at the end of the routing stage with
       EST-0005 after the antenna repair (run 48). One net made by the
       repair of slew and capacitance (``net15164``) kept one unit of
       overflow over the east column through the later incremental routes,
       and the antenna repair, which reroutes without allowing congestion,
       left the stage without routes
     - Where the antenna repair stops on GRT-0232 or ends without routes,
       its diodes stay and every net gets a full route again. The detailed
       route's own antenna repair takes what is left
     - Runs 48 and 49, routing stage; ``make antenna-recovery``, which
       fails on the earlier hook
   * - F21
     - High
     - ``make signoff`` stopped in the shift session of the first ECO pass
       with "invalid command name NULL" where the clock tree gave
       ``clkbuf_0_host_clk_core`` 32 loads. The ECO clock step split a root
       buffer over the fanout limit in two and named the new buffer
       ``<buffer>_twin``, so the next mode's session split both halves of
       16, and the split of the root asked for the name that the first
       session had taken
     - The loads are cut in order of x into the fewest groups within the
       limit, every new buffer takes a free name, and a parent that the new
       buffers take over the limit is split in the next round
     - ``make clock-split``, which fails on the earlier script; run 49

Finding F19 came later, from builds of release 1.2 on other machines, and
was reproduced here on a clock-tree database. Finding F20 came from run 48.
Finding F21 came from a build of commit 2c8cfe3 on another machine with
eight threads, and was reproduced here on a clock-tree database.

The review also found the cut budget right within 3% (about 1,330 and 1,560
tracks at the old and new adjustments from the reports' cell capacities),
the adjustments stored in the database, so that the guides and the ECO route
use them, and the channel limits, the pin tolerance, the corridor ends, the
report that each pass reads and the handling of a driver in a channel sound.
It did not check the nets that the repairs created in run 19, timing through
the exit buffers, or detailed routing at the new adjustments. Global
placement still reads the floorplan's adjustments, and the congestion preview
of ``scripts/congestion.tcl`` has none of the routing stage's blockages, so
its figures cannot be compared with the stage's.


============================================
8. Review of the chain ends by construction
============================================

A rebuild on another machine placed the flops differently, so the stitch
ended five chains on flops of ``clk`` and one on a flop of ``tck``. Their
paths to the host data pads then failed the crossing check in capture mode,
and the list of chain-end names in the sign-off configuration matched
nothing. The stitch now gives every chain its own slice of the 181
``host_clk`` flops at its end, behind a lockup latch, and the ``tck`` flops
join the chain nearest them between its band and its slice (section 4.3 of
the Magdalena-BF Scan, TAP and BIST Description). The change was reviewed by
reading the stitch, the chain check, the constraints and the sign-off
configuration, with read-only timing sessions on run 38's database and the
new ordering code run on run 38's placement without writing it back. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - Low
     - The lockup latch from the ``tck`` flops into a ``host_clk`` slice
       makes the first path from ``tck`` to ``host_clk``. It was timed as a
       synchronous pair (10 ns from the ``tck`` fall at 150 ns to the
       ``host_clk`` edge at 160 ns), the one crossing without the bound of
       the other pairs
     - ``constraints/clocks.sdc`` bounds ``tck`` to ``host_clk`` to one
       core period without a hold check, with its reason
     - Run 41, sign-off timing and crossings (SIGNOFF PASS)
   * - S2
     - Low
     - The flow's false path through the scan-out selects, written for
       chain ends of ``clk``, hid the same-domain path from a ``host_clk``
       chain end to its pad from the flow's repair
     - Removed from ``constraints/flow.sdc``
     - Run 41, capture timing in sign-off
   * - S3
     - Low
     - The stitch keeps first synchronizer stages off every segment end,
       so the ECO step that swapped them away from the lockup latches
       moved nothing (as in run 38), and the chain check tested first
       stages only at the chain's end
     - The ECO step is removed, and ``scripts/check_chains.tcl`` fails a
       lockup latch that follows a first stage. It failed as it must on a
       database built by ``tests/cases/chain_stage_fault.tcl``
     - ``make chains`` and the CI chain check
   * - S4
     - Low
     - The README and the integration notes still described listed chain
       ends and two lockup latches
     - Both are updated with run 39
     - This change

The review found sound the latch polarity and clocking at every crossing
(in run 38's shift timing, clk to host_clk setup 20.06 ns and hold
27.42 ns, clk to tck 19.02 ns and 28.36 ns), the place of the falling-edge
``tdo`` flop, the handling of all 13 first stages of ``host_clk`` and
``tck``, the chain lengths (1,061 six times and 1,060 twice, with 9 lockup
latches), the capture-mode paths from the chain ends to ``host_dout``, and
that no name chosen by a placement is left in ``signoff/``, the constraints
or the flow.
