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

Progress
--------

The main decks and the extra decks 1, 2, 3 and 5 had ended in both runs by
03:53 UTC with no marker. The extra decks 0 (194 rules) and 4 (LU.c and
LU.c1, latch-up) were still running when this record was first written;
their result is added below when they end.

=======================  ==========================  ========  ========
Deck                     Rules                       Base      Production
=======================  ==========================  ========  ========
Front end, back end,     main rules                  0         0
wells
Extra 1, 2, 3            LU.a, LU.d, LU.d1           0         0
Extra 5                  93 rules                    0         0
Extra 0                  194 rules                   running   running
Extra 4                  LU.c, LU.c1                 running   running
=======================  ==========================  ========  ========

Logic by region
---------------

The rebuilt base also served the spare cell plan. A query of its routed
database summed the standard-cell area by cell centre over the regions of
the floorplan (the boxes of ``flow/spare_cells.tcl``, measured here on the
halo edges), which the specification's table of spare clusters quotes:
west column 12,267 um2, spine 51,645, east column 157,628, lower west
76,637, lower east 130,827, west pair channel 118,023, east pair channel
112,232, west band 8,308 and east band 16,286 um2, 683,853 um2 in all.
