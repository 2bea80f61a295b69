010 Gated clock checks in the testbench
=======================================

Review finding R-1 showed that no run looked at the gated clocks. Four
mutants that hold a lane gate or the engine gate open (seed 2: 12, 28, 108,
seed 3: 102) had been set aside in ``runs/003-bench-mutants.rst`` as power
only, and the seed-2 draw stood at 25 of 30 against a bar of 26. Stopping the
idle lanes and the idle engine is a stated function of the block, so we added
checks for it to the testbench, written from the sections "Clock gating",
"Lanes and passes", "Per-word preload" and "Viterbi unit" of the
specification. The RTL and the draw were not changed.

Checks
------

``tb/gating_monitor.sv`` binds a small monitor into every sg13g2_slgcp_1,
the cell inside the ``clock_gate`` wrapper. It takes the lane number, or the
engine, from its own instance path and keeps the edges of its gated clock in
a package as runs of consecutive core cycles. The bench itself names nothing
inside ``dut``. The bind goes into the cell rather than the wrapper, because
the mutant check simulates a flattened copy of the RTL in which ``clock_gate``
no longer exists while the cell and its instance name do. The mutated
benches report their gated clock checks in every run. The bind now stands in
a file of its own, which only an extra bench loads (see "Design check"
below).

The testbench checks each scored utterance when its first result beat is
offered, and the idle stretch after it when the next ``feat_last`` is taken,
at a core reset or at the end of the run. It takes the first read of each
word from lane 0, which is live in every word, and derives every pass from
it. The rules and their margins are in the specification's section
"Verification". In short, a live pass must have a lane edge in every cycle
from one cycle before its first read until 8 cycles after its last (the
DR-5 case), and no lane may have an edge outside its live passes. The engine
must run through each word and stop between words, and no gated clock may run
from the first result beat to the next ``feat_last``. With ``CTRL.GATE`` at 0
every gated clock must run in every cycle.

The gating run now scores N = 9 as well. With 6 lanes this gives lanes 3 to 5
a state in the first pass and none in the second, which is the case of DR-5,
while N = 12 leaves every lane idle in the third pass. Over the ten runs the
bench checks 78 scored stretches (63 with ``CTRL.GATE`` at 1) and 340 idle
ones. The gating run's first stretch shows how closely the RTL follows the
schedule: lane 0 opens at cycle 985, one cycle before the first read, and
stays open to 1383, exactly 8 cycles after the last read of the word's 390.

Results
-------

Each draw ran with ``signoff run signoff/draytonite.toml --only mutants``
(the default draw together with ``bench`` and ``coverage``). The figures
before are those of run 003, from the same RTL and the bench before this
change.

=========  ===================  ===================  ===================  ===================
Draw       All, before          All, after           Control, before      Control, after
=========  ===================  ===================  ===================  ===================
default    30 of 30             30 of 30             19 of 20 (1 aside)   19 of 20 (1 aside)
seed 2     25 of 30 (fails)     **27 of 30**         18 of 20 (2 proved)  **19 of 20** (2 proved)
seed 3     28 of 30 (1 proved)  **29 of 30**         15 of 20 (2 proved)  **17 of 20** (2 proved)
=========  ===================  ===================  ===================  ===================

All three draws now pass both bars (85% of all, 70% of control). Besides the
four gate enables, the checks caught two mutants that change only which
lanes are live, because either opens a lane gate in a pass that should be
idle:

- Bit 2 of ``pass_first_state`` stuck at 0 (seed 3, 0) puts the first
  state of pass 1 at 2 instead of 6 and of pass 2 at 8 instead of 12. Lanes
  whose state is then below N open in passes that should be idle, such as
  lanes 0 to 3 in the third pass of N = 12. The extra sums fall on states at
  or above N, so the scores stay right.
- ``fetch_valid`` of lane 1 stuck at 1 (seed 3, 96) holds that lane's gate
  open in every cycle.

The first line of each of these mutant runs (all caught in ``test=test_mode``)::

    seed 2, 12   lane 1 clock has an edge in cycle 259 outside every live pass (cycles 259 to 643)
    seed 2, 28   lane 0 clock has an edge in cycle 341 outside every live pass (cycles 341 to 360)
    seed 2, 108  lane 0 clock has an edge in cycle 341 outside every live pass (cycles 341 to 360)
    seed 3, 102  engine clock has 383 edges between feat_last and the first preload, where only the sorter clear may be
    seed 3, 0    lane 0 clock has an edge in cycle 726 outside every live pass (cycles 726 to 745)
    seed 3, 96   lane 1 clock has an edge in cycle 259 outside every live pass (cycles 259 to 643)

The bench passes in sign-off's bench check in 2.5 s of simulation over the
ten runs (2.9 s before), and coverage stays at 581 of 581 lines and 256 of
256 branches. Sign-off's gate-level check (``--only gatesim``, on the
synthesized and final netlists of runs 007 and 008 without a rebuild) passes
20 of 20 items, with the gated clock checks off there for the reason given
below.

Seen to fail
------------

Each kind of check was run once on a copy of the RTL with one fault, under
``build/r1``, through ``tb/bench.mk``. Every run failed. The first lines of
the gating run:

- Lane 1's gate enable tied to 1::

    lane 1 clock has an edge in cycle 468 outside every live pass (cycles 468 to 984)
    lane 1 clock has an edge in cycle 3603 while the engine is idle (cycles 3603 to 3877)

- The engine's gate enable tied to 1::

    engine clock has 515 edges between feat_last and the first preload, where only the sorter clear may be
    engine clock has an edge in cycle 3058 while no word is scored (cycles 3058 to 3177)

- ``s5_valid`` left out of the lane enable, so that a gate closes one cycle
  before b is stored. Lanes 4 and 5 have a state in pass 1 and none in pass
  2 at N = 16, as lane 5 had at N = 12 with 8 lanes in DR-5::

    lane 4 clock has no edge in cycle 1063 while pass 1 of frame 0 of word 0 is in flight (cycles 1023 to 1063)
    result beat 0: got rank 0 word 0003 score 000f7949, expected rank 0 word 0003 score 000faea2

The mutant runs above show the same checks failing on sign-off's own
mutants, and each can be repeated with its ``mutants/runs/NUMBER.log.cmd``.

Design check
------------

The runs above left out sign-off's design check, which refuses a bench that
reaches inside the design. The whole clean run that followed failed there::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/gating_monitor.sv:135 bind sg13g2_slgcp_1

The main bench must stay at the ports, because sign-off also runs it on the
netlists. We moved the bind into ``tb/gating_bind.sv`` and load that file
only in a second build of the same bench, an ``[[extra_bench]]`` of both
sign-off configurations, which runs the ten runs with ``+gated_clocks`` on
the RTL (``make bench-gated`` builds the same). Extra benches count for the
mutant and coverage checks, but not at a release. Given ``+gated_clocks``, a
run whose monitors are missing fails: the main bench's executable run with
``+test=gating +gated_clocks`` stops with::

    BENCH FAIL: 1 errors, first: no clock gate cell found, so the gated clocks cannot be checked

The design, bench and coverage checks and the three draws were run again
on this arrangement (``--only design,bench,coverage,mutants`` for the
default draw, ``--only mutants`` with seeds 2 and 3):

=========  ====================  ======================  =====================
Draw       All, with the extra   All, main bench alone   Control, with / alone
=========  ====================  ======================  =====================
default    30 of 30              30 of 30                19 / 19 of 20
seed 2     27 of 30              25 of 30                19 / 18 of 20
seed 3     29 of 30              28 of 30                17 / 15 of 20
=========  ====================  ======================  =====================

The main bench alone is what binds at a release, so there seed 2 stands at
25 of 30 against the bar of 26, as before this record. A release runs the
default draw, which passes both bars with the main bench alone.

Remaining survivors
-------------------

The new checks change the answer for none of the remaining survivors, and
no port or stated behaviour shows any of them:

- ``u_viterbi.add_valid`` never reset (default 95, seed 3 29),
  ``fetch_valid`` of lane 4 never reset (seed 2 99), the lane weight written
  on every pass (seed 2 26), the read registers that load in every cycle
  (seed 2 5, seed 3 103 and 110), the status request held for one cycle
  (seed 3 109) and ``ring_node.out_data`` never reset (seed 2 0) keep the
  reasons given in run 003.
- For ``fetch_valid`` never reset, the stale bit gives the lane clock one
  edge in the core reset, which clears it. The bench checks no gated clock
  between a core reset and the next ``feat_last``, because the latched
  ``CTRL.GATE`` has no stated reset value, so a design that holds its gates
  open through a reset would be just as correct.

Unchecked
---------

- The gated clock checks act on the RTL and on the mutant check's flattened
  RTL only. Sign-off's gate-level simulation flattens every cell of the
  synthesized and final netlists into one module, so it has no gate cell to
  bind to, and every run there prints ``gated clock checks off: no clock
  gate cell found``. At gate level a gate that closes too early still shows
  as wrong scores, while a gate held open shows nowhere.
- The checks find each gate by the instance names ``g_lane[N]`` and
  ``u_engine_gate`` around the cell. Renaming them would leave the main
  bench's runs passing with the checks off. The extra bench's runs, given
  ``+gated_clocks``, fail without their monitors.
- A fault that keeps lane 0's gate open also moves the first read that the
  other lanes' checks are placed from, so the later lines of such a run can
  name other lanes. The first line names the right one.
- The edge that takes ``feat_last`` and the edge after it, which latches
  ``CTRL``, are not checked.
