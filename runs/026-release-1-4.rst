026 Release 1.4
===============

Release 1.4 is commit ``617fb5f``. It adds the 147.456 MHz
grade ``draytonite8_fast`` (run 025) beside the 6-lane base, production and
metal fix revisions and the 8-lane derivative, which stay as released.

Clean build
-----------

A fresh clone of ``617fb5f`` with an empty build folder ran::

    make signoff SIGNOFF_FLAGS=--release

It took 74 minutes on 8 sign-off threads and 4 flow threads, with the extra
DRC run of the grade beside it, and ended ``15 passed, 0 failed``. The five
release runs::

    SIGNOFF PASS draytonite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS draytonite_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS draytonite8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite8_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ten own steps all passed: the 6-lane checks, floorplan check, ECO
counts, final equivalence, production checks, spares and metal fix checks,
the derivative's six checks, the grade's nine checks (``draytonite8_fast: 9
passed, 0 failed``) and the grade's fault cases.

Every layout equals the one it was released with. The MD5 sums of the clean
build are those of run 024 for the released parts (synthesis ``3ff105ac``
and ``a7ad65ae``, base ``cb8c0058``, production ``5565127f``, metal fix
``ef5256cb`` and ``c0bb3b9a``, derivative ``0a1691ca``) and that of run 025
for the grade's final DEF (``b6a84400``). A separate clone at ``7abccf6`` (release 1.3)
rebuilt the 6-lane base and the derivative with the same sums in 6 minutes.

==================================  =========  ==========  =========  ==========  ==========
Figure                              Base       Production  Metal fix  Derivative  Grade
==================================  =========  ==========  =========  ==========  ==========
``core_clk`` period (ns)            8.138      8.138       8.138      8.138       6.781
Workload power, typical (mW)        45.786     45.786      45.790     65.664      79.133
Cycles a word, T = 128              12,328     12,328      12,328     8,230       8,230
Energy a word (nJ)                  4,594      4,594       4,594      4,398       4,417
Setup slack, slow (ns)              +1.159     +1.159      +1.159     +1.226      +0.223
Hold slack, fast (ns)               +0.058     +0.042      +0.038     +0.061      +0.044
Static drop, worst rail             0.069%     0.069%      0.069%     0.081%      0.132%
Cell area (um2)                     695,804    696,104     696,104    811,810     826,185
==================================  =========  ==========  =========  ==========  ==========

Mutants at a release
--------------------

The grade's release run counts the main bench alone and passes with 96.7%
of all drawn mutants and 90.0% of control mutants caught. Three survive, as
in the derivative. Two change lane 7's clock enable in
``gaussian_lane.v`` line 255: one holds it at 1 (control draw), the other
takes ``~gating_on`` as 0 (all draw), so that lane 7's gate still follows
its valid bits when ``CTRL.GATE`` is 0. Neither changes a port in any cycle
(run 025). The gated clock bench, an extra bench that the release does not
count, catches both (100% of all drawn mutants in run 025's recorded run).
The third is ``u_viterbi.add_valid`` never reset.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ``dedfaa5`` (the release commit with its
records and documents) with an empty ``HOME`` passed 16 of 16 steps in 656
seconds. The grade adds two steps. ``ci-fast-bench`` runs sign-off's lock,
design and bench checks at 6.781 ns. ``ci-fast-early`` places the
derivative and the grade, compares their placed floorplans, runs the
comparison's seven faulted copies and sign-off's early checks on the
grade's placed DEF. The grade has no synthesis of its own, so CI adds no
synthesis or proof for it. Its equivalence of the placed and routed
netlists, the clock schedule, the hand-off LEF comparison and the schedule
and abstract faults need the routed layout or the hand-off views, so they
run in ``make signoff`` (``fast-checks``, ``fast-faults``).

Extra DRC rules
---------------

The kit's extra rules ran on the grade's GDS with the drc check alone, in a
folder of their own, beside the clean build::

    signoff run signoff/draytonite8_fast_extra.toml --only drc -j 6

Their input is a copy of the working build's GDS, which
``scripts/gds_equal.py`` finds equal record for record to the clean build's
(8,386,673 records, the dates of 348 left out).

They started at 20:09 UTC on the grade's final layout of run 025 and passed
with no marker after 6,616 seconds (1 h 50 min)::

    PASS  drc          3 of 3 items passed, 6616 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The working GDS was not rewritten during the run (written at 19:47 UTC).
The four released GDS files are streamed from DEF files equal to run 024's,
so runs 022 and 024 stand for their extra DRC. Density rules and the SRAMs'
insides stay unchecked in every part.

