033 Release 1.7
===============

We cloned commit ``ee002a7`` into a fresh folder with an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--release``. It built all six parts,
their hand-off views and the whole sign-off of each with ``--release``, then
the own checks, in 90.7 minutes on 8 sign-off and 4 flow threads::

    SIGNOFF PASS draytonite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS draytonite_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS draytonite8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite8_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    21 passed, 0 failed

Every sign-off's lock check passed against the locked limits, and every
record check matched ``runs/signoff.csv``. ``make fast-checks`` passed 9 of
9, its clock schedule on the grade's hand-off views at both corners among
them::

    clock-schedule: slow u_features.u_bank0.u_macro A_CLK 0.817 ns, slew 0.037 ns, 64 read registers, lead 1.421 to 1.445 ns ok
    clock-schedule: slow u_features.u_bank1.u_macro A_CLK 0.852 ns, slew 0.038 ns, 64 read registers, lead 1.318 to 1.333 ns ok
    CLOCK SCHEDULE PASS
    clock-schedule: fast u_features.u_bank0.u_macro A_CLK 0.372 ns, slew 0.019 ns, 64 read registers, lead 0.593 to 0.609 ns ok
    clock-schedule: fast u_features.u_bank1.u_macro A_CLK 0.394 ns, slew 0.019 ns, 64 read registers, lead 0.547 to 0.561 ns ok
    CLOCK SCHEDULE PASS

The step that release 1.6's release run failed passes, so its row leaves
``signoff/pending``, which is now empty and removed.

Released layouts
----------------

The five parts that do not change keep run 031's views
(``scripts/gds_equal.py`` for the GDS files):

=========================  ============  ============
View                       Run 031       Run 033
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
Compact DEF, netlist       ``cb3e83c7``  ``cb3e83c7``
                           ``d9dbeced``  ``d9dbeced``
=========================  ============  ============

Their GDS files equal run 031's record for record, and every other view of
their hand-off folders (database, LEF, netlist, whole-outline abstract,
SPEF, Liberty, SDC and timing reports) is byte for byte run 031's.

The grade
---------

The grade's final DEF (``b6040fa6``) and netlist (``14ced51e``) are those
of run 032's layout B, its GDS equals that GDS record for record, and its
hand-off LEF, netlist, SPEF and Liberty views are byte for byte those of
run 032. Its release run read the figures of run 032's record: setup
+0.229 ns at slow, hold +0.064 ns at fast with 60 ps, 79.50 mW, 4,437 nJ a
word and 0.121% static drop.

Checks not in the release run
-----------------------------

The kit's extra DRC rules on the grade's GDS ran in their own folder
(``signoff run signoff/draytonite8_fast_extra.toml --only drc -j 6``) on
run 032's layout B, whose GDS the release run rebuilt record for record. It
passed in 7,161 s::

    PASS  drc          3 of 3 items passed, 7161 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    deck: ran 862 KLayout rules; drc_violations 0

The inputs' SHA-256 sums in its report (GDS ``e9a5b182``, DEF ``b123b3d6``)
are those of layout B. Density rules and the SRAM macros' insides stay
unchecked, as in every part.
