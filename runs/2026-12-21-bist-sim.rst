=============================================
Run record: memory BIST on the routed netlist
=============================================

``make bist-sim FLOW_VARIANT=route8`` ran the memory BIST on the routed
netlist of run 8 (``6_final_eco.v`` of that variant) in Icarus Verilog. The
run is started and read through the TAP alone, from an idle chip after
reset, and tests all twelve SRAMs at once through their BIST ports. A second
run holds bit 37 of the ``A_DOUT`` pin of the ``auto_ram`` macro at 0 with a
``force`` in the testbench, so no design file changes. Both runs passed.

The simulation is functional. The kit's cell models carry no delay except 1 ns
(``#1`` in their timescale) on every flop and latch output, which
``scripts/bist_sim.py`` adds in a copy so that the zero-delay clock trees do
not race. No SDF is annotated, so timing is the sign-off STA's concern and the
setup and hold misses of run 8 do not show here. The SRAMs are the kit's
behavioral models (``FUNCTIONAL``), so the pass shows the BIST logic and its
wiring in the netlist, not the macros themselves.

Procedure
=========

Both resets are held low for 500 ns with all three clocks running (``clk`` at
8.68 ns, ``host_clk`` at 40 ns and ``tck`` at 100 ns) and are released
together. After 100 idle ``clk`` cycles the TAP is moved from
Test-Logic-Reset to Run-Test/Idle. Every scan starts and ends in
Run-Test/Idle. An IR scan takes 12 ``tck`` cycles and a DR scan of n bits
takes n + 5. TMS and TDI change 10 ns after the falling edge of ``tck``, and
TDO is read 1 ns after the rising edge. The following table gives the scans
in order.

====  =======================  =======  =========  ===========  ====================================
Step  IR                       DR bits  DR in      DR out       Purpose
====  =======================  =======  =========  ===========  ====================================
1     0x1 IDCODE               32       0          0x1B3F0001   TAP alive on the netlist
2     0xA BIST_STATUS          32       0          0x00000000   No result after reset
3     0x9 BIST_CTRL            1        0          0            Arm (request seen low)
4     (held)                   1        1          0            Request, the run starts at Update-DR
5     0xA BIST_STATUS          32       0          see below    Read until bit 12 (done) is 1
6     0x9 BIST_CTRL            1        0          1            Lower the request
7     0xA BIST_STATUS          32       0          unchanged    Result held
====  =======================  =======  =========  ===========  ====================================

Every Capture-IR read 0101. Step 5 read 0x00000000 twelve times and the
result on the thirteenth read. Before the run ends the register must read 0,
and a read with any unknown bit fails the run, as does an unknown ``tdo`` at
any time after the TAP reset.

Results
=======

The testbench log of the fault-free run, from the request on::

     13054.1 ns  DR  1 bit  in 1  out 0
     14054.1 ns  IR 0xa BIST_STATUS  captured 0101
     62154.1 ns  DR 32 bits  out 0x14093000  after 13 reads
     63154.1 ns  IR 0x9 BIST_CTRL    captured 0101
     63754.1 ns  DR  1 bit  in 0  out 1
     64754.1 ns  IR 0xa BIST_STATUS  captured 0101
     68454.1 ns  DR 32 bits  out 0x14093000
  ...
  request to done seen  5266 clk cycles (limit 10000), 13 status reads
  RESULT bist_sim pass PASS

The following table gives the result word of each run. The count from the
request is taken from the Update-DR edge of step 4 to the Capture-DR edge of
the read that first showed done, so it bounds the run from above.

===========  ============  ====  ====  =========  ==========  ======================
Run          BIST_STATUS   done  pass  fail bits  run cycles  Request to done seen
===========  ============  ====  ====  =========  ==========  ======================
fault-free   0x14093000    1     1     000        5,129       5,266 ``clk`` cycles
fault        0x14091800    1     0     800        5,129       5,266 ``clk`` cycles
===========  ============  ====  ====  =========  ==========  ======================

Fail bit 11 is ``auto_ram``, and no other bit was set. The run length is the
5,129 cycles that the Magdalena-BF Specification gives for its March C-
sequence (section 9.3), and done was seen well inside the specification's
limit of 10,000 cycles.

The testbench also counts the accesses at the pins of each macro, at its
``A_BIST_CLK`` with ``A_BIST_EN`` and ``A_BIST_MEN`` high, and requires five
writes and five reads of every word, no functional ``A_MEN`` and no unknown
BIST control. Both runs gave the counts in the following table. Every macro
saw its first BIST write 7 ``clk`` cycles after the Update-DR edge.

==============================================  =====  ======  =====  ============
Macros                                          Words  Writes  Reads  Last access
==============================================  =====  ======  =====  ============
ring0 to ring2, bin_lo, csm0 to csm3            512    2,560   2,560  5,126
comb_ram, work_ram, bin_hi                      256    1,280   1,280  4,870
auto_ram                                        64     320     320    4,678
==============================================  =====  ======  =====  ============

The last access is counted in ``clk`` cycles after the Update-DR edge. The
bench was built in 12 s, and the two runs of 68.5 us of simulated time ran side
by side in 31 s and 30 s of wall time, 43 s in all.

Checks on bad inputs
====================

The check was run once on each of three bad inputs and failed on each, as the
following table shows. The two netlists were edited copies kept outside the
repository.

=================================================  ==============================================================
Input                                              Result
=================================================  ==============================================================
``--expect-macro bin_hi``                          ``fail bits 800 (auto_ram), expected 040 (bin_hi)``, exit 1
``A_BIST_EN`` of the ``auto_ram`` macro left open  ``tdo is x``, BIST_STATUS ``0x1409XX00`` with unknown bits,
                                                   ``auto_ram saw 0 BIST writes and 0 reads``, exit 1
``done`` synchronizer of the TAP fed with 0        ``BIST not done 10381 clk cycles after the request``, exit 1
=================================================  ==============================================================

A missing netlist also ends the script with ``RESULT bist_sim FAIL``.

Not checked
===========

Only a run from an idle chip was simulated. A run during imaging, a reset of
either domain during a run, the host view of the result in ``STATUS`` and a
second run without a reset in between were not simulated on the netlist. One
stuck bit of one macro was injected, and the other eleven fail bits were not
driven individually.
