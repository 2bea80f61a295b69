028 Release 1.5
===============

Release 1.5 is commit ``a0557c9``. It changes the hand-off abstracts of all
five parts (run 027), adds the abstract check, the keep-out check of the
hand-off database and the chip trial to ``make signoff``, and takes the
grade's locked limits with the requirements' port budgets. No layout
changes.

Clean build
-----------

A fresh clone of ``a0557c9`` with an empty build folder ran::

    make signoff SIGNOFF_FLAGS=--release

It took 79 minutes 31 seconds on 8 sign-off threads and 4 flow threads and
ended ``18 passed, 0 failed``. The five release runs::

    SIGNOFF PASS draytonite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS draytonite_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS draytonite8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite8_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The grade's run read the new limits file. Its lock check found ``0 of 8
locked files are missing or changed``, and its input and output delay
checks of the func mode held at all three corners with the constraints'
3.3, 4.1 and 3.7 ns. Its figures are those of run 026: setup +0.223 ns at
slow, hold +0.044 ns at fast, 0.132% static drop and 79.13 mW.

The thirteen own steps all passed: the 6-lane checks, floorplan check, ECO
counts, final equivalence, production checks, spares, the metal fix's
checks, the derivative's six checks, the grade's nine checks, the grade's
fault cases, and three new steps.

- ``make handoff`` now checks every LEF against its GDS and every database's
  keep-out, and all five parts passed (``abstract: pass`` and ``odb:
  keep-out ... routing blockages on Metal1, Metal2, Metal3, Metal4, 0
  cells``).
- ``handoff-check-faults`` (missing LEF, cut SPEF, and the new database
  without its keep-out blockages)::

      missing_lef: FAIL  .../missing_lef/base/draytonite.lef is missing or empty
      short_spef: FAIL  13903 loaded drivers without parasitics in the slow SPEF, clkbuf_0__00564_/X first
      open_keepout: FAIL  routing blockages over the keep-out on {}, not on Metal1 to Metal4

- ``abstract-faults``: release 1.4's abstract, an open Metal2 wire and a
  moved pin each failed the abstract check.
- ``abstract-trial``::

      base: 2 nets routed, trial: 0 routing violations
      production: 2 nets routed, trial: 0 routing violations
      metal: 2 nets routed, trial: 0 routing violations
      draytonite8: 2 nets routed, trial: 0 routing violations
      draytonite8_fast: 2 nets routed, trial: 0 routing violations
      whole_outline: failed as expected, FAIL  trial: placement check: DPL-0033
      legalized: FAIL  trial: the monitor cell left the keep-out, as recorded for the detailed placer

The grade's abstract comparison with the derivative's read ``equal to
draytonite8's but for 682 lines of antenna figures and Metal5
obstructions``.

Against release 1.4
-------------------

Every file of the build was compared with release 1.4's clean build
(run 026):

=====================================  ============  =====================
File                                   MD5           Against release 1.4
=====================================  ============  =====================
Synthesized netlist, 6 lanes           ``3ff105ac``  same
Synthesized netlist, 8 lanes           ``a7ad65ae``  same
Base ``6_final.def``                   ``cb8c0058``  same
Production ``draytonite.def``          ``5565127f``  same
Metal fix ``draytonite.def``           ``ef5256cb``  same
Metal fix synthesized netlist          ``c0bb3b9a``  same
Derivative ``6_final.def``             ``0a1691ca``  same
Grade ``6_final.def``                  ``b6a84400``  same
Base routed netlist                    ``104cf937``  same
Production routed netlist              ``093d55f4``  same
Metal fix routed netlist               ``88f8c315``  same
Derivative routed netlist              ``7bf1cb27``  same
Grade routed netlist                   ``6df67c9d``  same
=====================================  ============  =====================

``scripts/gds_equal.py`` found each of the five final GDS files equal record
for record to release 1.4's (``GDS EQUAL PASS``). In the hand-off folders,
60 views are byte for byte those of release 1.4 (database, netlist, Liberty,
SPEF, SDC and timing reports of each part). The GDS copies differ only in
their stream dates. The LEF files differ, as listed in run 027, and
``abstract_whole.lef`` is new beside each: the layout tool's whole-outline
abstract, the abstract check's reference, equal byte for byte to release
1.4's ``draytonite.lef``. It is not a hand-off view.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ``2b55441`` (the release commit with its
records and documents) with an empty ``HOME`` passed 16 of 16 steps in 680
seconds. CI builds no routed layout and no hand-off view, so the abstract
check, its faults and the chip trial run in ``make signoff`` only.

Not run
-------

- The kit's extra DRC rules were not run again. The GDS files equal release
  1.4's record for record, so runs 022, 024 and 026 stand for them.
