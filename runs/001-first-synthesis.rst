001 First synthesis and the lane count
======================================

The full RTL was synthesized at both lane counts from commit ``2665829``
with ``make synth LANES=8`` and ``make synth LANES=6`` (8 threads, about 20 s
each), and sign-off's ``size`` check was run on each netlist to read its
``logic_cells`` figure. The lane count goes to whichever logic-cell count is
nearer 31,000.

=============================  ==============  ==============
Figure                         8 lanes         6 lanes
=============================  ==============  ==============
logic_cells (sign-off)         37,600          **31,735**
synth_cells (sign-off)         39,441          33,340
Ties in the netlist            2               2
Buffers in the netlist         1,839           1,603
Flops                          6,349           5,629
Standard-cell area             621,892 um2     534,407 um2
After scan-flop substitution   714,157 um2     616,338 um2
Macro area                     1,070,338 um2   877,805 um2
=============================  ==============  ==============

Sign-off's report lines::

    pass cells: 37600 cells (at most 93000), buffers and ties aside; 62000 planned
    pass cells: 31735 cells (at most 93000), buffers and ties aside; 62000 planned

6 lanes are 735 cells from 31,000 and 8 lanes 6,600, so the design has 6
lanes and six model macros (eight macros in all). A 16-state word then takes
up to 96T + 80 cycles, 12,368 at T = 128, and a thousand such words take
100.7 ms. The locked goal ``bench_word_cycles`` of 8,272 is the 8-lane figure,
so it stands in ``signoff/pending`` with the measured figure.

Synthesis leaves one tie-high and one tie-low net (8,148 pins at 8 lanes,
among them the reset pins of 5,680 data flops that have no reset). The tie
count of the design review's estimate (DR-8) only appears after the layout
flow splits these nets to the fanout limit of 8, so the placed design gives
the real figure.

Outline
-------

``scripts/outline.py`` gives, at 50% of (core less keep-out):

=====================  =====================  =====================
Figure                 8 lanes                6 lanes
=====================  =====================  =====================
Die                    2,389.44 x 1,595.16    2,188.32 x 1,459.08
Core inset (x, y)      10.08, 11.34           10.08, 11.34
Keep-out side          398.79                 364.77
Utilization            49.92%                 49.99%
=====================  =====================  =====================

The 6-lane outline is too low for two tiers of facing pairs at a workable
channel density, which led to the revised floorplan (review items FR-1 to
FR-4 in ``doc/design_review.rst``).

Unchecked
---------

The synthesis timing estimate is not a placed figure: the worst path is the
lane's scale stage (``s3_square`` to ``s4_scale_*``), met by 0.03 ns in the
estimate. The first placement run gives the placed figure.
