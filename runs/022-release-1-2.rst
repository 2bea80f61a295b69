022 Release 1.2
===============

We cloned commit ``22b402f`` into a fresh folder with an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--release``, so that the three whole
sign-off runs of ``make signoff`` were release runs: nothing may be open,
and the record check compares each run with ``runs/signoff.csv`` (run 021)
instead of renewing it. It started at 09:15 UTC and ended at 10:47 UTC, 92
minutes, with 8 cores for sign-off and 4 for the layout flow. Commit
``694e031`` then added ``signoff/draytonite_metal_extra.toml`` alone and was
pulled into the same clone, whose kept build served the extra DRC runs
below. Release 1.2 is that commit.

The layouts are bit for bit those of runs 020 and 021: the synthesized
netlist (MD5 ``3ff105ac``), the base ``6_final.def`` (``cb8c0058``), the
production ``draytonite.def`` (``5565127f``), the metal fix's
``draytonite.def`` (``ef5256cb``) and its synthesized netlist
(``c0bb3b9a``).

Verdicts
--------

::

    SIGNOFF PASS draytonite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS draytonite_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS draytonite_metal: 31 passed; not applicable: rebuilt, levels, faults
    metal checks: 6 passed, 0 failed
    10 passed, 0 failed

The lock check passed in each run, and the record check passed 16 of 16
figures in each. In the metal fix's run the frozen check found 0 changes in
``base_layers``, ports, pins, pin order, outline and clock tree. Its figure
``cells_added`` reads 2: the check counts only cells with a connected pin,
and the two spare tie-high cells that the fix connects had none in the
production layout. The component lists of the two DEF files are equal
(351,494 cells, none added, removed, resized or moved). The rtl check notes
476 of 19,377 compare points resting on random cycles under this version of
the sign-off command (470 in earlier runs).

Extra DRC rules
---------------

The kit's extra rules ran on the three final GDS files with the drc check
alone, each with its own ``--out`` and ``-j 8``, side by side::

    signoff run signoff/draytonite_extra.toml --only drc
    signoff run signoff/draytonite_eco_extra.toml --only drc
    signoff run signoff/draytonite_metal_extra.toml --only drc

They started at 09:37 UTC, once the three GDS files were written. Unlike
run 019, the three release runs and the own checks of ``make signoff`` ran
beside them until 10:47, and the three runs together started more decks
than the machine has cores. All three passed with no marker::

    PASS  drc          3 of 3 items passed, 12190 s    (base)
    PASS  drc          3 of 3 items passed, 11801 s    (production)
    PASS  drc          3 of 3 items passed, 11726 s    (metal fix)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

They took 3 hours 15 to 3 hours 23 minutes, against 3 hours 8 and 3 hours
11 minutes in run 019; the load beside them slowed them by about 10 minutes
and changed no result.

Figures
-------

=============================  ============  ============  ============
Figure                         Base          Production    Metal fix
=============================  ============  ============  ============
Power, workload                45.786 mW     45.786 mW     45.790 mW
Setup slack, slow              +1.159 ns     +1.159 ns     +1.159 ns
Hold slack, fast               +0.058 ns     +0.042 ns     +0.038 ns
Cell area                      695,800 um2   696,100 um2   696,100 um2
Wire length                    2,287,900 um  2,288,400 um  2,290,400 um
Word cycles, T = 128           12,328        12,328        12,328
=============================  ============  ============  ============

Not checked
-----------

The density rules, which need fill that the block leaves to the chip, and
the inside of the two SRAM macros, which the kit delivers. CI was not run
again on this commit; it passed on ``d656567`` (run 021), and ``694e031``
differs from it only in the records and the new extra DRC configuration.
