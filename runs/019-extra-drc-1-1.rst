019 Extra DRC rules on release 1.1
==================================

Run 018 left the kit's extra DRC rules unchecked on release 1.1: run beside
the release run, they had not finished after 4 hours 32 minutes. We built
release 1.1 again from its commit ``0db33fe`` in a folder of its own (a fresh
clone with an empty build folder, ``make synth gds eco-gds``, 4 minutes) and
ran both configurations with the DRC check alone, each with its own
``--out``, side by side::

    signoff run signoff/draytonite_extra.toml --only drc --out .../draytonite_extra
    signoff run signoff/draytonite_eco_extra.toml --only drc --out .../draytonite_eco_extra

The rebuilt layouts are those of release 1.1: the synthesized netlist (MD5
``746963f7``), the base ``6_final.def`` (``d582567c``) and the production
``draytonite.def`` (``54d039df``) have the checksums of runs 017 and 018.

Both runs started at 02:57 UTC. Until 04:06 only the writing of the
release 1.2 plan, short layout runs at 4 threads and sign-off runs of
single checks ran beside them. From 04:06 the whole sign-off runs of
release 1.2's layouts ran beside them, one at a time at 6 threads.

Result
------

Both runs passed, with no marker from any deck::

    PASS  drc          3 of 3 items passed, 11309 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  drc          3 of 3 items passed, 11462 s

The base run took 3 hours 8 minutes and the production run 3 hours 11
minutes, ending at 06:05 and 06:08 UTC. The decks kept release 1.0's times
(run 009), so the runs beside them did not slow them measurably:

=========================  ======================  =======  ==============  ============
Deck                       Rules                   Markers  Ended           Time
=========================  ======================  =======  ==============  ============
Extra 1, 2, 3              LU.a, LU.d, LU.d1       0        03:21 to 03:38  19 to 36 min
Extra 5                    93 rules                0        03:31 to 03:32  9 min
Wells, front and back end  main rules              0        03:42 to 03:53  11 to 12 min
Extra 0                    194 rules               0        05:14 to 05:15  2 h 12 min
Extra 4                    LU.c, LU.c1 (latch-up)  0        06:05 to 06:08  3 h 03 min
=========================  ======================  =======  ==============  ============

The times of the extra decks count from 03:02, when the check had written
the GDS it checks; each ran flat on one core. Release 1.1's GDS files are
therefore clean under the kit's extra rules as well. Unchecked, as in run
009: the density rules, which need fill that the block leaves to the chip,
and the inside of the two SRAM macros, which the kit delivers.

Logic by region
---------------

The rebuilt base also served the spare cell plan. A query of its routed
database summed the standard-cell area by cell centre over the regions of
the floorplan (the boxes of ``flow/spare_cells.tcl``, measured here on the
halo edges), which the specification's table of spare clusters quotes:
west column 12,267 um2, spine 51,645, east column 157,628, lower west
76,637, lower east 130,827, west pair channel 118,023, east pair channel
112,232, west band 8,308 and east band 16,286 um2, 683,853 um2 in all.
