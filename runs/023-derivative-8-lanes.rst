023 The 8-lane derivative
=========================

We built the 8-lane derivative (``draytonite8``) with the flow scripts of
release 1.2, driven by ``LANES`` = 8, judged each layout at placement and
global route, had the specification's chapter reviewed, and signed it off
under ``signoff/draytonite8.limits.toml``. The layout flow took under a
minute a layout on 4 cores, so every change below was a full rebuild from
synthesis.

Synthesis and outline
---------------------

Release 1.2's base RTL synthesized with ``LANES`` = 8 gives 38,003 logic
cells, 6,349 registers and 625,902 um2 of standard cells (718,335 um2 after
scan-flop substitution). ``scripts/outline.py`` sizes it at 49.98% to a die of
2,391.84 x 1,595.16 um (3,815,368 um2, the goal) with a keep-out of 398.79
um. The synthesized netlist's MD5 is ``a7ad65ae``. The equivalence proof of
the synthesized netlist against the RTL passed, as did those of the placed
(``3_3_place_gp``) and routed netlists.

First layout
------------

The plan's 8-lane branch put the pairs in two tiers of 325 um channels (the
stack would allow 339 um). Global route reported no overflow after repair
and a worst slack of +0.90 ns (setup) and +0.08 ns (hold) at global route.
The congestion report before repair listed a few vertical edges at x 1,692
to 1,764 um, at the east macros' edge, each one track over, and the reroute
after repair cleared them. The placement picture showed the lanes in their
channels and the Viterbi unit in the east column. We routed it.

Sign-off's timing, layout and logic groups passed but one check::

    FAIL  crossings    5 of 6 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry:
            u_ring.control[5] (ring_clk) to scan_out[0] (core_clk)

Chain 0's last flop had no reset, and the stitch moved the nearest flop with
a reset to its end, which was a ring register. ``scan_out`` is timed on
``core_clk``, so that made a crossing in the functional mode. The chains
must now end on a flop of the core tree (``flow/scan_stitch.tcl``), and
chain 0 ends on ``u_core_reset.second_stage``. The 6-lane chains already met
the new rule, so their layouts did not change.

Spare clusters by region
------------------------

The spare regions of the derivative are the west column, the spine, the
east column below the keep-out, its strip beside the keep-out, the four
pair channels and the two halves of the band, with counts from
``scripts/region_areas.py`` on the routed layout. The first layout placed
15 clusters below the keep-out and one in the strip. The review (D8-6) found
that the strip holds 28,312 um2, two clusters by the rule, so the strip
became a region with a count of its own: two in the derivative and, as
before, one in the 6-lane block. The final layout has 51 clusters, 765
cells, 11,104 um2 (1.36% of the cell area), and no cell lies farther than
416 um (x plus y) from a cluster.

Review
------

The chapter was reviewed after the first layout against the specification
and its plan alone. Ten findings became rows D8-1 to D8-10 of
``doc/design_review.rst``. Only D8-6 changed the layout. The others
corrected the chapter: the SRAM input pins are the binding hold ends at both
corners, the energy estimate is about 4,250 nJ, the loader stands between
the four channel mouths and not in the west column, and the chain lengths,
clock gates by clock, column positions and the stream-bound word rate below
T = 8 were restated.

Sign-off
--------

The whole run with ``--record`` on the final layout (final DEF MD5
``0a1691ca``, GDS written from it) passed::

    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 94 (control): .../rtl/viterbi.v:164: u_viterbi.add_valid is never reset
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 625 of 22155 compare points rest on 20000 random cycles
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS draytonite8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ==============  ==================
Figure                             Limit           Run 023
=================================  ==============  ==================
``bench_word_cycles``              8,272           8,230
``die_area_um2``                   3,815,368       3,815,367
``word_energy_nj``                 4,780           4,398
Workload power, typical            (energy goal)   65.66 mW
Setup slack, slow                  0               +1.226 ns
Hold slack, fast, 60 ps            0               +0.061 ns
Static drop, worst rail            2.5%            0.081%
Clock skew, clock slew             -               0.331 ns, 105 ps
Cell area, utilization             -               811,810 um2, 50.47%
Hold buffers (``hold*``)           under 8%        0.94% (696 cells)
=================================  ==============  ==================

The broadcast's worst path to the farthest lane, from the broadcast
register to lane 7's input register, read on sign-off's slow parasitics
with the production SDC (5% OCV, 0.25 ns uncertainty)::

    0.371    2.247 ^ u_features.broadcast[10]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
    0.272    2.519 ^ rebuffer17338/X (sg13g2_buf_4)
    0.279    2.798 v rebuffer11292/Y (sg13g2_inv_2)
    0.256    3.054 ^ rebuffer11290/Y (sg13g2_inv_4)
    0.321    3.375 v rebuffer11296/Y (sg13g2_inv_2)
    0.319    3.694 ^ rebuffer11289/Y (sg13g2_inv_2)
             3.708 ^ g_lane[7].u_lane.s0_feature[10]$_DFF_P_/D
             5.556   slack (MET)

A thousand 16-state words at T = 128 take 8,230,000 cycles, 67.0 ms. The
625 compare points that the rtl check leaves to random cycles are the lane
square stage's, as in the 6-lane block. The project's own proof of the
synthesized, placed and routed netlists against the RTL covers them.

Own checks
----------

``make derivative-checks`` on the final layout ran six steps and passed
all of them: the floorplan check (utilization, keep-out, pin sides, macro
orientation and facing pairs, chains, layers), the three equivalence
proofs, the four-state reset check on the RTL, synthesized and routed
netlists, scan shift through the eight chains of the routed netlist (793 or
794 flops), the hold-buffer share and the spare cells by kind and region.
The bench patch's own faults (``make bench-derivative-faults``) both failed
their runs as they must, and so did the floorplan check's faulted copies of
the derivative's placed layout (``make check-floorplan-faults LANES=8``): a
flipped model macro, a feature pin moved along the keep-out, a broken chain
and a spare flop in a chain.

The clock tree's figures: sign-off reads 0.331 ns of skew and a worst clock
transition of 105 ps. The hand-off views (``make handoff``) give the
``core_clk`` insertion delay at its 6,225 registers as 1.774 ns on average
at slow (1.657 to 1.890 ns) and 0.783 ns at fast (0.736 to 0.837 ns), and
``ring_clk``'s at 1.013 ns and 0.438 ns. Release 1.2's 6-lane base has
1.953 ns and 0.840 ns for ``core_clk``.

The 6-lane layouts
------------------

Each flow change above was followed by a rebuild of the 6-lane base, the
production ECO and the metal fix. Their MD5 sums equal run 022's every time:

===================================  ============
File                                 MD5
===================================  ============
Synthesized netlist                  ``3ff105ac``
Base ``6_final.def``                 ``cb8c0058``
Production ``draytonite.def``        ``5565127f``
Metal fix ``draytonite.def``         ``ef5256cb``
Metal fix synthesized netlist        ``c0bb3b9a``
===================================  ============

Not run here
------------

The kit's extra DRC rules on the derivative's GDS started at 15:23 UTC with
``signoff/draytonite8_extra.toml`` and ``--only drc`` in a folder of their
own, and are recorded with the release run (run 024). The capture patterns
of the derivative are not generated, as for the other revisions.
