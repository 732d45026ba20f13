.. =============================================================================
.. interface.rst: pins, host link, registers and test access
.. =============================================================================

######################
Magdalena-BF Interface
######################

Magdalena-BF is reached through 49 signal pads: sixteen PDM data inputs and four
PDM clock outputs toward the microphones, a byte-wide host link, a JTAG test
access port, the core clock and the chip reset. This document gives everything
that can be observed at those pins and in the registers behind them. The
internal arithmetic, the cycle budgets and the floorplan are in the
Magdalena-BF Specification.

Three clocks enter from pads and are mutually asynchronous: ``clk`` (115.2 MHz),
``host_clk`` (25 MHz) and ``tck`` (10 MHz). Every synchronous pin belongs to one
of them, and every other input is synchronized inside the chip.


=============
1. Pins
=============

1.1 Signal pins
===============

The signal pins, their pad cells and their sides are listed in the following
table. The side is the edge of the die on which the pad is placed.

.. list-table::
   :header-rows: 1
   :widths: 22 6 24 6 14 40

   * - Pin
     - Dir
     - Pad cell
     - Side
     - Timing
     - Function
   * - ``clk``
     - in
     - ``sg13g2_IOPadIn``
     - N
     - clock
     - Core clock, 115.2 MHz
   * - ``host_clk``
     - in
     - ``sg13g2_IOPadIn``
     - N
     - clock
     - Host link clock, 25 MHz
   * - ``tck``
     - in
     - ``sg13g2_IOPadIn``
     - N
     - clock
     - JTAG clock, 10 MHz
   * - ``tms``
     - in
     - ``sg13g2_IOPadIn``
     - N
     - ``tck`` rise
     - JTAG mode select
   * - ``tdi``
     - in
     - ``sg13g2_IOPadIn``
     - N
     - ``tck`` rise
     - JTAG data in
   * - ``tdo``
     - out
     - ``sg13g2_IOPadOut16mA``
     - N
     - ``tck`` fall
     - JTAG data out
   * - ``trst_n``
     - in
     - ``sg13g2_IOPadIn``
     - N
     - async
     - TAP reset, active low
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - N
     - async
     - Chip reset, active low
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - N
     - static
     - Scan shift enable, held low in functional use
   * - ``host_din[7:0]``
     - in
     - ``sg13g2_IOPadIn``
     - E
     - ``host_clk``
     - Command bytes from the host
   * - ``host_din_valid``
     - in
     - ``sg13g2_IOPadIn``
     - E
     - ``host_clk``
     - Command byte valid
   * - ``host_din_ready``
     - out
     - ``sg13g2_IOPadOut16mA``
     - E
     - ``host_clk``
     - Chip can take a command byte
   * - ``host_dout[7:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - E
     - ``host_clk``
     - Output bytes to the host (scan-out 0 to 7 in test mode)
   * - ``host_dout_valid``
     - out
     - ``sg13g2_IOPadOut16mA``
     - E
     - ``host_clk``
     - Output byte valid
   * - ``host_dout_ready``
     - in
     - ``sg13g2_IOPadIn``
     - E
     - ``host_clk``
     - Host can take an output byte
   * - ``pdm_dat[7:0]``
     - in
     - ``sg13g2_IOPadIn``
     - W
     - async
     - Microphone data, channels 0 to 15 (scan-in 0 to 7 in test mode)
   * - ``pdm_clk[1:0]``
     - out
     - ``sg13g2_IOPadOut30mA``
     - W
     - ``clk`` / 24
     - Microphone clocks for ``pdm_dat[7:0]``
   * - ``pdm_dat[15:8]``
     - in
     - ``sg13g2_IOPadIn``
     - S
     - async
     - Microphone data, channels 16 to 31
   * - ``pdm_clk[3:2]``
     - out
     - ``sg13g2_IOPadOut30mA``
     - S
     - ``clk`` / 24
     - Microphone clocks for ``pdm_dat[15:8]``

1.2 Supply pads
===============

The core supply enters through six ``sg13g2_IOPadVdd`` and six
``sg13g2_IOPadVss`` cells, and the pad ring supply through four
``sg13g2_IOPadIOVdd`` and four ``sg13g2_IOPadIOVss`` cells. They are spread over
the sides as the following table shows, which also gives the pad count of each
side.

=====  ======  ===  ===  =====  =====  =====
Side   Signal  VDD  VSS  IOVDD  IOVSS  Total
=====  ======  ===  ===  =====  =====  =====
North       9    1    1      1      1     13
East       20    1    1      1      1     24
South      10    2    2      1      1     16
West       10    2    2      1      1     16
Total      49    6    6      4      4     69
=====  ======  ===  ===  =====  =====  =====

1.3 Timing at the pins
======================

Port timing is given as the share of the clock period that belongs to the chip.
The board must present inputs and accept outputs within the remainder. The
following table lists the shares and the loads that the chip is designed to
drive.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Pins
     - Reference edge
     - Chip share
     - Board share
     - Load
   * - ``host_din*``, ``host_dout_ready``
     - ``host_clk`` rise
     - 16 ns
     - 24 ns
     -
   * - ``host_dout*``, ``host_din_ready``
     - ``host_clk`` rise
     - 20 ns
     - 20 ns
     - 10 pF
   * - ``tms``, ``tdi``
     - ``tck`` rise
     - 40 ns
     - 60 ns
     -
   * - ``tdo``
     - ``tck`` fall
     - 50 ns
     - 50 ns
     - 10 pF
   * - Scan-in, scan-out (shift mode)
     - shift clock rise
     - 20 ns
     - 30 ns
     - 10 pF
   * - ``pdm_clk[3:0]``
     - ``clk``
     -
     -
     - 24 pF

Minimum delays are 0 ns on both sides, so an input must be held until the
reference edge and an output never changes before it. ``pdm_dat``, ``rst_n``
and ``trst_n`` are asynchronous and carry no setup or hold requirement. In scan
shift every clock runs at 20 MHz.


=======================
2. Microphone interface
=======================

Each PDM data pad carries two microphones that share one clock and one data
line. Pad ``pdm_dat[k]`` (k = 0 to 15) carries channel 2k, driven while its
clock is high, and channel 2k+1, driven while its clock is low. Clock
``pdm_clk[j]`` (j = 0 to 3) drives the eight microphones on
``pdm_dat[4j+3:4j]``, which sit on the same side of the die. The channel number
is also the microphone index of the coordinate registers (section 5).

The PDM clock is ``clk`` divided by 24, which gives 4.8 MHz. A divider count c
runs from 0 to 23, and the registered clock output is high while c is 0 to 11
and low while c is 12 to 23. While capture is disabled the divider is held and
every ``pdm_clk`` pin is low. When capture becomes enabled the count starts at
c = 0, so the first rising edge of ``pdm_clk`` begins PDM period 0.

Each data pad passes through a two-stage synchronizer clocked by ``clk``. The
bit of channel 2k in period n is the synchronizer output in the cycle of that
period in which c equals ``PDM_OFFSET[4:0]``, and the bit of channel 2k+1 is
taken where c equals ``PDM_OFFSET[12:8]``. With the reset offsets of 6 and 18, a
microphone whose data settle within 10 ns of the ``pdm_clk`` edge seen at the
pin is sampled correctly. A data bit of 1 enters the decimator as +1 and a bit
of 0 as -1.

Capture is enabled while ``CONTROL.enable`` is 1, no soft reset is active and no
BIST run is active.


================
3. Host link
================

3.1 Byte transfer
=================

The host link carries bytes in both directions on ``host_clk``. A byte is
transferred on a rising edge of ``host_clk`` at which valid and ready are both
1, on ``host_din`` toward the chip and on ``host_dout`` toward the host. Once
``host_dout_valid`` is high it stays high, with ``host_dout`` stable, until the
byte is taken. ``host_din_ready`` is low while the 16-byte command FIFO is full.
Output bytes pass through a second 16-byte FIFO. Both FIFOs cross between
``host_clk`` and ``clk`` with Gray-coded pointers. ``host_clk`` may stop low at
any time and resume. No byte is lost or repeated, and a map stalls while the
output FIFO is full.

3.2 Commands
============

Every command starts with an opcode byte. The following table lists the
commands. Multi-byte fields are sent high byte first.

.. list-table::
   :header-rows: 1
   :widths: 10 16 40 34

   * - Opcode
     - Command
     - Bytes
     - Action
   * - 0x01
     - WRITE_REG
     - 0x01, addr, data[15:8], data[7:0]
     - Writes a register
   * - 0x02
     - READ_REG
     - 0x02, addr
     - Sends a REG packet
   * - 0x03
     - SOFT_RESET
     - 0x03
     - Soft reset of the processing units (section 6.3)
   * - 0x04
     - READ_MEM
     - 0x04, id, addr[15:8], addr[7:0]
     - Sends a MEM packet
   * - other
     -
     - 1
     - Discarded, the next byte is taken as an opcode

A register write takes effect in the ``clk`` cycle after the decoder applies it.
From the last byte of a READ_REG or READ_MEM until its response has been passed
to the output FIFO, the decoder takes no command bytes, so the commands behind it
wait in the command FIFO.

3.3 Output stream
=================

The output is a stream of 16-bit words, each sent as two bytes, high byte
first. It is made of packets that begin with a header word of the form 0xFF0n.
Packets are never interleaved, and a packet that becomes ready while another is
being sent waits until that one has ended. The three packet types are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Packet
     - Words
   * - MAP
     - 0xFF01, header words 1 to 4 (section 4), then 1,728 pixel words
   * - REG
     - 0xFF02, {0x00, addr}, data
   * - MEM
     - 0xFF04, {id[3:0], addr[11:0]}, status, w3, w2, w1, w0

The MEM packet returns one 64-bit memory word as data[63:0] = {w3, w2, w1, w0},
and its second word repeats the id and the low 12 address bits as sent. The
memory ids are given in the following table. Any id byte other than 0 to 4 is
a bad id. An address beyond the size of the memory wraps, and only its low bits
are used.

==  ============  =====
id  Memory        Words
==  ============  =====
0   ``csm0``        512
1   ``csm1``        512
2   ``csm2``        512
3   ``csm3``        512
4   ``auto_ram``     64
==  ============  =====

The status word takes one of the values in the following table. A bad id is
reported as such at once, even while the memories are busy or a soft reset is
active.

======  =====================================================
Status  Meaning
======  =====================================================
0x0000  Done, data valid
0x0001  Busy. ``CONTROL.enable`` is 1, or a map or a BIST run
        is running. Data is 0
0x0002  Bad id. Data is 0
======  =====================================================

The word formats of these memories are given in the Magdalena-BF
Specification, section 3.3.


=====================
4. Map output format
=====================

A map is sent as one MAP packet after every integration window. Its five header
words are listed in the following table.

====  =========================  ==============================================
Word  Content                    Notes
====  =========================  ==============================================
0     0xFF01                     Packet header
1     ``map_number``             15-bit count, bit 15 = 0
2     ``first_hop``              15-bit frame index, bit 15 = 0
3     {E1[7:0], E0[7:0]}         Band exponents of bands 1 and 0
4     {E3[7:0], E2[7:0]}         Band exponents of bands 3 and 2
====  =========================  ==============================================

``map_number`` counts the maps whose ``map_number`` word (word 1) was sent
since ``rst_n``, from 0, and wraps at 32,768. A map cut short between words 0
and 1 therefore takes no number, and the next map carries the number that it
would have had. ``first_hop`` is the low 15 bits of the index h of the window's
first frame (Specification, section 4.4), so the first window after capture
starts carries 1. The band exponent Eb scales the pixels of band b
(Specification, section 4.10) and is at most 0x7F.

The 1,728 pixel words follow in the order row 0 to 17, column 0 to 23 and band 0
to 3, with the band changing fastest. A pixel is an unsigned power value from
0x0000 to 0xFFFE. Row 0 lies at the direction cosine ``UY0`` and column 0 at
``UX0`` (section 5).

The word 0xFFFF is the abort marker. It appears only inside a MAP packet, where
it ends the packet early, and is sent when a map is cut short after its header
was queued. A map is cut short by a soft reset command, by clearing
``CONTROL.enable`` or by the start of a BIST run. The output framer is not
affected by the soft reset: it finishes the word in progress, both bytes, and
then sends 0xFFFF. A map cut short before its header was queued sends nothing.
No header word and no pixel can equal 0xFFFF, so the host can always tell the
marker apart.


=============
5. Registers
=============

All registers are 16 bits wide and are addressed by one byte. The register map
is given in the following table. Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 16 48

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - 0x4D42
     - Chip identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - Bit 0 enables imaging. Other bits read 0. A write clears
       ``STATUS.overrun``
   * - 0x02
     - STATUS
     - RO
     - 0x0000
     - Bits listed below
   * - 0x03
     - WINDOW_HOPS
     - RW
     - 64
     - Frames per window in bits [10:0]. 0 is taken as 1, values above
       1,024 as 1,024
   * - 0x04
     - PDM_OFFSET
     - RW
     - 0x1206
     - Sampling count of even channels in [4:0], of odd channels in
       [12:8]. Values 24 to 31 are taken as 23
   * - 0x05
     - HOP_CYCLES
     - RO
     - 0
     - Largest hop processing time since capture started, in ``clk``
       cycles (Specification, section 5.2), saturating at 0xFFFF
   * - 0x06
     - MAP_COUNT
     - RO
     - 0
     - ``map_number`` of the next map
   * - 0x08 to 0x0B
     - BAND_K0 to BAND_K3
     - RW
     - 0x0D9D, 0x1ECF, 0x3001, 0x4134
     - Phase factor of each band, unsigned Q8.8
   * - 0x0C
     - UX0
     - RW
     - 0xC000
     - Direction cosine of column 0, signed Q1.15 (-0.5)
   * - 0x0D
     - DUX
     - RW
     - 0x0591
     - Column step, signed Q1.15
   * - 0x0E
     - UY0
     - RW
     - 0xD000
     - Direction cosine of row 0, signed Q1.15 (-0.375)
   * - 0x0F
     - DUY
     - RW
     - 0x05A6
     - Row step, signed Q1.15
   * - 0x20 to 0x3F
     - MIC_X0 to MIC_X31
     - RW
     - 0
     - Microphone x coordinate, signed, in units of 10 um
   * - 0x40 to 0x5F
     - MIC_Y0 to MIC_Y31
     - RW
     - 0
     - Microphone y coordinate, signed, in units of 10 um

The reset values of BAND_K0 to BAND_K3 match band centres of 7,125, 16,125,
25,125 and 34,125 Hz at a speed of sound of 343 m/s. The reset field of view
spans direction cosines from -0.5 to +0.5 across the 24 columns and from -0.375
to +0.375 across the 18 rows. The STATUS bits are given in the following table.

===  ==============  ===========================================================
Bit  Name            Meaning
===  ==============  ===========================================================
0    capturing       Capture is enabled (section 2)
1    map running     A map is being formed
2    BIST running    A BIST run is in progress
3    overrun         A frame was skipped (Specification, section 5.1). Sticky,
                     cleared by a write to CONTROL
4    BIST done       The last BIST run has completed (0 after ``rst_n`` and
                     while a run is in progress or waits to start)
5    BIST pass       The last run has completed and found no fault
===  ==============  ===========================================================

A register field reads back as written, and unused bits read 0. The limits of
``WINDOW_HOPS`` and ``PDM_OFFSET`` are applied where the values are used, not to
the stored value. The units read the configuration live. A write during imaging
can affect the frame in progress. A write during a map can affect the pixel in
progress and the next one, whose steering table is being written, and every
later pixel uses the new value. The order of such a write against the
processing is free.


=========
6. Resets
=========

6.1 Chip reset
==============

``rst_n`` resets the ``clk`` and ``host_clk`` domains. It is asserted
asynchronously and released synchronously in each domain by its own two-stage
reset synchronizer. ``host_din_ready`` and ``host_dout_valid`` are 0 while
``rst_n`` is low and until both domains have left reset. The first byte taken
after ``host_din_ready`` rises is decoded as an opcode. While ``rst_n`` is low
every ``pdm_clk`` is low and the registers return to their reset values, so
imaging is disabled afterwards. A packet that was being sent is cut off without
an abort marker, and the stream starts again at a packet boundary. The TAP is
not affected. A BIST request that is held high across ``rst_n`` does not start
a run: the request must be seen low first. The ``clk`` domain leaves reset at
the second rising edge of ``clk`` after ``rst_n`` rises, and the BIST request
is first sampled at the next rising edge of ``clk``. A request that is high at
that edge counts as held high across ``rst_n``.

The ``host_clk`` domain leaves reset at the second rising edge of ``host_clk``
after ``rst_n`` rises. With ``clk`` running, ``host_din_ready`` rises after the
fourth rising edge of ``host_clk`` after ``rst_n`` rises, so the first byte can
be taken at the fifth. Edges are counted from the first edge that samples
``rst_n`` high.

6.2 TAP reset
=============

``trst_n`` resets the ``tck`` domain alone. The TAP goes to Test-Logic-Reset,
the instruction becomes IDCODE, test mode is left and the BIST request is
lowered. Imaging and the host link continue. A BIST run in progress completes
and keeps its result, and no new run starts.

At power-up ``trst_n`` must be low together with ``rst_n``, because only
``trst_n`` sets the TAP to a known state. A board without a tester ties
``trst_n`` low.

6.3 Soft reset
==============

A soft reset resets the processing units (capture, decimator, frame unit, pair
engine and map unit) and holds capture disabled. It lasts exactly 32 ``clk``
cycles from the cycle after its last cause, or until the BIST run that holds it
ends if that is later. It is caused by the SOFT_RESET command, by clearing
``CONTROL.enable`` and by the entry to a BIST run. The command FIFO, decoder,
registers, output FIFO, output framer and the ``host_clk`` domain keep their
state, so ``host_din_ready`` stays high and commands continue to be taken. A
map cut short is closed with the abort marker (section 4). If
``CONTROL.enable`` is 1 when the soft reset ends, capture restarts one ``clk``
cycle after the release, from PDM period 0 with the hop count at 0, and a new
window begins. ``map_number`` continues.


===========================
7. JTAG test access port
===========================

7.1 Instructions
================

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register,
which loads 0101 in Capture-IR. It carries no boundary-scan register. ``tdo``
changes on the falling edge of ``tck``. It carries the least significant bit of
the selected shift register in Shift-IR and Shift-DR and is 0 in every other
state. The instructions are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - IR
     - Instruction
     - DR bits
     - Function
   * - 0x1
     - IDCODE
     - 32
     - Captures 0x1B3F0001. Selected after a TAP reset
   * - 0x8
     - SCAN_MODE
     - 1
     - Test mode is set while this instruction is held. The data
       register is a bypass bit
   * - 0x9
     - BIST_CTRL
     - 1
     - BIST request level, set at Update-DR. Capture-DR loads the current
       request
   * - 0xA
     - BIST_STATUS
     - 32
     - BIST result, loaded at Capture-DR
   * - 0xF, others
     - BYPASS
     - 1
     - Captures 0

The BIST_STATUS fields are given in the following table.

=======  ======  ========================================================
Bits     Field   Meaning
=======  ======  ========================================================
11:0     fail    Sticky fail flag per macro, in the order below
12       done    A run has completed
13       pass    done and no fail bit set
31:16    cycles  ``clk`` cycles from the start of the run to done
=======  ======  ========================================================

The fail bits follow the macro order in the following table.

===  ============  ===  ============  ===  ============
Bit  Macro         Bit  Macro         Bit  Macro
===  ============  ===  ============  ===  ============
0    ``comb_ram``  4    ``work_ram``  8    ``csm1``
1    ``ring0``     5    ``bin_lo``    9    ``csm2``
2    ``ring1``     6    ``bin_hi``    10   ``csm3``
3    ``ring2``     7    ``csm0``      11   ``auto_ram``
===  ============  ===  ============  ===  ============

The result is held until a new request raises a run. ``rst_n`` clears
``done``, so the register reads 0 after it, and leaves the other fields
unchanged. ``done`` and a served level, which is 1 once the run of the present
request has ended, cross into the ``tck`` domain through synchronizers, and the
other fields are stable whenever ``done`` is seen as 1. The whole register
reads 0 while no result is valid, which includes the time from a new request
until its run has ended, whether or not ``tck`` runs meanwhile.

7.2 Running the memory BIST
===========================

A BIST run tests all twelve SRAMs at once and is started and read through the
TAP. It can be started at any time after reset. A run during imaging ends the
current window and, if imaging stays enabled, a new window starts when the run
is over. The steps are given in the following table.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     Load BIST_CTRL (0x9) and shift in 0, which lowers the request. This arms
      the chip for a run, and it is needed only after ``rst_n``, after a
      previous run, or when the request state is unknown
2     Shift 1 into BIST_CTRL. The request changes at the rising edge of
      ``tck`` that leaves Update-DR and passes a two-stage synchronizer on
      ``clk``. If the chip is armed and no READ_MEM is reading its memory
      (section 8), the run starts in the ``clk`` cycle after the second
      rising edge of ``clk`` that follows, and from the third such edge
      capture is disabled and every ``pdm_clk`` pin is low. A request that
      changes within the synchronizer's setup window can take one ``clk``
      cycle more
3     Load BIST_STATUS (0xA) and read the 32-bit register until ``done`` is 1.
      A run takes exactly 5,129 ``clk`` cycles from its start to ``done``
      (about 44.5 us), the count that BIST_STATUS reports
4     Read ``pass``, the fail bits and the cycle count
5     Load BIST_CTRL and shift in 0, so that a later request can start a
      new run
====  ==========================================================================

A run starts only on a high request that follows a low one. A request held high
starts one run, and lowering it during a run does not stop that run. The same
result is visible at the host link in ``STATUS`` bits 2, 4 and 5.

A run overwrites every memory. Because March C- ends with a read of the
all-zeros background, every word of every SRAM reads 0 after a run, so the
CSM and autos of an earlier window are lost.


======================
8. Concurrent requests
======================

Requests that can meet on one address or resource are listed in the following
table with their outcome. Where the outcome depends on the order, the order is
stated as free, and a test must accept either result.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - WRITE_REG during a running map
     - Applied. A change of the field of view, phase factors or microphone
       coordinates can affect the pixel in progress and the next one, whose
       steering table is being written, and every later pixel uses the new
       value (order free)
   * - Register write during imaging
     - Applied in the next ``clk`` cycle and read live by the units, so it
       can affect the frame in progress (order free)
   * - READ_REG or READ_MEM while a MAP packet is being sent
     - The response waits until the MAP packet has ended, with the abort
       marker if the map is cut short. The decoder stops taking command
       bytes until the response has started, so the command FIFO fills and
       ``host_din_ready`` falls if the host keeps sending
   * - A response and a MAP header ready in the same cycle
     - The response is sent first, and the MAP packet follows it
   * - READ_MEM during imaging, a map or a BIST run
     - MEM packet with status 0x0001 (busy) and data 0
   * - READ_MEM while a soft reset is active
     - With a valid id, busy at once if ``CONTROL.enable`` is 1 or a BIST run
       is in progress, otherwise answered after the soft reset has ended
   * - SOFT_RESET or ``CONTROL.enable`` cleared during a map in output
     - The framer finishes the word in progress, sends 0xFFFF and ends the
       packet. A waiting response follows. The next map starts with a new
       header, and ``map_number`` continues
   * - SOFT_RESET before a map header is queued
     - The map is dropped and nothing of it is sent
   * - BIST request during imaging
     - The run starts a few ``clk`` cycles later. Capture stops with a soft
       reset, a map in output ends with the abort marker, and the current
       window is lost. Imaging restarts with a new window after the run if
       ``CONTROL.enable`` is 1
   * - ``CONTROL.enable`` set during a BIST run
     - Capture starts when the run has ended
   * - SOFT_RESET during a BIST run
     - The run continues. The processing units are already held in reset
   * - BIST request held high during a run
     - No further run. A request that goes low and high again during a run
       starts a second run when the first has ended
   * - BIST request during a READ_MEM
     - The run waits only while the READ_MEM is reading its memory, from its
       last byte until its data are held for the response. A formed response
       waiting for the output FIFO does not delay the run
   * - ``trst_n`` during a BIST run
     - The run completes and its result is kept
   * - ``rst_n`` during a BIST run
     - The run ends and the result is cleared
   * - ``rst_n`` with the BIST request held high
     - No run starts until the request has been low
   * - Hop boundary while the previous frame is still being processed
     - The new frame is skipped and ``STATUS.overrun`` is set
   * - Overrun in the same cycle as a write to CONTROL
     - ``STATUS.overrun`` stays set
   * - Ring write against frame read
     - Never on the same macro. Segment n is written into ``ring[n mod 3]``
       while segments n-1 and n-2 are read from the other two
   * - Map against integration on the bin and CSM memories
     - Never at once. The map starts after the last CSM write of the window,
       and no frame is taken while it runs
