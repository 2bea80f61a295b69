015 Bank clock gates and a tree built for power
===============================================

Release 1.0 measured 59.3 mW on the sign-off workload, against a new goal of
47.5 mW. Sign-off's per-instance power of its routed base, broken down by
``scripts/power_breakdown.py``, put half of it in the flops, and most of that
at the clock pins of registers that hold their value:

=============  ========  ========  ===================================================
Class          1.0       Cells     Note
=============  ========  ========  ===================================================
Flops          29.16 mW  5,631     Viterbi 1,703 flops 7.32 mW, loader 1.58, features
                                   1.48, sorter 0.83, control 0.51, results 0.35
Macros         13.98 mW  8         Per read and write, set by the algorithm
Clock tree     8.84 mW   1,309     31 levels, 775 leaves, 526 cells above them
Other logic    7.32 mW
Total          59.30 mW
=============  ========  ========  ===================================================

Bank gates
----------

Commit ``cdb173b`` puts 37 gates in front of the register banks listed in
the specification's bank table (2,569 flops, the Viterbi state, fetch, add and
minimum banks, the sorter, the port data, the feature read registers, the
loader, the control's settings and word, the result data and both crossings).
Each enable is the bank's own load condition. The first bench run failed
``test=ring``: ``BEST`` read 0000 after reset, because the bench starts with
the reset already low and the gated ``BEST`` register saw no edge in reset.
The gate of every bank with a reset is now also open in reset, and all ten
runs pass in two and four states, also with the gated clock monitor.
Synthesis gave 31,939 logic cells and 1,726 buffers, with the flops
unchanged at 5,629, and the die stays at release 1.0's outline (50.19%
starting utilization). (Correction from run 017: these figures came from a
synthesis before commit ``cdb173b``; the committed RTL, which later commits
did not change, gives 32,082 logic cells, 1,660 buffers, 539,629 um2 and
50.17%.) The synthesized netlist is equivalent to the RTL.

Clock tree
----------

With the release 1.0 tree settings the gates made the tree worse, because
the builder balanced every free branch against the nested Viterbi gates
behind the engine gate, with a buffer every 160 um. We built three trees
from the same placement (``4_1_cts``, after the hook's repairs), and routed
the one that the figures support:

=====================  ===========  ===========  ===========  ===========
Figure                 1.0 tree     160 um       Builder's    No insertion
                       (run 014)    buffers      distance     delay
=====================  ===========  ===========  ===========  ===========
Tree cells             1,301        1,720        1,172        1,094
Levels                 31           38           10           18
Latency at the tree    2.30-2.36    3.08-3.19    1.83-2.04    0.72-2.63
Hold buffers           781          597          382          1,360
Setup at the tree      met          met          +0.07 ns     +0.04 ns
Own estimate, total    60.15 mW     46.82 mW     46.39 mW     45.75 mW
Own estimate, tree     9.45 mW      6.41 mW      5.86 mW      5.06 mW
Own estimate, other    7.50 mW      7.71 mW      7.89 mW      8.09 mW
=====================  ===========  ===========  ===========  ===========

The estimates are ``make power-estimate`` at ``4_cts`` (workload on the
stage's netlist, placement-estimated wires), which read release 1.0 0.85 mW
above sign-off's routed figure, mostly in the tree.

Ignoring the gates' insertion delay gave the lightest tree, 0.6 mW below
the builder's own distance, but left 1.9 ns of skew, which hold repair paid
for with 1,360 buffers, and which the production ECO's 60 ps of hold
uncertainty and the port budgets, counted from the mean arrival, would have
to carry too. The builder's own distance gave the fewest levels and hold
buffers with a tree 0.55 mW lighter than 160 um buffers, so
``flow/config.mk`` no longer sets ``CTS_BUF_DISTANCE``.
Two hook changes came with it: each gate moves to the centre of its
registers before the tree is built, and a feature memory's clock pin may join
the leaf that drives its read register's gate. Without the second, the
macros were put on leaves up to 1,051 um away, with 0.87 ns of clock slew and
setup misses on the read registers.

Routed base
-----------

The routed base of this tree (flow variant ``lanes6_v1``, commit
``36c502e``), judged by sign-off's power and slack checks alone:

::

    PASS  slack        39 of 39 items passed, 127 s
    PASS  power        4 of 4 items passed, 283 s
    figures: power_mw=45.724 period_ns=8.138 setup_slack_ns=0.6242 hold_slack_ns=0.068439

=============  ========  ========  ========
Class          1.0       1.1       Change
=============  ========  ========  ========
Flops          29.16 mW  18.61 mW  -10.55
Macros         13.98 mW  13.98 mW  0.00
Clock tree     8.84 mW   5.46 mW   -3.38
Other logic    7.32 mW   7.67 mW   +0.35
Total          59.30 mW  45.72 mW  -13.58
=============  ========  ========  ========

By unit, the Viterbi unit fell from 7.32 to 0.66 mW, the sorter from 0.83 to
0.00, the loader from 1.58 to 0.26 and the features from 1.82 to 1.01 mW
(flops and macros). The lanes are unchanged at 35.3 mW, 77% of the total.
Setup at slow rose from +0.435 to +0.624 ns and hold at fast is +0.068 ns.
Other logic grew by the enable logic and the gates' own cells.

The production ECO on this base added 61 cells, resized 22 and moved 7
(0.16%), and hold buffers are 0.82% of the cell area.

Not checked here
----------------

- The whole sign-off runs of both revisions, in runs 016 and 017.
- The estimates of the three trees were made after the choice, with the
  estimate that came in the meantime. They agree with it.
