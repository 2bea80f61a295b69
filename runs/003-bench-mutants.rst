003 Bench against the mutants
=============================

The first mutant run on the testbench caught 29 of 30 drawn mutants and 17 of
20 in control logic, which passes the bars, but four survivors pointed at
behaviour that no run looked at. We ran the mutant check with the default
draw and with seeds 2 and 3, answered every survivor that a port can show,
and ran coverage and the gate-level check on the result. Each check ran with
``signoff run signoff/draytonite.toml --only NAME``, from commit ``995edff``
for the figures after.

Survivors and the tests that answer them
----------------------------------------

- The reset synchronizers' test-mode arm (``reset_in_n`` stuck at 0 or 1)
  and the clock mux's test input were never exercised, because no run set
  ``test_mode``. The new run ``test=test_mode`` holds ``test_mode`` at 1 with
  ``scan_en`` at 0. It drives the ring on ``core_clk``, writes a register in
  the first cycle after a ring reset (taken, since the reset comes straight
  from the pin), checks that a ring reset returns the defaults, and scores an
  utterance whose start beats wait on the ports through a core reset. The
  core monitor now also requires ``model_tready`` to rise exactly at the
  first edge that the loader sees out of reset: sample 4 after the pin in
  function, sample 2 in test mode.
- ``finish_ok`` with its ``beat_body & beat_last`` term stuck at 1 only
  differs on a header that carries ``model_tlast`` straight after a word whose
  ``model_tlast`` came one beat early. The error run now sends that pair at
  N = 1 and N = 16, the second header with the last flag, and checks that
  both words count and the vocabulary still ends.
- The status crossing with its capture condition inverted copies the held
  data in every other cycle, so the ring copies only change earlier. The one
  place where that shows is the first read after a ring reset: the status
  request passes the ring side's two-stage synchronizer, which leaves reset
  together with the node, so a read whose header is taken at the first edge
  must still return the default. The ring reset run now does this for
  ``STATUS``, ``ERRORS`` and ``BEST``, then reads each again so that its data
  beat is sampled 16 ring cycles after the release.
- Copy registers are read 16 ring cycles after the core change (instead of 40)
  in the ring, error and core reset runs, which holds the bound of the
  interface.
- Seed 2 left ``CTRL`` bit 0 lost on a write of another register. The ring run
  now reads ``CTRL`` back with ``GATE`` set and after a write of
  ``THRESHOLD``.
- Seed 3 left bit 7 of the feature error count and bit 11 of the sorter's
  compare. The error run now saturates the feature count as well, and the
  short run scores near-tie vocabularies (copies of one word whose weights
  differ by offsets below 2^4, 2^8 and on to 2^20).

The core reset run also sweeps a core reset across both path updates of a
two-frame, 16-state word in steps of 5 cycles (31 points), with the engine
gate in use, and scores the next utterance after each.

Results
-------

=========  ===================  ===================  ===================  ===================
Draw       All, before          All, after           Control, before      Control, after
=========  ===================  ===================  ===================  ===================
default    29 of 30             **30 of 30**         17 of 20 (1 aside)   **19 of 20**
seed 2     23 of 30             25 of 30 (fails)     18 of 20 (2 proved)  18 of 20
seed 3     25 of 30 (1 proved)  28 of 30 (1 proved)  15 of 20 (2 proved)  15 of 20
=========  ===================  ===================  ===================  ===================

The bars are 85% of all and 70% of control. The mutants set aside or
proved equivalent are the same before and after. Sign-off's lines for the
default draw::

    PASS  mutants      2 of 2 items passed, 116 s
            note: survivor 95 (control): rtl/viterbi.v:142: u_viterbi.add_valid is never reset

Coverage over the ten runs is 581 of 581 lines and 256 of 256 branches
(100%). It was not measured before the change. The bench passes in
sign-off's bench check (ten runs, 2.9 s of simulation in all on the RTL) and
in its gate-level check on the synthesized and the final netlist from every
start state (20 of 20 items).

Survivors that no test reaches
------------------------------

Every remaining survivor changes nothing at the ports, by the reading below.

===========================================  =========================================================
Mutant                                       Reason
===========================================  =========================================================
``u_viterbi.add_valid`` never reset          The engine gate is closed during a core reset, so a stale
(default 95, seed 3 29)                      1 survives until the sorter clear. It writes one path cost,
                                             which the first frame of the next word loads again for
                                             every live state. The sweep above does not catch it.
``fetch_valid`` never reset (seed 2 99)      The stale bit holds the lane gate open, and the first edge
                                             in reset clears it while every stage flag is still reset.
``fetch_valid`` stuck at 1 (seed 3 96)       The extra loads and sums fall on states at or above N, and
                                             the Viterbi unit takes each cost before the next one lands.
Lane weight of pass 1 or 2 written on        Pass 0 is written first and pass 1 last, and lane 4 has no
every pass (seed 2 26)                       state in pass 2.
``pass_first_state[2]`` stuck at 0           Only lanes whose state is at or above N become live.
(seed 3 0)
Read register loads in every cycle           The macro's output changes only on a read, so the register
(seed 2 5, seed 3 103 and 110)               takes the same word again.
Status request held for one cycle only       The source reloads the held data every other cycle until
(seed 3 109)                                 the acknowledge arrives. Every capture still takes a whole,
                                             current word, so only the hazard changes, not the copies.
``ring_node.out_data`` never reset           ``ring_out_data`` is not specified while
(seed 2 0)                                   ``ring_out_valid`` is low, and the specification lists port
                                             data registers among those without a reset.
Clock gate enables stuck open                Clock gating changes power only. The gated clock checks
(seed 2 12, 28, 108, seed 3 102)             of run 010 catch all four.
===========================================  =========================================================

Seed 2 therefore stays one mutant under its bar (25 of 30 against 26). The
default draw, which CI runs, passes both bars.

Unchecked
---------

- The check that a copy reads its default in the first cycle after a ring
  reset rests on the two-stage request synchronizer of the specification. The
  interface gives only the 16-cycle upper bound, so a design with a faster
  crossing would need that check changed.
- The specification's table of runs does not list ``test=test_mode`` yet.
- Test mode is run with ``scan_en`` at 0 only. Scan shift is the scan shift
  simulation's job.
