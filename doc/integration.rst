.. =============================================================================
.. integration.rst: hand-off, board use, scan chains and TAP
.. =============================================================================

###############################
Magdalena-BF Integration Notes
###############################

===============
1. Hand-off
===============

Magdalena-BF is delivered as one flat chip, ``magdalena``, with its pad ring,
seal ring and fill. Its function and floorplan are given in the Magdalena-BF
Specification, and its pins and registers in the Magdalena-BF Interface. The
hand-off views, listed in the following table, are built by the Makefile from a
clean checkout with the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - GDS
     - Full chip with seal ring and metal fill
   * - LEF
     - Abstract of the chip with its pad pins
   * - Liberty
     - Timing model of the chip at its pins
   * - Netlist
     - Final Verilog netlist with scan chains, pads and macros
   * - SPEF
     - Extracted parasitics of the routed chip
   * - SDC
     - One constraint file per mode: ``func``, ``bist``, ``shift`` and
       ``capture``
   * - Scan and TAP description
     - Section 3 of this document, with the chain lists written by the scan
       stage of the flow
   * - BIST simulation
     - The testbench's BIST runs, which also run on the final netlist

The pad instances are named after their pins so that the flow and the
integration scripts can find them: ``u_pad_<pin>`` for a single-bit pin,
``u_pad_<pin>_<bit>`` for a bus bit (for example ``u_pad_pdm_dat_7``),
``u_pad_vdd_<side><n>`` and ``u_pad_vss_<side><n>`` for the core supply pads and
``u_pad_iovdd_<side>`` and ``u_pad_iovss_<side>`` for the pad ring supply, with
the side one of n, e, s and w and n equal to 0 or 1. The SRAM wrappers are
``u_comb_ram``, ``u_ring0`` to ``u_ring2``, ``u_work_ram``, ``u_bin_lo``,
``u_bin_hi``, ``u_csm0`` to ``u_csm3`` and ``u_auto_ram`` in ``magdalena_core``,
each holding its macro as ``u_macro``.


==================
2. Board use
==================

2.1 Power-up and resets
=======================

``trst_n`` must be held low together with ``rst_n`` at power-up, because only
``trst_n`` sets the TAP to a known state. A board without a tester ties
``trst_n`` low, which keeps the TAP in Test-Logic-Reset. ``scan_en`` must be
tied low in functional use. After ``rst_n`` is released the host waits for
``host_din_ready`` before it sends the first command.

2.2 Clocks
==========

``clk`` (115.2 MHz), ``host_clk`` (25 MHz) and ``tck`` (10 MHz) may come from
independent sources, since every crossing between them is synchronized. Each
``pdm_clk`` pad drives the eight microphones of its four data pads on the same
side of the die, with up to 24 pF of microphone and trace load. The other
outputs are designed for 10 pF.

2.3 Supplies
============

The core supply is 1.2 V nominal and enters through six VDD and six VSS pads,
with at least one of each on every side. The pad ring runs from its own IOVDD
and IOVSS pads, one of each per side, at 3.3 V nominal. The board must connect
every supply pad.


2.4 Pad order
=============

The pads are spread evenly along each row with fillers between them. Their
order is given in the following table, west to east on the north and south
rows and south to north on the east and west rows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Side
     - Pads in order
   * - North
     - IOVDD, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, VDD, ``clk``,
       VSS, ``rst_n``, ``host_clk``, ``scan_en``, IOVSS
   * - East
     - IOVSS, ``host_dout_ready``, ``host_dout_valid``, ``host_dout[0]`` to
       ``host_dout[7]``, VDD, VSS, ``host_din[0]`` to ``host_din[7]``,
       ``host_din_valid``, ``host_din_ready``, IOVDD
   * - South
     - VDD, ``pdm_dat[8]``, ``pdm_dat[9]``, ``pdm_clk[2]``, ``pdm_dat[10]``,
       ``pdm_dat[11]``, VSS, IOVDD, IOVSS, VDD, ``pdm_dat[12]``,
       ``pdm_dat[13]``, ``pdm_clk[3]``, ``pdm_dat[14]``, ``pdm_dat[15]``, VSS
   * - West
     - VSS, ``pdm_dat[0]``, ``pdm_dat[1]``, ``pdm_clk[0]``, ``pdm_dat[2]``,
       ``pdm_dat[3]``, VDD, IOVSS, IOVDD, VSS, ``pdm_dat[4]``, ``pdm_dat[5]``,
       ``pdm_clk[1]``, ``pdm_dat[6]``, ``pdm_dat[7]``, VDD

Each ``pdm_clk`` pad stands between the two pairs of data pads that it clocks.


=============================
3. Scan chains and TAP
=============================

3.1 Chains
==========

Scan replaces every flop except the TAP's state, instruction and test-mode
registers, which hold test mode while the chains shift. In the flow 8,486 flops
become scan flops and the 25 TAP registers are kept off the chains. There are
eight chains. They share the PDM data and host output pads, which are switched
to scan by test mode, as the following table shows.

=====  ==============  ================  ======  ==============
Chain  Scan-in         Scan-out          Flops   Shift cycles
=====  ==============  ================  ======  ==============
0      ``pdm_dat[0]``  ``host_dout[0]``   1,061   1,061
1      ``pdm_dat[1]``  ``host_dout[1]``   1,061   1,061
2      ``pdm_dat[2]``  ``host_dout[2]``   1,061   1,061
3      ``pdm_dat[3]``  ``host_dout[3]``   1,061   1,061
4      ``pdm_dat[4]``  ``host_dout[4]``   1,061   1,060
5      ``pdm_dat[5]``  ``host_dout[5]``   1,061   1,061
6      ``pdm_dat[6]``  ``host_dout[6]``   1,060   1,060
7      ``pdm_dat[7]``  ``host_dout[7]``   1,060   1,060
=====  ==============  ================  ======  ==============

The chains are stitched after global placement. The flops of ``clk`` are cut
into eight bands by height, and chain k takes the k-th band from the south and
runs through it from west to east in columns 40 um wide, walked south to north
and back. The 181 flops of ``host_clk`` join the end of chain 2 and the 37 of
``tck`` the end of chain 4, the chains whose bands lie nearest them, and each
band is shortened by as many flops, so the lengths differ by at most one flop.
A lockup latch (``sg13g2_dllrq_1`` with its reset tied high, open while the
launching clock is low) sits at each of the two crossings between trees. The
falling-edge ``tdo`` register stands one place before the end of chain 4, so
both its neighbours are half a period away and it never drives a scan-out pad,
and it adds no shift cycle. No chain ends on the first stage of a synchronizer.
The flop list of each chain, in shift order, is written by the chain check
(``scripts/check_chains.tcl``), and the chain lengths are taken from it. The
figures above are those of the placed chip of the CI flow.

While test mode is set, every clock gate is forced on, the reset synchronizers
are bypassed so that ``rst_n`` reaches every flop directly, and each memory
wrapper holds its macro disabled and loads its read register from its write
data. Scan therefore never accesses a macro, and the read registers are no
source of unknown values. The macros are tested by the BIST (section 4).

3.2 Entering test mode
======================

Test mode is set by the SCAN_MODE instruction of the TAP (Magdalena-BF
Interface, section 7.1). The tester holds ``trst_n`` and ``rst_n`` high, loads
SCAN_MODE and returns the TAP to Run-Test/Idle. It then keeps ``tms`` low, so
the TAP stays in Run-Test/Idle while ``tck`` runs as a scan clock and the
instruction, and with it test mode, is held. ``rst_n`` can be used as a scan
reset from this point.

3.3 Shift
=========

With ``scan_en`` at 1, ``clk``, ``host_clk`` and ``tck`` are driven together
from one tester clock at 20 MHz. Scan data enter on ``pdm_dat[7:0]`` and leave
on ``host_dout[7:0]`` within the shift budgets of the Magdalena-BF Interface,
section 1.3. The ``pdm_clk`` pins follow the flops that drive them and carry no
clock.

3.4 Capture
===========

With ``scan_en`` at 0 each capture pulses exactly one of ``clk``, ``host_clk``
and ``tck``, and the other two clocks are held low. The paths between the three
trees cross through synchronizers and are not timed in the capture mode, so a
capture that pulsed two clocks could launch and capture across an untimed
crossing and fail on a good part. The functional paths of each clock are timed
at its functional period with the clock gates forced on. The pattern generation
must apply this rule. No pattern generator exists in the project yet.

3.5 Leaving test mode
=====================

A pulse on ``trst_n``, or loading any instruction other than SCAN_MODE, clears
test mode. The chains leave the functional state undefined, so ``rst_n`` must be
pulsed before functional use.


=================
4. Memory BIST
=================

The BIST tests all twelve SRAMs at once through their BIST ports and is started
and read through the TAP, as the Magdalena-BF Interface, section 7.2, describes.
It needs no test mode and runs at the functional ``clk`` frequency, so it can
also be run in the field. The testbench runs it from idle after reset and in the
middle of imaging, on the RTL and on the final netlist, and reports the run
length as ``bist_cycles``. A run leaves every SRAM word at 0, so the CSM and
autos of an earlier window are lost, and the testbench checks this by reading
CSM and auto words after a run.


=================
5. Constraints
=================

The chip is timed in the four modes of the Magdalena-BF Specification, section
8, with one SDC file for each. Every exception in them carries its reason, and
the exceptions are summarized in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Exception
     - Reason
   * - ``pdm_dat``, ``rst_n`` and ``trst_n`` bounded by a maximum delay, with
       no hold check
     - Asynchronous inputs, each caught by a synchronizer or used as an
       asynchronous reset
   * - Paths between ``clk``, ``host_clk`` and ``tck`` bounded to one ``clk``
       period, with no hold check
     - Every crossing passes through a synchronizer or a Gray-coded FIFO
       pointer, and the bound keeps the skew between pointer bits below one
       period
   * - ``tdo`` referenced to the falling edge of ``tck``
     - The TAP drives ``tdo`` on that edge
   * - ``A_BIST_EN`` nets bounded to one ``clk`` period in ``bist``
     - The macro Liberty has no timing arc on that pin
   * - Case analysis on ``scan_en`` and on the test-mode register output
     - Selects the mode

The PDM and host output pads drive board loads above the pads' Liberty maximum
capacitance, although inside their delay tables. The sign-off configuration
lists those pad pins with that reason.


=========
6. Status
=========

The following items are not yet in place and are listed so that integration
can plan around them.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Item
     - State
   * - Routed views
     - The Makefile runs the flow through global placement. The GDS, LEF,
       Liberty and SPEF views follow the routed database
   * - Chain stitching
     - The flow replaces 8,192 flops by scan flops before the power grid and
       keeps the 25 TAP registers plain. The chains, their lockup latches and
       the flop lists are not stitched yet
   * - Pattern generation
     - No pattern generator exists in the project. The capture rule of
       section 3.4 must be applied when one is added
   * - Measured figures
     - The die, core, pad rows, pin channels and corridor in the Magdalena-BF
       Specification, section 10, are those built by the flow through global
       placement. Timing, insertion delay and IR drop there are estimates.
       The measured figures are kept with the run records
