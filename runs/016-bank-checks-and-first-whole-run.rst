016 Bank gate checks and the first whole run of release 1.1
============================================================

Bank gate checks
----------------

``make bench-banks`` builds the bench a third time with
``tb/bank_gating_checks.sv`` bound into the units (commit ``31d45f0``). For
each of the 37 banks of the specification's table it keeps a shadow copy of
every register on the unit's free clock, loaded under the table's condition,
and compares it with the real register in every cycle. It also checks that
every bank clock runs in every cycle with ``scan_en`` high (raised for 16
cycles after the first reset with ``+scan_shift``) and while its reset is
asserted, and fails if a bank of the table has no checker or no gate. All ten
runs pass on RTL commit ``cdb173b``, in two and in four states, and find 37 of
37 banks. Both sign-off configurations run it as a third extra bench.

The workload run gives each bank's share of cycles with a gated edge:

==========================  =====  ========  =======================
Bank                        Flops  Ran       Note
==========================  =====  ========  =======================
Viterbi state (each of 16)  88     2.1%      of 49,322 engine cycles
Viterbi fetch, add, min.    282    17-19%
Sorter entries              184    0.0%      5 edges
Feature port data           76     2.0%      of 50,854 core cycles
Feature read (each of 2)    64     12.1%
Model port, loader          116    4.3%      framing and write
Loader pair mouths          120    1.1-1.6%
Slots, control, results     149    0.0-0.1%
Settings copy, status       53     3.4%      core side
Ring-side hold and copy     53     16.6%     of 10,346 ring cycles
==========================  =====  ========  =======================

Seven faulted copies (``make bench-banks-faults``, patches in
``tests/cases/bank_gates``) each fail at the bank they break, for example a
Viterbi state gate without its path write term ("Viterbi state 15: path is 0
where a free clock gives ffffffff, core cycle 1361"), the loader framing gate
closed in reset, and the fetch gate's test input tied low. Three of the seven
also fail the bench's own checks, and four fail only here.

Sign-off's mutant check flattens the RTL, so the bound checks find nothing
there, and that extra bench adds only the shift window to the main bench.

First whole run
---------------

The routed base of run 015 (flow variant ``lanes6_v1``) had one whole
sign-off run under a scratch configuration. Of its checks, 27 passed and two
failed:

::

    FAIL  crossings    5 of 6 items passed, 190 s
            fail synchroniser/u_ring.u_settings_crossing.request: ... stage 1 of 2
            (u_ring.u_status_crossing.u_request_synchronizer.first_stage) must feed
            one flip-flop of its own clock and nothing else, and feeds
            scan_lockup_latch_0_327, u_ring.u_status_crossing.u_request_synchronizer.second_stage
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row draytonite:goals:power_mw: remove the row

The ring run of the scan order ended on the status request synchronizer's
first stage, so the lockup latch into the core tree followed it. The bank
gates had moved the ring flops, and release 1.0's order had happened to end
elsewhere. The stitch now ends the ring run on another flop and keeps a first
stage out of the core flop ahead of it (commit ``170285a``). The pending
power row went with commit ``42ad55f``.

On the new base the crossings check passes, and so does slack, with setup
+1.025 ns at slow and hold +0.061 ns at fast. The production ECO on it added
46 cells, resized 16 and moved 2 (0.12%), and hold buffers are 1.34% of the
cell area. The rest of the whole run passed, among them mutants (30 of 30 and
19 of 20 by the main bench alone, the survivor still
``u_viterbi.add_valid``), coverage (100% of lines and 95.5% of branches by
the main bench alone), gate simulation, rtl, power (45.72 mW), drop, DRC and
LVS.

Power before and after
----------------------

Sign-off's power check, split by ``make power-breakdown``: release 1.0's
routed base (run 015), the first whole run's base (flow variant
``lanes6_v1``, run 015's table) and the base with the new scan order. That
last layout is bit for bit the one of run 017, whose report the column
comes from.

=============  ========  =========  ==========
Class          1.0       lanes6_v1  Scan fixed
=============  ========  =========  ==========
Flops          29.16 mW  18.61 mW   18.68 mW
Macros         13.98 mW  13.98 mW   13.98 mW
Clock tree     8.84 mW   5.46 mW    5.26 mW
Other logic    7.32 mW   7.67 mW    7.57 mW
Total          59.30 mW  45.72 mW   45.49 mW
=============  ========  =========  ==========

The new scan order changed the placement from the first global placement
on, and the tree of the new base is 0.20 mW lighter. No cause of that was
traced beyond the placement change.
