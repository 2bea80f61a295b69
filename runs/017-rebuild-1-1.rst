017 Clean rebuild of release 1.1
================================

Commit ``39cb7a3`` was built on a new machine with an empty build folder by
``make signoff``: synthesis and its proof, the base layout to GDS, the
production ECO and its GDS, the hand-off views of both revisions, both whole
sign-off runs with ``--record``, and the project's own checks on both final
netlists. It took 59 minutes (21:08 to 22:07 UTC), with 4 cores for the
layout flow and 8 for sign-off.

Verdicts
--------

::

    SIGNOFF PASS draytonite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS draytonite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    7 passed, 0 failed

    figures (base): power_mw=45.493 setup_slack_ns=1.0249 hold_slack_ns=0.060879
      cell_area_um2=6.8385e+05 synth_cells=33744 bench_word_cycles=12328
    figures (production): power_mw=45.489 setup_slack_ns=1.0249 hold_slack_ns=0.040773
      cell_area_um2=6.8426e+05

The layouts are bit for bit those of run 016: the base ``6_final.def``
(MD5 ``d582567c``), the synthesized netlist (``746963f7``) and the
production ``draytonite.def`` (``54d039df``) have the same checksums. The
record check wrote the figures to ``runs/signoff.csv``, replacing release
1.0's.

Own checks
----------

=============================  ==========================================
Check                          Result
=============================  ==========================================
Four-state reset               RTL, synthesized, base and production
                               netlists: 296 samples each, no X
Scan shift                     Base and production: 8 chains of 703 or
                               704 flops, 256 bits compared on each
Utilization, channel density   52.4% after global placement; channels
                               57.6% and 54.1%
Hold-buffer share              1.33% base (762 buffers), 1.34% production
                               (769), limit 8%
ECO counts                     46 added (39 slew, 7 hold), 0 removed, 16
                               resized, 2 moved; 48 added or moved
                               (0.12%), limit 4%
Equivalence                    Base and production routed netlists
                               EQUIVALENT, no compare point undecided
=============================  ==========================================

Sign-off's coverage check gives 100% of lines and 95.5% of branches by the
main bench alone (release 1.0: 100% and 100%), and its mutant check 100% of
the whole draw and 95.0% of the control draw by the main bench alone, the
survivor still ``u_viterbi.add_valid`` (run 003). The test command
``HOME= bash .ci/run`` passed in a clone of ``39cb7a3`` in 14 minutes.

Power
-----

``make power-breakdown`` on sign-off's power report of each revision:

=============  ========  ========  ==========
Class          1.0       Base      Production
=============  ========  ========  ==========
Flops          29.16 mW  18.68 mW  18.68 mW
Macros         13.98 mW  13.98 mW  13.98 mW
Clock tree     8.84 mW   5.26 mW   5.26 mW
Other logic    7.32 mW   7.57 mW   7.57 mW
Total          59.30 mW  45.49 mW  45.49 mW
=============  ========  ========  ==========

By unit on the base, lanes 0 to 3 take 5.93 to 5.97 mW each and lanes 4 and
5 3.27 mW each in flops and macros (30.4 mW together, 67%), the features
1.02 mW, the Viterbi unit 0.66 mW, control 0.27 mW, the loader 0.26 mW, the
ring 0.15 mW and the sorter under 0.01 mW; the clock tree (1,285 cells,
5.15 mW) and the other logic (7.57 mW) sit at the top of the flat netlist.

Other figures
-------------

=============================  ===============  ===============
Figure                         Base             Production
=============================  ===============  ===============
Word cycles, T = 128           12,328           12,328
Die area                       3,192,933.9 um2  3,192,933.9 um2
Setup slack, func, slow        +1.025 ns        +1.025 ns
Hold slack, fast               +0.061 ns        +0.041 ns
Clock skew (sign-off's)        0.517 ns         0.520 ns
Port skew, slow                0.145 ns         0.146 ns
Worst clock slew               113 ps           113 ps
Static drop per rail           0.069%           0.069%
Standard cells                 41,622           41,668
Logic cells (sign-off's)       32,082           32,082
=============================  ===============  ===============

Synthesis gives 32,082 logic cells, 1,660 buffers and 539,629 um2
(621,648 um2 after scan-flop substitution), 50.17% starting utilization in
release 1.0's die. Run 015 gave other figures from an earlier synthesis;
the specification and README now give these.

Floorplan against release 1.0
-----------------------------

Commit ``e5c8b8e`` (release 1.0) was cloned and built with ``make gds`` in a
folder of its own; it built without error. Its final DEF and this run's
have the same DIEAREA, the same MD5 over the PINS section, the BLOCKAGES
section, the ROW and TRACKS lines, the placement lines of the eight macros,
and the 44,879 ROUTED and NEW lines of SPECIALNETS. ``make pin-table`` on
this run's two revisions wrote ``doc/pins.rst`` unchanged from release 1.0.

Not checked here
----------------

- The kit's extra DRC rules, which a whole run leaves out above 10,000
  cells. They run on this run's two GDS files with the drc check alone, in
  run 018.
- ``signoff run --release``, which run 018 makes from a clean checkout.
