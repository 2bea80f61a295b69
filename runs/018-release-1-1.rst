018 Release 1.1
===============

Release 1.1 is commit ``0db33fe``. We cloned it into a fresh folder with an
empty build folder and ran ``make signoff``, then ``signoff run --release``
on both configurations, each with its own ``--out``. The run started at
23:20 UTC and ended at 00:44 UTC. It used 8 cores for sign-off and 4 for
the layout flow, with the extra DRC runs below beside it.

A first try, of commit ``731d8b6`` (the same design files), ran in a clone
in a folder where sign-off found no locked limits to compare, so its lock
check was not applicable ("nothing was compared"). It was stopped during
its release runs and is not counted; the run below compared the lock.

Verdicts
--------

::

    SIGNOFF PASS draytonite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS draytonite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    7 passed, 0 failed
    SIGNOFF PASS draytonite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite_eco: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` took 51 minutes, and the two release runs 15 minutes each,
83 minutes in all. The lock check passed in all four runs. At a release the
record check compares the figures with ``runs/signoff.csv`` (16 of 16 within
bounds in each), the mutant and coverage checks count the main bench alone,
and the extra DRC rules are left out above 10,000 cells. The goal
``power_mw`` at most 47.5 passed in each run: 45.493 mW on the base and
45.489 mW on the production revision.

Figures
-------

The layouts are bit for bit those of runs 016 and 017: the base
``6_final.def`` (MD5 ``d582567c``), the synthesized netlist (``746963f7``)
and the production ``draytonite.def`` (``54d039df``) have the same
checksums. The GDS files differ from run 017's only in the time stamps of
their BGNLIB and BGNSTR records (checked record by record on the base).
``--record`` left ``runs/signoff.csv`` unchanged, so the README's figures,
from run 017, are reproduced, and so are the own checks of run 017 (four-state
reset, scan shift, floorplan, hold-buffer share 1.33% and 1.34%, ECO counts
48 added or moved, 0.12%, and equivalence of both routed netlists).

=============================  ===============  ===============
Figure                         Base             Production
=============================  ===============  ===============
Power, workload                45.493 mW        45.489 mW
Setup slack, func, slow        +1.025 ns        +1.025 ns
Hold slack, fast               +0.061 ns        +0.041 ns
Word cycles, T = 128           12,328           12,328
Cell area                      683,853 um2      684,257 um2
=============================  ===============  ===============

Power by class is run 017's (the same layouts): flops 18.68 mW, macros
13.98 mW, clock tree 5.26 mW, other logic 7.57 mW, against 29.16, 13.98,
8.84 and 7.32 mW in release 1.0.

Extra DRC rules
---------------

The kit's extra rules ran with the drc check alone
(``signoff/draytonite_extra.toml`` and ``signoff/draytonite_eco_extra.toml``,
``--only drc -j 2``) on the final GDS files of run 017, whose layouts are
these, beside the release run. They started at 22:08 UTC. Neither had
finished when they were stopped at 02:40 UTC, after 4 hours 32 minutes,
at the end of the session: the main decks had ended, and the extra deck
(``extra.log``, empty until it ends) was still running on one core each.
Release 1.0's took 3 hours 13 minutes alone (run 009). The extra rules are
therefore unchecked on release 1.1; a run of them alone, one at a time, is
the next step.

Not checked
-----------

- Sign-off's rtl check rests on random cycles for 470 of 19,377 compare
  points; the project's own proof covers them (run 012, repeated here on
  both routed netlists).
- The main bench alone gives 95.5% of branches (release 1.0: 100%); the
  bank gate checks of run 016 bind inside the units and add nothing to
  sign-off's flattened mutant run.
- The hand-off views were built and read back, not used at a chip level.
