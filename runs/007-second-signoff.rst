007 Second whole sign-off
=========================

We ran ``signoff run signoff/draytonite.toml -j 8`` whole on the layout that
``make gds`` built from commit ``06763d0`` (the flow of run 005: slew
margins, a buffer at every port, every scan chain ending on a flop with a
reset), with the extra DRC rules left out as a release does above 10,000
cells.

Result
------

Every design check passed. The verdict was FAIL only because the figures had
never been recorded, and the throughput goal is open::

    SIGNOFF FAIL draytonite (not signed off): 28 passed; failed: record; open: goals; not applicable: frozen, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for draytonite: run once with --record, and commit it
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_word_cycles: 12328 (at most 8272)
    PASS  drc          3 of 3 items passed, 1194 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

=======================================  ===================  ==================
Figure                                   Run 004 (layout C)   Run 007
=======================================  ===================  ==================
electrical                               16 of 19             19 of 19
sdc                                      21 of 23             23 of 23
Setup slack, func, slow                  met                  +0.435 ns
Hold slack, func, fast                   met                  +0.077 ns
Hold slack, func, slow                   met                  +0.187 ns
Clock skew (sign-off's figure)           not recorded         0.348 ns
Port skew                                not recorded         0.178 ns
Worst clock slew                         not recorded         117 ps
Power (workload, typical)                not recorded         59.3 mW
Static drop, worst rail                  0.07%                0.072% (0.87 mV)
DRC markers (main rules)                 not finished         0
Router violations                        0                    0
Cell area                                685,927 um2          687,021 um2
Utilization (sign-off's)                 not recorded         50.2%
=======================================  ===================  ==================

The run took 20 minutes at 8 cores. The whole run with ``--record`` that
follows writes ``runs/signoff.csv``.

Unchecked
---------

- The kit's extra DRC rules (latch-up and the flat-mode rule sets) were not
  run on this layout, and density was not checked.
- The functional equivalence of the routed netlist rests partly on random
  simulation: 468 of 19,377 compare points (the lanes' square stage) were not
  proved.
- The static drop uses the chip's assumed TopMetal2 straps
  (``doc/integration.rst``), not a chip grid.
