009 Extra DRC rules on both final GDS files
===========================================

Whole sign-off runs leave the kit's extra DRC rules out above 10,000 cells,
as a release does, and in run 004 two of their decks had run for 75 minutes
without an end. We ran them once on the final GDS of each revision, with the
drc check alone (``--only drc``), from two configurations that name the same
files as the whole runs and set ``[decks] extra_rules = true`` and
``patience = 8`` (``signoff/draytonite_extra.toml``,
``signoff/draytonite_eco_extra.toml``). Both runs started at 15:19 UTC, with
the configurations that commit ``260bfbc`` holds, on the GDS files that runs
013 and 014 later rebuilt bit for bit, side by side with the other work of
the day.

Result
------

The main decks and the extra decks run as separate KLayout jobs, the extra
ones flat on one core each. The times are those of the base run, and the
production run's were within two minutes of them. The main decks ran in
tiles, after the check had held the GDS to the database.

==============================  =========================  ========  =========
Deck                            Rules                      Markers   Time
==============================  =========================  ========  =========
Front end, back end, wells      main rules                 0         8 to 12 min
Extra 1, 2, 3                   LU.a, LU.d, LU.d1          0         20 to 22 min
Extra 5                         93 rules (slots and more)  0         11 min
Extra 0                         194 rules (wells, active,  0         2 h 14 min
                                gate, implants, fill and
                                more)
Extra 4                         LU.c, LU.c1 (latch-up)     0         3 h 06 min
==============================  =========================  ========  =========

Both runs passed, with no marker from any deck::

    PASS  drc          3 of 3 items passed, 11616 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  drc          3 of 3 items passed, 11501 s

The base run took 3 hours 14 minutes of wall time and the production run 3
hours 12 minutes, each with a peak of 3.9 GB. The latch-up deck of LU.c and
LU.c1 alone took 3 hours 6 minutes, so it sets the time of a run with the
extra rules. Nothing needed a fix.

Unchecked
---------

- The density rules, which need fill that the block leaves to the chip.
