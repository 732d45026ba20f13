==================================================================
Run record: final pass with the capacitance margin (run 37)
==================================================================

Run 36's sign-off failed electrical on one pin. ``hold16265``, a
``sg13g2_dlygate4sd3_1`` that the resizer's hold repair put in the final
pass beside the driver of ``ring0_wdata[1]`` (778, 1273 um), drove the
whole wire to its one load, ``wire11573`` at 812, 1697 um, which the
router took round the ring0/ring1 column. The final pass timed that new
net from placement, and no later step extracted it before sign-off::

  capacitance/func/slow_1p08V_125C  1 pins over; worst hold16265/X 334.1 fF (at most 300)

On run 36's routed database the flow's extraction gave 298.6 fF on that
pin and the sign-off's 334.1 fF. The four data pins nearest their limit
read 1.114 to 1.119 times the flow's figure at sign-off, as given in the
following table (slow corner, fF, limit 300).

==========================================================  =====  ========
Pin                                                         Flow   Sign-off
==========================================================  =====  ========
``hold16265/X``                                             298.6  334.1
``fanout16130/X``                                           257.6  287.6
``u_decimator.g_lane[1].sample[0]/Q``                       255.5  285.6
``u_ring1.rdata[19]/Q``                                     256.2  285.4
==========================================================  =====  ========

The ECO's long-wire rule gave a ``sg13g2_buf_16`` to drivers within 5% of
their limit on the flow's extraction, which passed pins at 0.86 of the
limit that sign-off read at 0.96.

Fix
===

Commit 15a0cdb makes two changes to ``flow/eco_repair.tcl``:

- The long-wire rule repairs every data driver whose extracted load is
  over 0.85 of its limit, which leaves 5% of the limit at sign-off's
  scale.
- The final pass no longer calls the resizer's hold repair. Each endpoint
  under the hold margin gets delay cells at the endpoint itself (beside
  the pin for a macro input), ``sg13g2_dlygate4sd1_1`` where less than
  0.1 ns is missing and ``sg13g2_dlygate4sd3_1`` otherwise, and only while
  its setup slack in the mode exceeds 0.6 or 1.4 ns. A delay cell then
  drives only the short wire to its pin, and the long wire keeps the
  driver that the extraction checked.

The first try stopped in the func session with an assertion in
``sta::Properties::getProperty``: the loop read the second path end of
its list after the first insertion had made it stale. Commit 31007fe
reads every endpoint and slack into a list first.

Run
===

Run 37 is ``make -o layout signoff ECO_START=4 THREADS=14`` in run 36's
clone, brought to commit 31007fe, from the routed database of run 36's
third pass. Layout and passes 1 to 3 are therefore run 36's (commit
1419ad1 with the row parser of 422e120), and only the final pass, the
stream, seal ring, fill and sign-off are new. It started at 09:47 UTC;
the final pass took 23 minutes (modes 9, route 14), report and stream 7,
seal ring and fill 11, and the sign-off 60, held for 17 minutes while
run 38 was routing. The verdict came at 11:45.

The final pass's own figures are given in the following table (ns, setup
at the slow corner, hold at the worse corner).

=======  ===================  ===================  ==========  ===========
Mode     Before setup / hold  Repaired             Long wires  Delay cells
=======  ===================  ===================  ==========  ===========
func     -0.108 / +0.023      +0.033 / +0.080      69          16
shift    +7.839 / -0.024      +7.839 / +0.084      2           2
capture  +0.044 / +0.084      +0.044 / +0.084      0           0
bist     +0.044 / -0.027      +0.044 / +0.083      0           25
=======  ===================  ===================  ==========  ===========

No endpoint was left under the margin for setup. The 43 delay cells are
33 ``sg13g2_dlygate4sd1_1`` and 10 ``sg13g2_dlygate4sd3_1``. The route had
213 nets to route and ended at zero violations, with one round of antenna
repair (5 nets) and no antenna net after it. ``ring0_wdata[1]`` is now
driven by ``long_wire_func_5016303`` (``sg13g2_buf_16``), which the new
margin placed at its driver.

Result
======

The sign-off run gives::

  SIGNOFF OPEN magdalena (not signed off): 28 passed; open: routing;
  not applicable: lock, frozen, rebuilt, levels, record

Electrical passes in every mode and corner. The largest data-pin load at
sign-off is 260.2 fF (``u_csm1.rdata[34]``, limit 300), against 334.1 fF
in run 36. The worst slacks are +0.024 ns setup (func, bist and capture,
slow), +0.077 ns hold (fast) and +7.837 ns shift output setup; clock-pin
slew is 116.2 ps. The project's checks pass: chains, scan shift, power-up,
BIST (0x14093000), hold buffers 1.92%, insertion 2.922 ns, IR at 1.25 times
peak VDD 1.712% and VSS 1.132% (estimate), idle 5.97% (estimate).

The recorded figures lie within the record tolerance of runs 35 and 36,
as given in the following table.

====================  ==========  ==========  ==========
Figure                Run 35      Run 36      Run 37
====================  ==========  ==========  ==========
Setup slack (ns)      +0.051      +0.029      +0.024
Hold slack (ns)       +0.045      +0.044      +0.077
Cell area (um2)       1,236,350   1,226,654   1,229,989
Wire length (um)      5,317,590   5,286,970   5,287,244
Power (mW)            95.64       94.63       94.64
====================  ==========  ==========  ==========

Not run
=======

The release run was started on this database and stopped after its
first checks, to leave the machine to run 38. Release 1.0 stays on run
35's database, whose status is the same (routing open alone). The views
were not built from run 37's database.
