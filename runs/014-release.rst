014 Release 1.0
===============

Release 1.0 is commit ``e5c8b8e``. We cloned it into a fresh folder with an
empty build folder and ran ``make signoff``, then ``signoff run --release``
on both configurations, each with its own ``--out``. The run started at
16:35 UTC and ended at 18:10 UTC. It used 8 cores for sign-off and 4 for the layout flow, with the
extra DRC runs of run 009 beside it.

Verdicts
--------

::

    SIGNOFF PASS draytonite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS draytonite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    7 passed, 0 failed
    SIGNOFF PASS draytonite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite_eco: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` took 53.5 minutes: synthesis and its proof, the base layout
to GDS, the production ECO and its GDS, the hand-off views of both revisions,
both whole sign-off runs with ``--record``, and the project's own checks.
The two release runs took 22 and 19 minutes more, 95 minutes in all. At a
release the record check compares the figures with ``runs/signoff.csv``
(16 of 16 within bounds in each), the mutant and coverage checks count the
main bench alone, and the extra DRC rules are left out above 10,000 cells.

Own checks
----------

=============================  ==========================================
Check                          Result
=============================  ==========================================
Four-state reset               RTL, synthesized, base and production
                               netlists: 296 samples each, no X
Scan shift                     Base and production: 8 chains of 703 or
                               704 flops, 256 bits compared on each
Utilization, channel density   52.3% after global placement; channels
                               58.7% and 53.0%
Hold-buffer share              1.81% base, 1.85% production, limit 8%
ECO counts                     68 added, 0 removed, 38 resized, 7 moved;
                               75 added or moved (0.18%), limit 4%
Equivalence                    Base and production routed netlists
                               EQUIVALENT, no compare point undecided
=============================  ==========================================

Figures
-------

The layouts are bit for bit those of runs 007, 008 and 013 (same checksums
of the base ``6_final.def`` and the production ``draytonite.def``), and
``--record`` left ``runs/signoff.csv`` unchanged, so every figure of the
README and of ``runs/signoff.csv`` was reproduced.

=============================  ===============  ===============
Figure                         Base             Production
=============================  ===============  ===============
Word cycles, T = 128           12,328           12,328
Die area                       3,192,933.9 um2  3,192,933.9 um2
Setup slack, func, slow        +0.435 ns        +0.436 ns
Hold slack, fast               +0.077 ns        +0.020 ns
Clock skew (sign-off's)        0.348 ns         0.353 ns
Worst clock slew               117 ps           117 ps
Static drop per rail           0.072%           0.072%
Power, workload                59.3 mW          59.3 mW
Standard cells                 42,210           42,278
=============================  ===============  ===============

What differed from earlier runs: the mutant and coverage checks now include
the extra bench with the gated clock checks (run 010), and both reported the
main bench's own figures too (30 of 30 and 19 of 20 in the default draw,
100% of lines and branches).

Not checked
-----------

- The kit's extra DRC rules, which a release leaves out above 10,000 cells
  (run 009 runs them on their own).
- Sign-off's rtl check rests on 20,000 random cycles for 470 of 19,377
  compare points. The project's proof covers them (run 012).
- The hand-off views were built and read back, not used in a chip.
