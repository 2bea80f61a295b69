021 Release 1.2 from a clean checkout
=====================================

We cloned commit ``d656567`` into a fresh folder with an empty build folder
and ran ``make signoff``, which now builds and checks all three revisions:
synthesis and its equivalence proof, the base layout to GDS, the production
ECO and its GDS, the metal fix's patched RTL, its synthesis, the metal ECO
and its GDS, the hand-off views of the three revisions, the three whole
sign-off runs with ``--record``, and the project's own checks. It started
at 06:02 UTC with 8 cores for sign-off and 4 for the layout flow; the extra
DRC runs of run 019 ended beside it at 06:08, and CI ran beside it from
06:14 to 06:25 (11 of 11 steps passed, empty HOME).

The layouts are bit for bit those of run 020: the synthesized netlist (MD5
``3ff105ac``), the base ``6_final.def`` (``cb8c0058``), the production
``draytonite.def`` (``5565127f``), the metal fix's ``draytonite.def``
(``ef5256cb``) and its synthesized netlist (``c0bb3b9a``) have the same
checksums as the layouts that run 020 judged check by check.

Verdicts
--------

::

    SIGNOFF PASS draytonite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS draytonite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS draytonite_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    metal checks: 6 passed, 0 failed
    10 passed, 0 failed

``make signoff`` took 83 minutes. The lock check passed in all three runs,
and the metal fix's run read the patched RTL and bench from its generated
``design.json``. Its frozen check found 0 changes in ``base_layers``, ports,
pins, pin order, outline and clock tree against the production layout, and
its equiv and rtl checks passed against the patched RTL. ``--record`` renewed
``runs/signoff.csv`` and gave the metal fix its rows.

Before this run
---------------

Whole runs of the same layouts, without ``--record`` and beside the extra
DRC runs, had found two things:

- The base and production runs failed only the record check: the wire length
  rose 2.2% with the spare cells (2,287,900 um against 2,239,100 um, bound
  44,800 um). ``--record`` renews it here.
- The metal fix failed gate simulation, coverage and mutants on the bench
  patch's new run ``test=gate_writes``. It raised ``scan_en`` while the
  engine was idle, which on the netlists shifts the chains (``unexpected
  result beat: rank 3 word 3fff score ffffffff``) and under the gated clock
  monitor opened every gate while idle (``lane 0 clock has an edge in cycle
  3674 while the engine is idle``). The run keeps ``scan_en`` low since commit
  ``d656567``; ``scan_en`` with the gates held open stays covered by the bank
  checks' ``+scan_shift`` runs on the RTL.

Figures
-------

=============================  ============  ============  ============
Figure                         Base          Production    Metal fix
=============================  ============  ============  ============
Power, workload                45.786 mW     45.786 mW     45.790 mW
Setup slack, slow              +1.159 ns     +1.159 ns     +1.159 ns
Hold slack, fast               +0.058 ns     +0.042 ns     +0.038 ns
Static drop, worst rail        0.069%        0.069%        0.069%
Clock transition (typical)     123 ps        123 ps        123 ps
Mutants, all and control       30/30, 19/20  30/30, 19/20  30/30, 19/20
Cell area                      695,800 um2   696,100 um2   696,100 um2
Wire length                    2,287,900 um  2,288,400 um  2,290,400 um
Word cycles, T = 128           12,328        12,328        12,328
=============================  ============  ============  ============

By class (base, ``make power-breakdown``): flops 18.61 mW, macros 13.98 mW,
clock tree 5.63 mW and other logic 7.57 mW, against 18.68, 13.98, 5.26 and
7.57 mW in release 1.1. The tree costs 0.37 mW more, for a tree that
arrives 0.17 ns earlier (``doc/integration.rst``); the spare cells add
leakage alone. The own checks: hold buffers 0.99%, 1.00% and 1.00% of the
cell area; the production ECO added 33 cells, resized 17 and moved 4
(0.09%) and changed no spare cell; the floorplan check counts 5,629 scan
flops in eight chains and 42 spare flops outside them; the routed netlists
of all three revisions are proved equal to their RTL.

Not run
-------

``signoff run --release`` on the three revisions, and the kit's extra DRC
rules on their GDS files (about 3 hours 10 minutes each), which release 1.2
still needs.
