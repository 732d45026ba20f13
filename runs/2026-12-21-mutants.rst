=========================================
Run record: mutant survivors of the bench
=========================================

``signoff run signoff/magdalena.toml --only bench,coverage,mutants -j 4`` on
the bench of commit 30448aa caught 24 of the 30 mutants drawn over all modules,
against a bar of 26, and 19 of the 20 drawn in control logic::

  OPEN  mutants      1 of 2 items passed, 965 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Each of the six survivors of the draw over all modules was followed from its
change to the pins. Three of them are reached by legal inputs, and the bench
now has a check for each. The other three stay, for the reasons given below.

Survivors that the bench now catches
====================================

``float_reduce_floor``, ``'!found && change[k]'`` inverted. The mutant leaves
the floor cut of the reduce at 0, so it acts on auto band sums of 2^25 and
above. The earlier record held that no PDM input gets there, but that rested
on single tones, square waves and the combs of the levels scenario. A search
with the bit-accurate model over PDM inputs from a second-order sigma-delta
modulator, with 5 to 12 tones filling band 0 or band 1 at 0.3 to 0.7 of full
scale, gave auto band sums of 2^25 and above in 88 of 400 draws. Square waves
of every half period from 20 to 419 PDM periods reach 2^24.6 at most. Spreading
the energy over the twelve bins of a band keeps the FFT block shifts low while
the band sum grows. The frame that the host run reads back now carries ten
triangle-wave tones (bins 16 to 26, 0.56 of full scale, phases from a hill
climb on the band sum) on channels 16 to 31, while channels 0 to 15 keep the
clipped square wave. Their auto band sums in band 1 are 74,872,009 (2^26.16)
and take a floor cut of 2. With the mutant the reduced sum overflows the
26-bit auto mantissa::

  ERROR at 2157843.9 ns: headroom: auto word 8 of band 1 is 0x2e3b3a642e3b3a64 (status 0x0000), expected 0x311d9d32311d9d32

``clock_control``, ``bist_start`` stuck at 0 in ``proc_reset_due``. The
processing reset and the end of capture come one clk cycle after a BIST run
has started instead of with it. The memory wrappers' quiet input blocks the
macros in that cycle, but the PDM clock divider steps once more, so a pdm_clk
that is high stays high for one cycle of the run. The bist_busy run now leaves
Pause-DR at a tck edge chosen so that the third clk edge after the request
falls in a high phase of pdm_clk, and it requires every pdm_clk pin to be low
from that edge for 100 cycles::

  ERROR at 3565645.5 ns: bist_busy: pdm_clk is 1111 in cycle 0 of the BIST run, expected low from its first cycle

``reset_synchronizer``, ``test_mode`` stuck at 1. The drawn instance is the
clk-domain synchronizer ``u_core_reset``, not the host one that the earlier
record names. The clk domain leaves reset when rst_n rises instead of at the
second clk edge after it, 9 to 17 ns earlier. The host_clk domain leaves reset
at least 40 ns after rst_n rises and the host link waits for it, so no host
access shows the difference. The BIST request is the one input that reaches
the clk domain without the host link. Its synchronizer is held at 1 through
the reset, so a request that rises in the first clk cycle after the reset of
the clk domain ends is sampled high at once and counts as held high, while a
request one cycle later is seen low first and starts a run. The bist_idle run
now releases rst_n so that exactly two, and then three, clk edges pass before
the request rises, and it expects no run and then one run. With the mutant
the first request already starts a run::

  ERROR at 117243.9 ns: BIST run started with the request raised in the first clk cycle after rst_n (STATUS 0x0004)

Each check was also seen to fail on a copy of the RTL outside the repository
with the same change made by hand (the inverted condition, ``bist_start``
taken out of ``proc_reset_due``, and ``test_mode`` of ``u_core_reset`` tied to
1). Every other STATUS read of the bench now also fails if capture and a BIST
run show at once.

Survivors that stay
===================

- ``float_reduce_shift``, ``top_bit[0]`` stuck at 1. It moves the rounding
  threshold only when the floor cut is odd, and then it changes the shift only
  for an auto band sum of exactly 2^26 - 1, within 4 below 2^28 or within 16
  below 2^30, or for a CSM component of exactly 2^28 - 1 or within 4 below
  2^30. No test can aim a band sum at one exact value.

- ``command_decoder.register_address`` without reset. It is read in three
  places: by a register write, which follows the WRITE_ADDR state that loads
  it, by the read multiplexer, whose registered data the decoder takes only in
  READ_FETCH, two states after READ_ADDR has loaded it, and by the address echo
  of a REG response, which follows READ_FETCH. A chip reset returns the decoder
  to STATE_OPCODE, so every use after a reset follows a load.

- ``synchronizer.stage2`` of PDM pad 3 without reset. Stage 1 is held at 0
  through the reset, and the capture clock gate is open because ``soft_count``
  resets to 31. The clk domain stays in reset for at least two clk edges after
  rst_n rises, so stage 2 takes 0 from stage 1 before the reset ends, as its
  own reset would give. Until that edge the capture unit is held in reset
  itself, so the stale bit reaches nothing.

- ``map_unit.word_is_number`` on header word 0 (control draw), as before. It
  shows only for a map cut short between its first two header words.

Result
======

The following table compares the run before the new checks with the run after
them. The bench time is the CPU time of its seven runs on the RTL, and the
wall time is that of the whole command with ``-j 4``.

=======  ===========  =============  ===========  ===============
Run      All modules  Control logic  Bench (CPU)  Wall time
=======  ===========  =============  ===========  ===============
before   24 of 30     19 of 20       34.6 s       16 min 7 s
after    27 of 30     19 of 20       35.6 s       18 min 56 s
=======  ===========  =============  ===========  ===============

The run after the change printed the first four lines below, and its report
gives the two bars in the last two::

  PASS  bench        12 of 12 items passed, 229 s
  PASS  coverage     13 of 13 items passed, 230 s
  FAIL  mutants      2 of 3 items passed, 1134 s
          fail pending/*: nothing fails under the pending row magdalena:mutants: remove the row
  all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Both bars are met, and the only failure is the pending row for the mutant
bar, which no longer has anything to hold open. The run after the change
shared the machine at a load average of 20 to 29 on 15 cores, so its wall time
does not compare with the run before it. The CPU time of all tools together
fell from 49 min 25 s to 44 min 10 s, because fewer survivors repeat every
run.

Not checked
===========

The two BIST checks count clk edges from the tck edge that leaves Update-DR
and from the release of rst_n. The Magdalena-BF Interface says only that a run
starts a few clk cycles after Update-DR (section 7.2) and does not say at
which clk edge a request is first seen after rst_n (section 6.1), so both
counts are still to be stated there. The bench keeps every placed request
1.5 ns away from the clk edges, where no synchronizer is metastable in
simulation. Gate-level runs of the new bench on the synthesized and final
netlists were not made.

The expected words of the tone channels come from ``first_window()`` of the
model with a window of one hop, for the bits of ``load_triangles()``
(``tb/pdm_microphones.sv``) repeated in Python::

  bins = [16, 17, 18, 19, 21, 22, 23, 24, 25, 26]
  phases = [2750, 1517, 2092, 673, 48, 1117, 6191, 700, 2640, 4438]
  tones = [0] * 13200
  first = second = 0
  for n in range(13200):
      value = 71 * sum(p - 1600 if p < 3200 else 4800 - p
                       for p in ((k * n + q) % 6400 for k, q in zip(bins, phases)))
      feedback = (1 << 20) if second >= 0 else -(1 << 20)
      tones[n] = second >= 0
      first += value - feedback
      second += first - feedback
