024 Release 1.3
===============

We cloned commit ``7abccf6`` into a fresh folder with an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--release``, so that the four whole
sign-off runs were release runs: nothing may be open, and the record check
compares each run with ``runs/signoff.csv`` (runs 021 and 023). It started
at 15:59 UTC and had ended by 17:08 UTC, under 70 minutes, with 8 cores for
sign-off and 4 for the layout flow. The kit's extra DRC rules on the
derivative's GDS ran beside it in the working checkout (below). Release 1.3
is commit ``7abccf6``.

Layouts
-------

The build reproduced every layout bit for bit. The 6-lane files equal run
022's, and the derivative's equal run 023's:

===================================  ============
File                                 MD5
===================================  ============
Synthesized netlist, 6 lanes         ``3ff105ac``
Base ``6_final.def``                 ``cb8c0058``
Production ``draytonite.def``        ``5565127f``
Metal fix ``draytonite.def``         ``ef5256cb``
Metal fix synthesized netlist        ``c0bb3b9a``
Synthesized netlist, 8 lanes         ``a7ad65ae``
Derivative ``6_final.def``           ``0a1691ca``
===================================  ============

A GDS file holds the date it was written, so two streams of one DEF differ
in their bytes. ``scripts/gds_equal.py`` compares two GDS files record by
record with the dates left out, and fails on two different layouts (the
6-lane base against the derivative differ at record 84,005). The four GDS files of this build equal those
of the working checkout in every record, the derivative's among them, which
its extra DRC run read. Run 022's GDS files are no longer on this machine,
but they were streamed by the same merge from DEF files with the MD5 sums
above, so its extra DRC result stands for the three 6-lane GDS files.

Verdicts
--------

::

    SIGNOFF PASS draytonite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS draytonite_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS draytonite8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    metal checks: 6 passed, 0 failed
    derivative: 6 passed, 0 failed
    12 passed, 0 failed

The lock check passed in each run, and the record check passed 16 of 16
figures in the three 6-lane runs and 17 of 17 in the derivative's. The
frozen checks of the production and metal fix revisions passed 6 of 6. The
rtl check leaves 476, 476, 469 and 625 compare points to random cycles in
the four runs, all of them in the lane square stage, which the project's own
equivalence proofs cover.

=================================  =========  ==========  =========  ==========
Figure                             Base       Production  Metal fix  Derivative
=================================  =========  ==========  =========  ==========
Workload power, typical (mW)       45.786     45.786      45.790     65.664
Cycles a word, T = 128             12,328     12,328      12,328     8,230
Energy a word (nJ)                 4,594      4,594       4,594      4,398
Setup slack, slow (ns)             +1.159     +1.159      +1.159     +1.226
Hold slack, fast (ns)              +0.058     +0.042      +0.038     +0.061
Hold uncertainty                   40 ps      60 ps       60 ps      60 ps
Static drop, worst rail            0.069%     0.069%      0.069%     0.081%
Clock skew (ns)                    0.370      0.368       0.369      0.331
Cell area (um2)                    695,804    696,104     696,104    811,810
=================================  =========  ==========  =========  ==========

In the derivative's release run, which counts the main bench alone, three
mutants survive and the check passes (96.7% of all, 90.0% of control). Two
hold a lane's clock enable on (``gaussian_lane.v`` line 255, lane 7), which
changes power and no port; the gated clock checks catch both, in an extra
bench that a release does not count. The third is ``u_viterbi.add_valid``
never reset, as in the 6-lane block.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ``7abccf6``, with an empty ``HOME``, passed
14 of 14 steps in 565 seconds, beside the release run. The derivative adds
three steps: its patched bench on the RTL (eleven short runs),
its synthesis with the equivalence proof, and sign-off's early checks on
its placed DEF. No step of the derivative went to ``make signoff`` instead;
its checks on the routed layout run there, as the 6-lane block's do.

Extra DRC rules
---------------

The kit's extra rules ran on the derivative's GDS with the drc check alone,
in a folder of their own::

    signoff run signoff/draytonite8_extra.toml --only drc -j 6

They started at 15:23 UTC on the final layout of run 023 and passed with no
marker after 6,692 seconds (1 h 52 min), with this release run beside them
for most of that time::

    PASS  drc          3 of 3 items passed, 6692 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Every deck's report is empty (front, back, wells and extra decks 0 to 5).
The run streamed its input (``checked.gds``) from the working checkout's GDS
at its start. That GDS was written again from the same DEF at 15:39, while
the run went on. To tie the result to the release, a second drc run on the
present GDS was stopped once it had written its own ``checked.gds``, and
``scripts/gds_equal.py`` found the two inputs equal in all 12,319,411
records, the dates aside. The present GDS equals this build's in every
record, the dates aside (above).

The kit's extra rules therefore passed on all four GDS files of release 1.3:
on the derivative's here, and on the three 6-lane files in run 022. Density
rules and the SRAM macros' insides were not checked in any of them.
