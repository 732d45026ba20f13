================================================
Run record: mutants and the Yosys reading of RTL
================================================

The first ``signoff run --only mutants`` stopped before drawing a mutant,
because the workload run failed on the RTL as Yosys reads it while it passed on
the RTL as Verilator reads it::

  ERROR at 6346243.9 ns: workload map 0: header word 3 is 0x1603, expected 0x1604
  ERROR ...: workload window 0: csm0[1] is 0x00ffffe000000000 (Mr 0x0000000 Mi 0xffffe00 F 0),
             expected 0x00fffc0000000000 (Mr 0x0000000 Mi 0xfffc000 F 0)

A Yosys view of each unit was substituted into the bench, and random
differential runs of the RTL against its Yosys view followed. The frame unit
wrote its FFT exponents with ``exponents[4*pair +: 4] <= exponent`` and the
steering phase writer its phase word with
``write_data[16*partial_op[1:0] +: 16] <= ...``. The Yosys front end wrote
only the lowest slot in both, so every pair but the first kept exponent 0 and
the CSM mantissas came out 32 times too small. The exponents now shift in from
the top, and the phase lanes are written by a case on constant slices. Random
differential runs of ``frame_unit``, ``map_unit`` and ``steering_phase``
against their Yosys views then gave 0 mismatches in 300,000 cycles each.

The next run drew its mutants. Six of 30 survived in the draw over all modules
(at least 26 must be caught). Two of the survivors showed untested paths of the
floating accumulation (alignment of a stored entry ahead of the band sum, and
the reduce count for band sums with 4 to 7 bits of headroom), and one showed
that a BIST run whose CSM clock gate stays closed still reported a pass. The
levels scenario now has a three-hop window with level steps of -20 to +36 dB
between hops, and its run reads CSM and auto words after a BIST run and expects
0. The following table gives the results.

================================  ==============  ==========================
Run                               All modules     Control logic
================================  ==============  ==========================
first draw                        24 of 30        passed (at least 14 of 20)
level steps, BIST                 25 of 30        passed
headroom case                     26 of 30        19 of 20, 1 proved equal
pipelined RTL (commit 4deb358)    23 of 30        passed
exact BIST length                 24 of 30        passed
================================  ==============  ==========================

The pipelined RTL split the band-sum reduce into a floor stage that looks only
at the top seven bits and a rounding stage. Both act only on band sums of 2^25
(autos) or 2^27 (CSM) and above. The model was run with the levels scenario at
every level from 0 to -3.5 dBFS, with combs of 2 to 12 tones filling band 1,
and with the workload plus a 12-tone comb: no band sum came within 7 bits of
headroom, so no PDM input reaches that logic and its two mutants survive. A
mutant that ended the March one compare early survived until the bench held
every BIST run to its exact length of 5,129 cycles. The mutant bar stays open
in ``tb/pending`` at 24 of 30.

Survivors that remain, each checked by reading the RTL:

- ``float_reduce_floor`` and ``float_reduce_shift``: reached only by band sums
  that no PDM input produces (above).

- ``command_decoder.register_address`` without reset. It is loaded before every use.
- ``clock_control`` proc reset one cycle late at a BIST start. The memory wrappers'
  quiet input still blocks the macros in that cycle, so no pin shows it.
- ``synchronizer.stage2`` of a PDM pad without reset. Capture reads it only
  32 cycles or more after a reset.
- the reset synchronizer's ``test_mode`` bypass stuck on. The release moves by two
  host clock cycles, which no run measures.
- ``map_unit.word_is_number`` on header word 0 instead of 1 (control draw). The map
  count then steps one word earlier, which shows only if a map is cut short
  between its first two header words.

Not done: a test that cuts a map short between its first two header words, and
any test of the host reset's release timing.
