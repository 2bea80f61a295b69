031 Release 1.6
===============

We cloned commit ``533f868`` into a fresh folder with an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--release``. It built all six parts,
their hand-off views and the whole sign-off of each with ``--release``, then
the own checks, in 89.7 minutes on 8 sign-off and 4 flow threads::

    SIGNOFF PASS draytonite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS draytonite_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS draytonite8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite8_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    20 passed, 1 failed

Every sign-off's lock check passed against the locked limits, and every
record check matched ``runs/signoff.csv``. The failed
step is ``fast-checks``, whose clock schedule on the grade's hand-off views
reads the feature memories' read clock slew over its target at slow::

    clock-schedule: slow u_features.u_bank0.u_macro A_CLK 0.925 ns, slew 0.449 ns, 64 read registers, lead 1.236 to 1.263 ns slew over 0.35
    clock-schedule: slow u_features.u_bank1.u_macro A_CLK 0.920 ns, slew 0.438 ns, 64 read registers, lead 1.212 to 1.282 ns slew over 0.35
    CLOCK SCHEDULE FAIL (2)

The views now carry sign-off's extraction of each corner (run 029), where
release 1.5's nominal views read 0.30 ns. The grade's layout stays as
released, sign-off's timing of the reads passes (+0.223 ns of setup), and
the step stays in the release as a listed miss. The other eight steps of
``fast-checks`` and every other own check passed, the compact part's 8 of 8
among them. The chip trial placed and routed a monitor cell in the square
for all six parts.

Released layouts
----------------

Every final DEF and netlist keeps run 028's MD5 sum, and every GDS equals
run 028's record for record (``scripts/gds_equal.py``):

=========================  ============  ============
View                       Run 028       Run 031
=========================  ============  ============
Synthesis, 6 and 8 lanes   ``3ff105ac``  ``3ff105ac``
                           ``a7ad65ae``  ``a7ad65ae``
Base DEF, netlist          ``cb8c0058``  ``cb8c0058``
                           ``104cf937``  ``104cf937``
Production DEF, netlist    ``5565127f``  ``5565127f``
                           ``093d55f4``  ``093d55f4``
Metal fix DEF, netlist     ``ef5256cb``  ``ef5256cb``
                           ``88f8c315``  ``88f8c315``
Derivative DEF, netlist    ``0a1691ca``  ``0a1691ca``
                           ``7bf1cb27``  ``7bf1cb27``
Grade DEF, netlist         ``b6a84400``  ``b6a84400``
                           ``6df67c9d``  ``6df67c9d``
=========================  ============  ============

In the hand-off folders of the five released parts the database, LEF,
netlist and whole-outline abstract are byte for byte run 028's, and the
GDS equals it record for record. These differ, as the notes state:

- both SPEF files, now at sign-off's corners
- both Liberty models and the four timing reports, which follow from them
- both written SDC files, only in the register named as ``-reference_pin``
  of the port delays, which is picked by clock arrival

Compact part
------------

The compact part's final DEF (``cb3e83c7``) and netlist (``d9dbeced``) are
those of run 030's layout B, and its GDS equals that GDS record for record,
so run 030's extra DRC holds for it. Its figures are run 030's: setup
+1.078 ns, hold +0.070 ns, 46.77 mW and 0.089% drop.

Not checked
-----------

- The kit's extra DRC rules were not rerun on the five released parts,
  whose GDS records are unchanged.

CI passed 17 of 17 steps in 698 seconds on ``a952ea1``, this record's
commit, from a fresh clone with an empty HOME.
