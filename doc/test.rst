.. =============================================================================
.. test.rst: scan chains, TAP and memory BIST for production test
.. =============================================================================

###########################################
Magdalena-BF Scan, TAP and BIST Description
###########################################

=========
1. Design
=========

Magdalena-BF is tested through a JTAG test access port (TAP) that follows the
IEEE 1149.1 state machine, with a 4-bit instruction register and no
boundary-scan register. One instruction puts the chip into test mode, in which
eight scan chains take their inputs from the PDM data pads and drive the host
output pads. Two more instructions start the built-in self-test (BIST) of the
twelve SRAMs and read its result. Every flop of the core is a multiplexed scan
flop, except the 25 TAP registers that hold test mode while the chains shift.

While test mode is set, every clock gate is forced on, the reset synchronizers
are bypassed so that ``rst_n`` reaches the reset of every core flop directly,
and each memory wrapper holds its macro disabled and loads its read register
from its write data. Scan therefore never accesses a macro, and no flop on a
chain is loaded from a macro output. The SRAMs are tested by the BIST alone.

The main test figures are given in the following table. The chain figures are
those of run 44, the build of release 1.2, read from its final database.

===========================  ==================================================
Item                         Value
===========================  ==================================================
Instruction register         4 bits, Capture-IR loads 0101
IDCODE                       0x1B3F0001
Scan chains                  8, ordered by placement
Scan flops                   8,503 (``sg13g2_sdfrbpq_1`` and ``_2``)
Flops off the chains         25, all in the TAP
Lockup latches               9 (``sg13g2_dllrq_1``)
Longest chain                1,063 flops, 1,063 shift cycles
Shift clock                  20 MHz on ``clk``, ``host_clk`` and ``tck``
BIST run                     5,129 ``clk`` cycles, 44.5 us at 115.2 MHz
===========================  ==================================================


===================
2. Test access port
===================

2.1 Instructions
================

The instruction register is shifted least significant bit first and loads 0101
in Capture-IR, so 1, 0, 1 and 0 appear on ``tdo`` in that order. A new
instruction takes effect at Update-IR. ``tdo`` changes on the falling edge of
``tck``. It carries the least significant bit of the register being shifted in
Shift-IR and Shift-DR and is driven to 0 in every other state. The instructions
are listed in the following table.

======  ===========  ==============  ======  ================================================
IR      Instruction  Data register   Bits    Function
======  ===========  ==============  ======  ================================================
0x1     IDCODE       Identification  32      Selected after a TAP reset
0x8     SCAN_MODE    Bypass          1       Sets test mode at Update-IR and holds it while
                                             the instruction is held
0x9     BIST_CTRL    BIST request    1       Update-DR sets the BIST request level
0xA     BIST_STATUS  BIST result     32      Capture-DR loads the result of the last run
0xF     BYPASS       Bypass          1       Also selected by every unlisted code
======  ===========  ==============  ======  ================================================

2.2 Data registers
==================

All data registers share one 32-bit shift register. The 32-bit registers shift
through all their bits, least significant bit first, and the 1-bit registers
through bit 0 alone. The identification register holds the fields in the
following table.

=====  =====================  ========
Bits   Field                  Value
=====  =====================  ========
31:28  Version                0x1
27:12  Part number            0xB3F0
11:1   Manufacturer identity  0x000
0      Fixed                  1
=====  =====================  ========

The two 1-bit registers behave as the following table shows.

===============================================  ==================  ==============================
Register                                         Capture-DR loads    Update-DR
===============================================  ==================  ==============================
Bypass (BYPASS, SCAN_MODE and unlisted codes)    0                   No action
BIST request (BIST_CTRL)                         The request level   The request takes bit 0
===============================================  ==================  ==============================

The BIST result register holds the fields in the following table.

=====  ======  ================================================================
Bits   Field   Meaning
=====  ======  ================================================================
11:0   fail    Sticky fail flag of each SRAM, in the order below
12     done    1 whenever the register holds a result
13     pass    No fail bit set
15:14          0
31:16  cycles  ``clk`` cycles from the start of the run to done
=====  ======  ================================================================

The whole register reads 0 while no result is valid. This holds before the
first run after ``rst_n`` and from an Update-DR that raises the request until
the run it starts has ended, whether or not ``tck`` runs meanwhile. Two levels
cross from ``clk`` into ``tck`` through two-stage synchronizers: ``done``, which
stays 0 while a requested run waits to start, and a served level, which is 1
once the run of the present high request has ended. The Update-DR that raises
the request sets a hold-off, and the served level ends it, so a result is shown
again two ``tck`` edges after ``tck`` resumes. The other fields are stable
whenever ``done`` reads 1. The result is held until a new request raises a run.
``rst_n`` clears ``done`` and leaves the other fields unchanged, so a capture
reads either 0 or the whole result. The fail bits follow the order of the SRAMs
in the following table.

===  ============  ===  ============  ===  ============
Bit  SRAM          Bit  SRAM          Bit  SRAM
===  ============  ===  ============  ===  ============
0    ``comb_ram``  4    ``work_ram``  8    ``csm1``
1    ``ring0``     5    ``bin_lo``    9    ``csm2``
2    ``ring1``     6    ``bin_hi``    10   ``csm3``
3    ``ring2``     7    ``csm0``      11   ``auto_ram``
===  ============  ===  ============  ===  ============

2.3 TAP reset
=============

``trst_n`` resets the TAP asynchronously and nothing else. It reaches the TAP
registers straight from its pad, without a synchronizer, which is safe because
the TAP stays in Test-Logic-Reset while ``tms`` is high. The register values
after ``trst_n`` are given in the following table.

=========================================  ================================
Register                                   Value after ``trst_n``
=========================================  ================================
State                                      Test-Logic-Reset
Instruction                                0x1 (IDCODE)
Instruction shift stage                    0101
Test mode                                  0
BIST request                               0
Data shift register                        0
``tdo``                                    0
``done`` and served synchronizers          0
Result hold-off                            0
=========================================  ================================

Test-Logic-Reset, whether entered by ``trst_n`` or by five ``tck`` cycles with
``tms`` high, selects IDCODE, clears test mode and lowers the BIST request.
``rst_n`` does not reach the TAP, and ``trst_n`` does not reach the ``clk`` and
``host_clk`` domains, so a BIST run in progress completes and keeps its result.

At power-up ``trst_n`` must be low together with ``rst_n``. Only ``trst_n``
sets the test-mode register, and with it the scan-out selects and the macro
enables, to a known state.


============
3. Test mode
============

3.1 Entry
=========

Test mode is entered with ``scan_en`` low, ``trst_n`` and ``rst_n`` high and
``tck`` at its functional rate of at most 10 MHz. ``clk`` and ``host_clk`` may
run or stand still. From Test-Logic-Reset, SCAN_MODE is loaded in eleven
``tck`` cycles, as the following table lists, and test mode is set by the
rising edge that leaves Update-IR.

=====  =====  =====  ==================================
Cycle  tms    tdi    State after the rising edge
=====  =====  =====  ==================================
1      0      x      Run-Test/Idle
2      1      x      Select-DR-Scan
3      1      x      Select-IR-Scan
4      0      x      Capture-IR
5      0      x      Shift-IR
6      0      0      Shift-IR
7      0      0      Shift-IR
8      0      0      Shift-IR
9      1      1      Exit1-IR
10     1      x      Update-IR
11     0      x      Run-Test/Idle, test mode set
=====  =====  =====  ==================================

``tms`` is then held low, so the TAP stays in Run-Test/Idle while ``tck``
runs, and the instruction, and with it test mode, is held. ``tck`` can now join
``clk`` and ``host_clk`` on the tester clock. From this point the 25 registers
off the chains keep constant values (state Run-Test/Idle, instruction and
instruction shift stage 0x8, test mode 1), and a pattern generator treats them
as constants.

3.2 Pins in test mode
=====================

The function of every signal pin in shift and in capture is given in the
following table. The supply pads are connected as in functional use.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Pin
     - Shift (``scan_en`` 1)
     - Capture (``scan_en`` 0)
   * - ``clk``, ``host_clk``
     - Tester clock, 20 MHz
     - Capture pulse of its tree, or held low
   * - ``tck``
     - Tester clock, 20 MHz
     - Capture pulse of the TAP data registers, or held low
   * - ``tms``
     - 0
     - 0
   * - ``tdi``
     - 0, not read in Run-Test/Idle
     - 0, not read in Run-Test/Idle
   * - ``trst_n``
     - 1
     - 1
   * - ``rst_n``
     - 1
     - Input of the capture, reaching the reset of every core flop directly
   * - ``scan_en``
     - 1
     - 0
   * - ``pdm_dat[k]``, k = 0 to 7
     - Scan-in of chain k
     - Input to the synchronizer of pad k
   * - ``pdm_dat[15:8]``
     - Held
     - Inputs to their synchronizers
   * - ``host_din[7:0]``, ``host_din_valid``, ``host_dout_ready``
     - Held
     - Inputs of the host link
   * - ``host_dout[k]``, k = 0 to 7
     - Scan-out of chain k
     - Scan-out of chain k. The functional output register is not seen at
       the pad while test mode is set
   * - ``host_dout_valid``, ``host_din_ready``
     - Follow their flops as the chains shift
     - Outputs of the host link
   * - ``pdm_clk[3:0]``
     - Follow the divider flops as the chains shift
     - Outputs of the divider flops
   * - ``tdo``
     - Follows the ``tdo`` register, position 1,040 of chain 5
     - Follows the ``tdo`` register, which a ``tck`` capture loads with 0

3.3 Exit
========

Test mode ends on ``trst_n`` low, on five ``tck`` cycles with ``tms`` high, or
at Update-IR of any other instruction. The chains leave every core register
and the TAP's BIST request at arbitrary values, and a request left high could
start a BIST run once test mode ends. Test mode is therefore left by taking
``trst_n`` and ``rst_n`` low together, as at power-up, before functional use.


=======
4. Scan
=======

4.1 Shift
=========

During shift ``scan_en`` is 1 and one tester clock of 20 MHz drives ``clk``,
``host_clk`` and ``tck``. The clock is low at rest, rises at the start of each
50 ns cycle and falls 25 ns later. The lockup latches are transparent while
their clock is low, so this duty cycle is part of the shift timing. The
following table gives the events of one cycle at the pins, counted from the
rising clock edge at the clock pads. The windows follow from the shift budget
of 20 ns inside the chip each way (Magdalena-BF Interface, section 1.3).

=====================================  ================
Event                                  Time
=====================================  ================
Clocks rise                            0 ns
Clocks fall                            25 ns
Scan-in changes                        0 to 30 ns
Scan-out valid, strobe window          20 to 50 ns
=====================================  ================

The tester holds these pins through every shift:

- ``trst_n`` high, because a low sends the TAP to Test-Logic-Reset and clears
  test mode in the middle of the shift.
- ``tms`` low, so the TAP stays in Run-Test/Idle while ``tck`` runs.
- ``rst_n`` high, because in test mode it reaches the asynchronous reset of
  every core flop directly, and a low clears the chains. The shift
  constraints treat it as static.
- ``pdm_dat[15:8]`` low, because their only loads are the synchronizers'
  functional data pins, which capture nothing while ``scan_en`` is 1. The
  shift constraints treat them as static.
- ``tdi`` and the host inputs at fixed levels.

Each chain shifts the number of cycles given in section 4.3. A load or unload
of all eight chains takes 1,063 cycles (53.15 us), and the chains of 1,062
cycles take one leading filler bit. The bit shifted in first ends at the
highest position of its chain. The unload of one pattern overlaps the load of
the next, and the first bit of an unload, the captured value of the last
element, is at its scan-out pad before the first shift edge.

``scan_en`` is fixed by case analysis in every mode and its changes are not
timed. It is therefore changed only while every clock is low, at least one
tester period before the next clock edge.

4.2 Capture
===========

During capture ``scan_en`` is 0. Each capture pulses exactly one of ``clk``,
``host_clk`` and ``tck``, with the other two held low. The paths between the
three trees pass through synchronizers and are bounded as asynchronous
crossings, not timed as synchronous paths, so a capture that pulsed two clocks
could launch on one tree and capture on another through an unchecked path and
fail on a good part.

The capture constraints time each tree at its functional period (8.68 ns for
``clk``, 40 ns for ``host_clk`` and 100 ns for ``tck``), with every clock gate
forced on and the reset synchronizers bypassed. The capture edge must
therefore follow the last shift edge by at least that period, which for a
``tck`` capture is two tester cycles. One capture is made in the following
steps.

====  =========================================================================
Step  Action
====  =========================================================================
1     With every clock low after the last shift edge, apply the capture
      inputs and set ``scan_en`` to 0
2     One tester period later, and no earlier than 100 ns after the last shift
      edge for a ``tck`` capture, pulse one clock high for 25 ns
3     With every clock low, set ``scan_en`` to 1 and hold the inputs
4     Strobe the first unload bits, then resume shifting one tester period
      after step 3
====  =========================================================================

A pattern that uses ``rst_n`` asserts it after step 1 and releases it before
step 3, while every clock is low.

The falling-edge ``tdo`` register sits at position 1,040 of chain 5, between
two rising-edge flops of ``tck``. In shift it copies position 1,039 half a
cycle later, so it holds no bit of its own and chain 5 shifts 1,062 cycles.
After a capture it keeps its own captured value, which leaves the chain in
place of that of position 1,039 (``u_core.u_tap.data_shift[12]``). The
captured value of position 1,039 is therefore never observed.

4.3 Chains
==========

The chains run from the PDM data pads on the west edge to the scan-out selects
(``u_scan_out_0`` to ``u_scan_out_7``) in front of the host data pads on the
east edge. Every chain ends on flops of ``host_clk``, the clock of the host
data pads, so the path from each chain's last flop to its scan-out pad lies in
one clock domain in every build, whichever flop the placement puts last.

The chain stitch runs after global placement. It cuts the 181 flops of
``host_clk`` into eight slices by height, 23 flops in each of the five lowest
slices and 22 in the others, and the flops of ``clk`` into eight bands by
height. Chain k takes the k-th band from the south and runs through it from
west to east, walking south to north and back in columns 40 um wide, and then
takes the k-th slice of ``host_clk`` flops. The 39 flops of ``tck`` join the
chain whose band lies nearest them, between its band and its slice. Each band
is shortened by the flops that follow it, so the chains differ by at most one
flop. A lockup latch stands wherever the clock tree changes. No segment ends
on the first stage of a synchronizer, whose output would then reach a lockup
latch or a scan-out pad, and the stitch moves the last other flop of such a
segment to its end. The chains of run 44, the build of release 1.2, are listed
in the following table.

=====  ================  ==================  ======  ======  =======  ======================
Chain  Scan-in           Scan-out            Flops   Shift   Lockup   Clock trees
                                                     cycles  latches
=====  ================  ==================  ======  ======  =======  ======================
0      ``pdm_dat[0]``    ``host_dout[0]``    1,063   1,063   1        ``clk``, ``host_clk``
1      ``pdm_dat[1]``    ``host_dout[1]``    1,063   1,063   1        ``clk``, ``host_clk``
2      ``pdm_dat[2]``    ``host_dout[2]``    1,063   1,063   1        ``clk``, ``host_clk``
3      ``pdm_dat[3]``    ``host_dout[3]``    1,063   1,063   1        ``clk``, ``host_clk``
4      ``pdm_dat[4]``    ``host_dout[4]``    1,063   1,063   1        ``clk``, ``host_clk``
5      ``pdm_dat[5]``    ``host_dout[5]``    1,063   1,062   2        ``clk``, ``tck``, ``host_clk``
6      ``pdm_dat[6]``    ``host_dout[6]``    1,063   1,063   1        ``clk``, ``host_clk``
7      ``pdm_dat[7]``    ``host_dout[7]``    1,062   1,062   1        ``clk``, ``host_clk``
=====  ================  ==================  ======  ======  =======  ======================

Positions are counted from the scan-in pad, from 0 for the element that the
pad drives, and a lockup latch takes a position of its own. The ``clk`` tree
includes every gated branch, all of which are open in test mode. The segments
of each chain are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 26 46

   * - Chain
     - Positions
     - Clock
     - Elements
   * - 0 to 4
     - 0 to 1,039
     - ``clk``
     - 1,040 flops
   * - 0 to 4
     - 1,040
     - ``clk``, transparent while low
     - Lockup latch
   * - 0 to 4
     - 1,041 to 1,063
     - ``host_clk``
     - 23 flops
   * - 5
     - 0 to 1,001
     - ``clk``
     - 1,002 flops
   * - 5
     - 1,002
     - ``clk``, transparent while low
     - Lockup latch
   * - 5
     - 1,003 to 1,039
     - ``tck``
     - 37 TAP flops
   * - 5
     - 1,040
     - ``tck``, falling edge
     - ``u_core.u_tap.tdo``
   * - 5
     - 1,041
     - ``tck``
     - ``u_core.u_tap.data_shift[13]``
   * - 5
     - 1,042
     - ``tck``, transparent while low
     - Lockup latch
   * - 5
     - 1,043 to 1,064
     - ``host_clk``
     - 22 flops
   * - 6
     - 0 to 1,040
     - ``clk``
     - 1,041 flops
   * - 6
     - 1,041
     - ``clk``, transparent while low
     - Lockup latch
   * - 6
     - 1,042 to 1,063
     - ``host_clk``
     - 22 flops
   * - 7
     - 0 to 1,039
     - ``clk``
     - 1,040 flops
   * - 7
     - 1,040
     - ``clk``, transparent while low
     - Lockup latch
   * - 7
     - 1,041 to 1,062
     - ``host_clk``
     - 22 flops

Each lockup latch has its reset tied high (``sg13g2_tiehi``) and takes its
enable from the clock branch of the flop before it. It holds the launched bit
while that clock is high, which gives the first flop of the next tree half a
period of hold margin, and it adds no shift cycle.

The first and last element of each chain, by their names in the final
netlist, are given in the following table. The last element drives the
scan-out select.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Chain
     - Position 0
     - Last position
   * - 0
     - ``u_core.u_capture.ring[319]$_DFF_PN0_``
     - ``u_core.u_host_link.u_command_fifo.storage[4][0]$_DFFE_PP_``
   * - 1
     - ``u_core.u_capture.ring[338]$_DFF_PN0_``
     - ``u_core.u_host_link.u_command_fifo.storage[4][2]$_DFFE_PP_``
   * - 2
     - ``u_core.u_capture.ring[517]$_DFF_PN0_``
     - ``u_core.u_host_link.u_command_fifo.storage[8][0]$_DFFE_PP_``
   * - 3
     - ``u_core.u_capture.ring[126]$_DFF_PN0_``
     - ``u_core.u_host_link.u_command_fifo.storage[9][2]$_DFFE_PP_``
   * - 4
     - ``u_core.u_capture.ring[4]$_DFF_PN0_``
     - ``u_core.u_host_link.u_command_fifo.storage[9][7]$_DFFE_PP_``
   * - 5
     - ``u_core.u_capture.ring[287]$_DFF_PN0_``
     - ``u_core.u_host_link.u_command_fifo.storage[13][5]$_DFFE_PP_``
   * - 6
     - ``u_core.u_spectral.csm_corridor[130]$_DFF_P_``
     - ``u_core.u_host_link.u_command_fifo.storage[15][0]$_DFFE_PP_``
   * - 7
     - ``u_core.u_spectral.u_map_unit.u_steering_phase.write_data[62]$_DFFE_PP_``
     - ``u_core.u_host_link.u_command_fifo.storage[15][4]$_DFFE_PP_``

4.4 Chain listing
=================

The order of every element of every chain is given in ``scan_chains.txt``, a
generated file that ``make views`` writes from the final database together
with the other hand-off views. The chains are stitched again in each layout.
Their lengths, their segments by clock and the clock of every last element
follow from the flop counts alone, but the flop at each position, and the
chain that takes the ``tck`` flops, follow the placement, which the global
placer does not repeat between machines or runs. Patterns are therefore
generated from the listing of the database that is delivered. The figures of
this section are those of run 44, the build of release 1.2.


==============
5. Memory BIST
==============

5.1 Conditions
==============

The BIST runs March C- on all twelve SRAMs at once through their BIST ports
(Magdalena-BF Specification, section 9). It runs with test mode off, at the
functional ``clk`` rate of 115.2 MHz, at which the bist mode is timed, with
``rst_n`` high. In test mode the memory wrappers hold the BIST ports disabled,
so a run there fails, with the fail bit of every SRAM whose reads were not
made. The BIST needs no tester and can be run in the field at
any time after reset. A run holds the processing units in soft reset, ends the
current integration window and leaves every SRAM word at 0 (Magdalena-BF
Interface, section 7.2).

5.2 Procedure
=============

A run is started and read through the TAP in the steps of the following
table.

====  ======================================  ==================================================
Step  TAP operation                           Effect
====  ======================================  ==================================================
1     Load BIST_CTRL (0x9), shift in 0        Lowers the request. The ``clk`` side arms once it
                                              sees the request low. The step can be left out
                                              when the request is known to be low, as after
                                              ``trst_n``
2     Shift 1 into BIST_CTRL                  Raises the request at Update-DR. The run starts
                                              within a few ``clk`` cycles. It waits only while
                                              a READ_MEM is reading its memory, from the
                                              command's last byte until its data are held for
                                              the response, and a formed response waiting for
                                              the output FIFO does not delay it
3     Load BIST_STATUS (0xA) and read 32      The register reads 0 until the run has ended
      bits until bit 12 (done) is 1
4     Check the result                        A passing run reads 0x14093000: cycles 5,129,
                                              pass 1, done 1, no fail bit
5     Load BIST_CTRL, shift in 0              Lowers the request, so that a later request can
                                              start a new run
====  ======================================  ==================================================

A run starts only on a high request that follows a low one. A request held
high starts one run, and lowering it during a run does not stop that run.
``rst_n`` during a run ends the run and clears the result, and a request held
high across ``rst_n`` starts no run until it has been low. With the host link
idle, ``done`` can be read about 45 us after the Update-DR of step 2, so a
tester can wait 50 us and read BIST_STATUS once.

5.3 Run length
==============

A run takes 10 x 512 = 5,120 operation cycles and nine cycles of entry,
compare drain and exit, which is 5,129 ``clk`` cycles from its start to
``done``. The testbench's ``bist_idle`` run reports the count as
``bist_cycles``. The limit and the measured counts are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Source
     - ``bist_cycles``
   * - Limit of the specification
     - 10,000
   * - Testbench ``bist_idle`` on the RTL, sign-off run of run 8
     - 5,129
   * - Testbench ``bist_idle`` on the final netlist of run 8, functional cell
       models, four runs
     - 5,129 in each
   * - Netlist BIST simulation (``make bist-sim``) on the final netlists of
       runs 32 and 35
     - 5,129 (request to done seen after 5,266) in each


======================
6. Verification status
======================

The test structures have been checked as the following table lists. Every
entry comes from run 44, the build of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Chain check on the final database (``scripts/check_chains.tcl``)
     - Pass. 8 chains of 1,062 and 1,063 flops, 9 lockup latches, the 25 TAP
       registers off the chains, every scan enable on the ``scan_en`` pad
   * - Scan shift simulation of the final netlist through every chain
       (``scripts/scan_shift_sim.py``)
     - Pass. Every chain at the shift cycles of section 4.3, test mode held,
       no macro enabled in test mode
   * - Testbench ``tap`` run on the RTL and on the final netlist
     - Pass. IDCODE, BYPASS, Capture-IR, the BIST registers, the TAP reset by
       ``tms``, the pause states, and SCAN_MODE entry and exit by instruction
       and by ``trst_n`` as seen on ``host_dout``
   * - Testbench ``bist_idle``, ``bist_busy``, ``bist_test_mode``,
       ``bist_tck_stopped`` and ``bist_result_hold`` runs on the RTL and on
       the final netlist
     - Pass. 5,129 cycles, result read through the TAP, a run in test mode
       reported as failed, the result shown after ``tck`` stood still and
       never mixed between runs or at ``rst_n``
   * - Shift and capture timing of the routed layout
     - Shift met at the slow, typical and fast corners with 5% OCV (setup
       +7.928 ns, worst hold +0.082 ns). Capture meets hold (worst
       +0.082 ns) and misses setup at the slow corner at two functional
       endpoints, worst -0.463 ns, as func does (sign-off slack item, open)

No pattern generator exists in the project, so neither capture simulation nor
fault coverage has been run, and no at-speed patterns are defined.
