036 Release run of release 1.9
==============================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
``38d77ed`` with an empty build folder, layouts on 4 threads and sign-off
on 8. It took 64 minutes and ended::

    SIGNOFF PASS draytonite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS draytonite_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS draytonite8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite8_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    24 passed, 0 failed

Every own step passed, the status path benches and their fault cases,
``derivative-checks`` (6 of 6, its floorplan check on the legalized
placement), ``fast-checks`` (9 of 9) and ``keepout-all`` among them. Each
record check compared the figures with ``runs/signoff.csv`` of run 035 and
passed.

The synthesized netlists and the six final DEF files have the same MD5 as
run 035's (base ``c2ee0cc5``, production ``200541d6``, metal fix
``6feefa12``, derivative ``1f1145f2``, grade ``e68150a7``, compact
``175fa449``), so every figure of run 035 stands for this run. The ECO
counts repeat (48 cells added or moved, 0.11%).

A release counts the main bench alone. Mutants then reach 100.0% (all)
and 95.0% (control) in the 6-lane parts and 96.7% and 90.0% in both
8-lane parts, where two mutants of lane 7's clock enable survive besides
``u_viterbi.add_valid``. Branch coverage is 95.6% in every part.

The kit's extra DRC rules ran on run 035's base GDS, the same layout, with
``signoff run signoff/draytonite_extra.toml --only drc -j 2``: PASS, 3 of
3 items, in 8,432 s. The derivative's (``draytonite8_extra.toml``) and
the grade's (``draytonite8_fast_extra.toml``) passed as well, in 10,164 s
and 10,290 s. The production's, metal fix's and compact part's were not
run.
