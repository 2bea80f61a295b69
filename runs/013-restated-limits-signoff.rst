013 Clean rebuild and sign-off under the restated limits
========================================================

The locked limits now hold the throughput goal at the 6-lane bound,
96T + 80 = 12,368 cycles a word at T = 128, and add the die-area goal at the
RTL-freeze outline, 3,192,934 um2. Both pending rows of the throughput goal
went with the copy of the limits. We ran ``make signoff`` at commit
``4196ef3`` from a fresh clone with an empty build folder, to see that the
project rebuilds both revisions from its own files and that both pass as a
whole under the new limits.

Result
------

The clean rebuild took 55 minutes, with two runs of the extra DRC rules
(run 009) and the bench work of run 010 beside it on the same machine.
Synthesis, the base layout and the production ECO came out bit for bit equal
to the layouts of runs 007 and 008 (same checksums of ``synth.v``, the base
``6_final.def`` and the production ``draytonite.def``), and ``--record``
left ``runs/signoff.csv`` unchanged.

::

    SIGNOFF PASS draytonite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS draytonite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    7 passed, 0 failed

The seven steps are the two whole runs and the project's own checks
(``checks``, ``check-floorplan``, ``eco-counts``, ``equiv-final`` and
``production-checks``).

=============================  ===============  ===============
Figure                         Base             Production
=============================  ===============  ===============
Word cycles, T = 128           12,328           12,328
Die area                       3,192,933.9 um2  3,192,933.9 um2
Setup slack, func, slow        +0.435 ns        +0.436 ns
Hold slack, func, fast         +0.077 ns        +0.020 ns
Hold slack, shift, fast        +0.077 ns        +0.020 ns
Clock skew (sign-off's)        0.348 ns         0.353 ns
Static drop per rail           0.072%           0.072%
Power, workload                59.3 mW          59.3 mW
Cells added, resized, moved    -                68, 38, 7
=============================  ===============  ===============

The bench at this commit did not yet have the gated clock checks of run 010,
so the release run (run 014) repeats everything on the final commit.

Unchecked
---------

- The kit's extra DRC rules, which whole runs leave out above 10,000 cells
  (run 009 runs them on their own).
- Sign-off's rtl check still rests on 20,000 random cycles for 470 of 19,377
  compare points. The project's own proof covers them (run 012).
