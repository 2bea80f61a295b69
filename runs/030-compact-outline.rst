030 The compact outline
=======================

We built ``draytonite_compact``, the released base's synthesized netlist
(MD5 ``3ff105ac``) in an outline sized for 65% starting utilization, with
the plan of the specification's chapter "The compact outline" in
``flow/plan_compact.tcl`` and the production constraints. The chapter was
derived with the first placement and written out while the first layouts
ran, and its review came after the second layout (below). Each layout took
under three minutes from the floorplan to GDS on 4 cores. Two layouts were
made, and the second is the part.

Outline and placement
---------------------

``scripts/outline.py`` rounded the core up at first, which gave 1,926.24 x
1,285.2 um and 64.93%, under the floor. With ``--at-least`` it rounds down
to 333 rows and 3,962 sites: 1,921.92 x 1,281.42 um, 2,462,787 um2 and
65.27%.

The first placement failed in the spare cell step (``spares: no room for
cluster 1 of band_w``). The macro placer had covered the band with two soft
blockages, split at its middle, because the west feature macro and the
lower west model macro both start at x 25.44 um. The base's band has none,
since its macros do not line up. The tapcell step now removes soft
blockages that lie inside the band, and the next placement passed its
check. The floorplan check on the legalized placement reads:

::

    utilization 68.0 % (cells 685056 um2, macros 877805 um2, free core 2297942 um2)
    channel of lanes 0 and 1: 135864 um2 of cells in 209879 um2 of rows, 64.7 %
    channel of lanes 2 and 3: 131892 um2 of cells in 209879 um2 of rows, 62.8 %
    region of lane 4: 67022 um2 of cells in 106268 um2 of rows, 63.1 %
    region of lane 5: 66828 um2 of cells in 106268 um2 of rows, 62.9 %

Global placement leaves a few cells across the keep-out's edge (nine on
the first placement), which legalization moves out, so the check reads the
legalized placement, as for the 147.456 MHz grade.

Layout A: spares and hold margin of the base
--------------------------------------------

The first global route began with 8,191 tracks over on 5,369 edges and
ended at 139 tracks on 96 edges, 120 of them on Metal2. The tightest area
was the spine just below the upper pair's macros (x 821 to 850 um, y 749
to 778 um, 92% of what detailed routing can fill), where all the north to
south wiring of the north regions, the feature port and the tree passes
between two macros. After repair 77 edges stood over the adjusted capacity
by 78 tracks, all with free tracks, and the flow read +0.94 ns of setup.
Detailed routing ended with no violation, and sign-off passed every check
but the record with setup +0.931 ns and hold +0.008 ns::

    hold_slack_func_fast_1p32V_m40C_ns 0.007928
    0.0079 Startpoint: g_lane[1].u_lane.issue_address[1]$_DFF_P_ Endpoint: g_lane[1].u_model_mem.u_macro

The worst hold end was lane 1's model memory address, 0.09 ns under the
flow's margin of 0.1 ns, because sign-off takes 12% less wire capacitance
at fast than the flow's nominal extraction (run 029). The spare clusters
had been estimated before any layout (38). Counted on this routed layout
by the base's rule, the east column asked for 10 instead of 11 and each
pair channel for 8 instead of 6.

Layout B: the part
------------------

The second layout takes the 41 clusters of that count and a flow hold
margin of 0.15 ns for this part alone. Global route ended with 55 edges
over the adjusted capacity by 63 tracks, all with free tracks, and
detailed routing with no violation. Sign-off (``signoff run
signoff/draytonite_compact.toml --record``) reads SIGNOFF PASS, 29 checks
passed.

==============================  ============  ============
Figure                          Layout A      Layout B
==============================  ============  ============
Spare clusters                  38            41
Flow hold margin                0.1 ns        0.15 ns
Edges over adjusted capacity    77 (78)       55 (63)
Detailed route violations       0             0
Setup slack, slow               +0.931        +1.078
Hold slack, fast                +0.008        +0.070
Hold slack, slow                +0.142        +0.183
Workload power                  46.64 mW      46.77 mW
Static drop, worst rail         0.118%        0.089%
Clock skew (sign-off)           0.209 ns      0.244 ns
Standard-cell area              707,353 um2   711,925 um2
Verdict                         record only   SIGNOFF PASS
==============================  ============  ============

The own checks of layout B (``make compact-checks``) pass 8 of 8. The hold
buffers are 1.95% of the cell area (1,422 cells, 13,893 um2). The tree's
core registers arrive at 1.842 to 2.099 ns at slow (spread 0.256 ns) and
0.761 to 0.896 ns at fast. The feature memories' read clocks lead by
0.720 to 0.779 ns at slow with a slew of 0.271 ns at most, and the model
memories' by -0.011 to 0.081 ns. The GDS has no shape in the square but 24
on TopMetal1 (16 straps and 8 pins). ``make compact-faults`` shows each
faulted input failing its check.

.. image:: layout_compact.png
   :width: 480
   :alt: Routed layout of the compact part

Review
------

The chapter's review (rows C-R1 to C-R6 of ``doc/design_review.rst``)
found six faults in the text and none in the layout's sign-off. The
feature port's skid registers stand in the band, about 1,000 um from the
north pins, so the crossing lies inside the 3.3 ns port budget (+1.465 ns
at slow) and not in a cycle of its own. The broadcast figures joined two
paths, and the worst one (bit 0 to lane 3) has +4.145 ns. The VSS feed
points are on 25 straps. The east column also holds 260 registers of lanes
2 and 3, and keeps one spare cluster more than its final area asks. We
corrected the chapter and kept the layout.

Extra DRC
---------

The kit's extra rules ran once on layout B's GDS (MD5 ``4ca476d6``) with
``signoff run signoff/draytonite_compact_extra.toml --only drc -j 6`` in 26
minutes::

    PASS  drc          3 of 3 items passed, 1560 s
    deck: ran 862 KLayout rules; drc_violations 0

Not checked
-----------

- Density rules and the inside of the SRAM macros, as in the other parts.
- No register placement holds the feature port at its pins, and no check
  measures the distance from a port pin to its register.
- The spare cell counts were not recounted after the second layout, apart
  from the review's count.
