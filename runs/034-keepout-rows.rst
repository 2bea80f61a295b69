034 Rows at the keep-out
========================

``make keepout-gds`` failed on five of the six parts at release 1.7. The
row ends' NWell and pSD reached 0.21 um into the keep-out square in the
base, production and metal fix, 0.15 um in the derivative and 0.18 um in
the grade (review row C-2). We ended the rows of the base's and the 8-lane
outline 2.2 um short of the square (specification, section "Rows at the
keep-out", review rows K-1 to K-7), rebuilt the five parts, and made the
GDS check of all six parts a step of ``make signoff`` (``make
keepout-all``). The compact part keeps its layout. Every layout took two
to five minutes from the floorplan to GDS on 4 threads, and every sign-off
ran with ``--record`` on 8.

Clearance
---------

``scripts/cell_reach.py`` read the kit's 84 standard cells. NWell reaches
0.30 um past a side and 0.39 um past the top, pSD 0.30 and 0.18 um, Activ
0.15 um and the Metal1 rails 0.22 um. The first plan took 1.0 um, the side
reach plus the NWell space of one net (NW.b). The review showed that a chip
well of another net needs 1.8 um (NW.b1), so the clearance became 0.39 +
1.8 um, rounded to 2.2 um. The rows script cut 94 rows of the base and 104
of the 8-lane outline (103 beside the square and the row under its south
edge, whose top lay 1.89 um below it). ``make keepout-all`` on the final GDS
files::

    === keep-out of base
    keepout: NWell 2.190 um from the square, at least 1.800 um
    PASS  keepout: no shape in the square other than 276 shapes on Metal5, TopVia1, TopMetal1
    === keep-out of derivative
    keepout: NWell 2.250 um from the square, at least 1.800 um
    === keep-out of grade
    keepout: NWell 2.200 um from the square, at least 1.800 um
    === keep-out of compact
    PASS  keepout: no shape in the square other than 24 shapes on Metal5, TopVia1, TopMetal1
    faults: the clean copy passed and every faulted case failed the keep-out check

The production and metal fix GDS read as the base's. On the release 1.7
files the first version of the step, before the NWell space was added,
failed five of its seven steps. On the new base's GDS every faulted copy
fails, an NWell box 0.9 um outside the square among them, and the clean
copy passes.
The floorplan check's new fault case, a row three sites longer than the
cut, fails it too (``make check-floorplan-faults``, in CI).

Base
----

``signoff run signoff/draytonite.toml --record``: SIGNOFF PASS, 29 checks.

==========================  ============  ===================  ===================
Figure                      Target        Release 1.7 (033)    Release 1.8
==========================  ============  ===================  ===================
Setup slack, slow           0             +1.159 ns            +1.169 ns
Hold slack, fast, 40 ps     0             +0.058 ns            +0.006 ns
Workload power, typical     47.5 mW       45.79 mW             45.72 mW
Static drop, worst rail     2.5%          0.069%               0.070%
Hold buffers                -             0.99% (609)          0.94% (599)
Standard cells              -             42,338               42,364
Cell area                   -             695,804 um2          695,371 um2
Wire length                 -             2,287,870 um         2,297,535 um
Clock skew, clock slew      -             0.370 ns, 123 ps     0.313 ns, 101 ps
==========================  ============  ===================  ===================

The hold margin fell to 6 ps. The worst end is lane 5's model memory
B_ADDR[6] from the loader's mouth address register, whose library hold
time (0.321 ns) the two inverters on the net meet with 5.7 ps to spare. It
passes at the base's 40 ps. The production ECO then holds it at 60 ps.

Production and metal fix
------------------------

The unchanged ECO script ran on the new routed base in 35 s with no
change, in three rounds (39 cells changed in the first, 3 in the second,
none in the third). ``make eco-counts``::

    added                 22     0.05%
    removed                0     0.00%
    resized               20     0.05%
    moved                  5     0.01%
    added or moved        27     0.06%
    hold-share: share 0.95% against a limit of 8.00%

Its sign-off (SIGNOFF PASS, 30 checks) read the frozen table against the
new base with no change: logic, ports, pins, pin order, outline and clock
tree 0. The unchanged metal fix ran on the new production database in 25 s
and read SIGNOFF PASS (30 checks). ``make metal-layers`` against the new
production GDS::

    10/0    Metal2.drawing  ... differs, allowed
    19/0    Via1.drawing    ... differs, allowed
    ...
    67/0    Metal5.drawing  ... differs, allowed
    gds-layers: 8 layers differ, 25 of 33 layers equal
    GDS LAYERS PASS

Only Metal2 to Metal5 and Via1 to Via4 differ, and every base layer is
equal.

==========================  ============  ==================  ==================
Figure                      Target        Production          Metal fix
==========================  ============  ==================  ==================
Setup slack, slow           0             +1.170 ns           +1.164 ns
Hold slack, fast, 60 ps     0             +0.034 ns           +0.035 ns
Workload power              47.5 mW       45.72 mW            45.73 mW
Static drop                 2.5%          0.070%              0.070%
Hold buffers                under 8%      0.95% (605)         0.95% (605)
Cells added or moved        at most 4%    27, 0.06%           -
==========================  ============  ==================  ==================

Derivative
----------

SIGNOFF PASS (29 checks): setup +1.116 ns (release 1.7 +1.226), hold
+0.058 ns at 60 ps (+0.061), 65.83 mW (65.66), 4,409 nJ a word (4,398),
drop 0.077% (0.081%), hold buffers 1.29% (911, from 0.94%), 51,433 cells,
819,632 um2, clock skew 0.353 ns and slew 103 ps.

The grade
---------

The grade's trials are in the specification's section "New rows (release
1.8)". The first build, with lane 3's boxes found by query, stopped in the
scan stitch: no flop could end chain 4, so the stitch gained a fallback.
The fallback has run once, in a scratch build of that placement at the
first plan's 1.0 um clearance::

    scan: chain 4 ends on g_lane\[2\].u_lane.s5_first$_DFF_PP0_ from chain 6, which takes u_viterbi.g_state\[6\].advance\[0\]$_DFFE_PP_ in its place
    scan: 8 chains of 794 794 794 793 794 793 794 793 flops, 124 on the ring branch

The floorplan check did not run on that build. With the 2.2 um clearance
the grade's chains end without it.

The chosen layout has boxes at the east mouths of both tiers (lanes 3 and
6) and a second global route after the repairs, whose congestion report
ends::

    Total          2103252        372657           17.72%             0 /  0 /  0

``make fast-checks`` passed 9 of 9. Its clock schedule at slow::

    clock-schedule: slow core_clk insertion 1.884 ns mean, 1.768 to 2.033 ns over 6225 registers, spread 0.266 ns ok
    clock-schedule: slow u_features.u_bank0.u_macro A_CLK 0.744 ns, slew 0.036 ns, 64 read registers, lead 1.215 to 1.238 ns ok
    clock-schedule: slow u_features.u_bank1.u_macro A_CLK 0.769 ns, slew 0.038 ns, 64 read registers, lead 1.146 to 1.192 ns ok
    CLOCK SCHEDULE PASS

``signoff run signoff/draytonite8_fast.toml --record``::

    figures: ... power_mw=79.35 period_ns=6.781 setup_slack_ns=0.093302 hold_slack_ns=0.056707 ... word_energy_nj=4428.8
    SIGNOFF PASS draytonite8_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================================  ============  ==================  ==================
Figure                                Limit         Release 1.7 (033)   Release 1.8
====================================  ============  ==================  ==================
Setup slack, slow                     0             +0.229 ns           +0.093 ns
Hold slack, fast, 60 ps               0             +0.064 ns           +0.057 ns
Workload power, typical               (energy)      79.50 mW            79.35 mW
Energy a word                         4,780 nJ      4,437 nJ            4,429 nJ
Static drop, worst rail               2.5%          0.121%              0.142%
Hold buffers                          under 8%      1.01% (731)         1.13% (767)
Edges over the adjusted capacity      -             0                   0
Clock skew, clock slew                -             0.394 ns, 123 ps    0.356 ns, 103 ps
Cell area                             -             821,484 um2         820,056 um2
Feature A_CLK slew, slow (views)      0.35 ns       0.037, 0.038 ns     0.036, 0.038 ns
Feature leads, slow (views)           1.0 to 1.8    1.318 to 1.445 ns   1.146 to 1.238 ns
Spread of the arrivals, slow (views)  0.35 ns       0.280 ns            0.266 ns
====================================  ============  ==================  ==================

Setup fell by 136 ps. The grade passes, with the smallest setup margin of
the six parts.

The hand-off views read -0.002 ns of setup at slow on one recovery check
(``u_core_reset.second_stage`` to ``u_control.event_last_frame``), where
release 1.7's read +0.211 ns. No timing repair follows the second route, and
the flow's estimate fell from +0.10 to +0.08 ns across it (review row K-9).
The hand-off step reports that figure and does not fail on it.

Extra DRC
---------

The kit's extra rules ran once on each new GDS, each with ``--only drc -j
2`` in a folder of its own, beside the closure work. The base's (GDS
``05e3e195``) and the production's (``5b80945e``) passed with no marker in
9,438 and 9,370 s::

    PASS  drc          3 of 3 items passed, 9438 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The derivative's (GDS ``788e3976``), the metal fix's (``8e6fcbeb``) and the
grade's (``3ba203dd``) runs, started again after the disk filled (below),
had not ended when this record was written.

Disk
----

During the first extra DRC runs the disk filled. The production sign-off
then stopped in its coverage compile, the derivative's, grade's and metal
fix's extra DRC lost deck reports, and one trial could not write its
database. We removed old release clones, ran the production sign-off again
and started those three DRC runs again from the start.

Not checked
-----------

- No step fails on overflow that a second global route leaves. The count
  above is the route's console report (K-10).
- Each grade trial was built once.
- The mouth blockages' error cases were tried once each (lane 1 stops the
  floorplan).
- The compact part was rebuilt in the working build with the new scripts
  and kept its DEF (``cb3e83c7``) and netlist (``d9dbeced``).
