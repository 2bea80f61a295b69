035 Status path faults and the layouts of release 1.9
======================================================

Two faults of release 1.8's RTL reached every part (review rows S-1 and
S-2). ``STATUS.ENGINE`` read 0 for the core cycle after ``feat_last``, and
a core reset of a few nanoseconds let the core reload the status
crossing's held data while the ring was still capturing it. The bench
written for the second found a third (S-3): a short core reset could make
the ring take a second acknowledge of the settings crossing for its next
word. We mended all three in ``rtl/engine_control.v`` and
``rtl/handshake_crossing.v`` (specification, section "Clocks, resets and
modes"), added two benches with three fault cases, and rebuilt all six
parts from commit ``504f0e9`` in an empty build folder, with every sign-off
run at ``--record`` on 8 threads and every layout on 4.

Cause and fix
-------------

- ENGINE came from the framing counters at the pin while the engine was
  idle. They clear at the edge that takes ``feat_last``, and the engine
  leaves idle a cycle later, from the input register. The completed beat
  waiting there now counts as capturing.
- After a reset of its sending side the crossing loaded again after two
  cycles of its own, while the receiving side could still capture a
  request that it had sampled before the reset. The sending side now waits
  ``SOURCE_SETTLE_CYCLES`` (32 core cycles for the status, 2 ring cycles
  for the settings).
- After a reset of its receiving side the crossing took a still-raised
  request again at once. The receiving side now neither captures nor
  acknowledges for ``DESTINATION_SETTLE_CYCLES`` (32 core cycles for the
  settings, 4 ring cycles for the status).

The mend adds 13 flops (5,642 registers in the 6-lane block, 6,362 in the
8-lane parts). The derivative's synthesis then gave a die 0.96 um wider
than its first layout's, over its die area goal, so the Makefile now holds
the 8-lane die as it holds the 6-lane one. The compact outline came out
the same (1,921.92 x 1,281.42 um, 65.32%).

Benches
-------

``make status-checks status-checks-faults`` (also in CI)::

    pass  engine_state  (252 ms)
        offered ENGINE went 1, 0, 2 in 0 of 264 scored utterances (0 cycles at 0 in all)
    pass  crossing_order  (167 ms)
        status crossing 0 order, 0 lead, 0 rate and 0 copy errors, least lead 80.075 ns
        settings crossing 0 order, 0 lead, 0 rate and 0 copy errors, least lead 16.277 ns
        status copy renewed at most 11 ring cycles after a core release, settings copy at most 8 after a ring release
    fails as expected  engine_state_gap  (engine_state, 395 ms)
        BENCH FAIL: 270 errors, ENGINE read idle between capturing and scoring in 264 of 264 utterances
    fails as expected  crossing_reload  (crossing_order, 236 ms)
        BENCH FAIL: 3672 errors, status crossing 3640 order, 3 lead, 14 rate and 0 copy errors, least lead 0.285 ns
    fails as expected  crossing_recapture  (crossing_order, 217 ms)
        BENCH FAIL: 16 errors, settings crossing 0 order, 0 lead, 16 rate and 0 copy errors, least lead 16.277 ns

``engine_state_gap`` and ``crossing_reload`` put back release 1.8's
``engine_control.v`` and its crossing. On it the ring reads went 1, 0, 2 in
6 of 264 utterances, and the status crossing captured up to 250 times in
20 us instead of 84. ``crossing_recapture`` removes only the wait after a
receiving-side reset. The first version of the crossing bench expected a
capture exactly two edges after the sample and failed on the mended RTL
for that reason alone (1,368 errors, all of captures after the new wait or
of requests dropped during it), so its order check now reads the rule: no
change of the held word from the start of the sampling of a request to its
capture. The engine state bench runs the 6-lane top only. The locked bench
passes its ten runs on the RTL.

The first layouts of the day were made with the first mend alone (before
S-3) and stopped after the base's sign-off (SIGNOFF PASS), since the RTL
changed again.

Sign-off
--------

All six read SIGNOFF PASS. Against release 1.8 (run 034, compact run 030):

==============================  ===================  ===================
Figure                          Release 1.8          Release 1.9
==============================  ===================  ===================
Base setup, slow                +1.169 ns            +0.908 ns
Base hold, fast, 40 ps          +0.006 ns            +0.045 ns
Base power, typical             45.72 mW             45.56 mW
Base static drop                0.070%               0.096%
Base hold buffers               0.94% (599)          0.82% (480)
Base cells, area                42,364, 695,371 um2  42,624, 696,664 um2
Production setup, hold 60 ps    +1.170, +0.034 ns    +0.908, +0.040 ns
Metal fix setup, hold 60 ps     +1.164, +0.035 ns    +0.908, +0.040 ns
Derivative setup, hold          +1.116, +0.058 ns    +1.100, +0.054 ns
Derivative power, energy        65.83 mW, 4,409 nJ   65.78 mW, 4,406 nJ
Derivative hold buffers         1.29%                1.18% (803)
Grade setup, hold               +0.093, +0.057 ns    +0.275, +0.063 ns
Grade power, energy             79.35 mW, 4,429 nJ   79.01 mW, 4,410 nJ
Grade hold buffers              1.13%                1.03% (699)
Compact setup, hold             +1.078, +0.070 ns    +1.188, +0.077 ns
Compact power                   46.77 mW             46.30 mW
Compact hold buffers            1.95%                1.49% (1,158)
==============================  ===================  ===================

The base's worst setup end is now the sorter's compare
(``u_viterbi.score[0]`` to ``u_sorter.g_rank[1].entry_score[11]``). Its
worst hold end is lane 5's model memory B_DIN[30] from the loader's mouth
data register (+0.045 ns), where release 1.8 had B_ADDR[6] of the same
macro at +0.006 ns. The derivative's clock
skew figure rose from 0.353 to 0.633 ns, inside sign-off's limits. Its
cause was not looked into. By the main bench alone mutants reach 100.0%
(all) and 95.0% (control) in the 6-lane parts and 96.7% and 90.0% in the
8-lane parts, as at release 1.8.

The production ECO ran unchanged on the new base in three rounds (64 cells
changed in the first, 1 in the second, none in the third). ``make
eco-counts``::

    added                 41     0.10%
    removed                0     0.00%
    resized               24     0.06%
    moved                  7     0.02%
    added or moved        48     0.11%
    hold-share: share 0.82% against a limit of 8.00%

The frozen table passed (6 of 6). The metal fix ran unchanged on the new
production database, with its RTL patch regenerated on the new context, and
``make metal-layers`` passed: only Metal2 to Metal5 and Via1 to Via4
differ from the production GDS.

Global route ended with 1 edge over the adjusted capacity in the base, 5
in the derivative, none in the grade and 197 in the compact part (55 in
run 030), all with free tracks. Detailed routing left no violation in any
part. ``make keepout-all`` passed on all six GDS files (NWell 2.19 um from
the square in the 6-lane parts and 2.22 um in the 8-lane ones). The
grade's ``make fast-checks`` passed 9 of 9, with a spread of 0.215 ns and
feature memory leads of 1.365 to 1.392 and 1.419 to 1.434 ns.

Own checks
----------

``make signoff`` counted 21 steps passed and 1 failed. The failed step was
``derivative-checks``: global placement left two flops of lane 3 across
the keep-out's edge, which legalization moved out::

    FAIL  instance g_lane\[3\].u_lane.s4_scale_high\[19\]$_DFF_P_ lies in the keep-out
    FAIL  instance g_lane\[3\].u_lane.s4_scale_high\[20\]$_DFF_P_ lies in the keep-out

Its floorplan check now reads the legalized placement, as the grade's and
the compact part's do, and ``make derivative-checks`` then passed 6 of 6.
The status path benches were added to ``make signoff`` after this run
began, so they ran beside it (above).

Not run here
------------

The kit's extra DRC rules on the new base, derivative and grade GDS ran on
2 threads each and passed (recorded with run 036). The
compact part's, production's and metal fix's were not run.
