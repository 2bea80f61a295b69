008 Production ECO on the base, and both sign-offs
==================================================

We ran the production ECO of run 006 on the routed base of run 007
(``make eco eco-gds eco-counts``, commit ``a492f71``, 4 threads, about five
minutes) and then ``signoff run signoff/draytonite_eco.toml -j 8 --record``
whole on its result, with the base's routed DEF as the frozen start. The
base then had its own whole run with ``--record``.

ECO rounds
----------

The ECO's log::

    eco: round 1 changed 100 cells; wires taken off 65 of 187 nets
    eco: round 2 changed 9 cells; wires taken off 6 of 17 nets
    eco: round 3 changed 1 cells; wires taken off 2 of 2 nets

The project's counts on the two DEFs::

    added                 68     0.16%
    removed                0     0.00%
    moved                  7     0.02%
    added or moved        75     0.18%
    hold-share: share 1.85% against a limit of 8.00%

Production sign-off
-------------------

Every design check passed, the frozen one included, and only the
throughput goal failed, because its pending row named the base alone. The
row now covers the production configuration as well::

    PASS  frozen       6 of 6 items passed, 439 s
    PASS  electrical   19 of 19 items passed, 241 s
    PASS  slack        39 of 39 items passed, 249 s
    FAIL  goals        0 of 1 items passed, 0 s
            fail bench_word_cycles: 12328 (at most 8272)
    SIGNOFF FAIL draytonite_eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

=====================================  ==================  ==================
Figure                                 Base (run 007)      Production
=====================================  ==================  ==================
Hold uncertainty                       40 ps               60 ps
Data transition limit                  1.2 ns              0.7 ns
Setup slack, func, slow                +0.435 ns           +0.436 ns
Hold slack, func, fast                 +0.077 ns           +0.020 ns
Hold slack, func, slow                 +0.187 ns           +0.167 ns
Cells added, resized, moved            -                   68, 38, 7
Nets rerouted                          -                   218
Standard cells placed                  42,210              42,278
Cell area                              687,021 um2         687,589 um2
Hold-buffer share                      1.81%               1.85%
Static drop, worst rail                0.072%              0.072%
DRC markers (main rules)               0                   0
Router violations                      0                   0
=====================================  ==================  ==================

The base's whole run with ``--record`` on the layout of run 007 gave::

    SIGNOFF OPEN draytonite (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Both runs wrote their figures to ``runs/signoff.csv``, which the ``record``
check of later runs compares against.

A first production run started without ``[decks] extra_rules = false`` and
was stopped in the extra decks after every other check had passed.

Unchecked
---------

- The kit's extra DRC rules, on both revisions.
- In scan shift the locked entry for every clock binds first, so sign-off
  holds the production revision to 40 ps of hold uncertainty there. The
  production SDC applies 60 ps in both modes, and the hold slack in shift was
  +0.020 ns with it.
- The 0.7 ns data transition limit comes from ``eco/production.sdc``, since
  the locked limits already set 1.2 ns and the configuration cannot override
  them. The electrical check held the design to the SDC's 0.7 ns.
