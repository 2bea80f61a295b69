025 The 147.456 MHz grade
=========================

We built ``draytonite8_fast``, the 8-lane derivative at a core period of
6.781 ns, with the derivative's synthesized netlist (MD5 ``a7ad65ae``) and
outline, the same flow scripts in the variant ``lanes8_fast``, the grade's
constraints and the read clocks two buffer levels early
(``SRAM_CLOCK_LEAD`` = 2). Each layout took under four minutes from the
floorplan to GDS on 4 cores, and we judged each at global route before
detailed routing. Two layouts were made. The second is the grade.

Released layouts
----------------

The clock script gained the lead setting, which is 0 for the released parts.
The change redid the tree of every part, so we rebuilt the base, the
production ECO, the metal fix and the derivative and compared them with run
024. Every MD5 sum is unchanged: synthesis ``3ff105ac`` (6 lanes) and
``a7ad65ae`` (8 lanes), base DEF ``cb8c0058``, production DEF ``5565127f``,
metal fix DEF ``ef5256cb`` and netlist ``c0bb3b9a``, derivative DEF
``0a1691ca``.

First layout: port budgets scaled with the period
-------------------------------------------------

The first layout took the port budgets of the grade's limits (2.75, 3.42
and 3.08 ns). The tree joined each feature memory's A_CLK to a net two
levels above its read gate's leaf, 512 and 955 um from the macro, and each
model memory's to the root net of its lane's gated tree. Global route ended
with three edges one track over the adjusted capacity, all with free tracks,
at the east macros' edge where the derivative had them (x 1,692 to 1,742
um), and a worst slack of +0.13 ns on the flow's estimate. Sign-off's
timing group passed with +0.137 ns of setup (``u_viterbi.current`` to
``fetch_stay``) and +0.058 ns of hold.

The chapter's review then found that scaled budgets give the chip 0.55 to
0.68 ns less on wires that do not change (F-2). The grade keeps the
requirements' 3.3, 4.1 and 3.7 ns, which also meet the grade's limits, and
we made a second layout.

Second layout: the requirements' budgets
----------------------------------------

Global route ended with five to seven edges one track over the adjusted
capacity (GRT-9010), all with free tracks, and a worst slack of +0.25 ns
on the flow's estimate. The tightest area, at (1,771, 763) um, was 91% of
what detailed routing can fill. Detailed routing finished with no
violation, so no ECO stage was needed. Sign-off (``signoff run
signoff/draytonite8_fast.toml --record``, 29 checks) read SIGNOFF PASS.

====================================  ===========================  ==================  ======================
Figure                                Limit                        First layout        Second layout
====================================  ===========================  ==================  ======================
Port budgets, feat, model, result     at least 2.75, 3.42, 3.08    2.75, 3.42, 3.08    3.3, 4.1, 3.7
Setup slack, slow                     0                            +0.137              +0.223
Hold slack, fast, 60 ps               0                            +0.058              +0.044
``bench_word_cycles``                 8,272                        8,230               8,230
Workload power, typical               (energy goal)                -                   79.13 mW
``word_energy_nj``                    4,780                        -                   4,417
Die area                              3,815,368 um2                3,815,367           3,815,367
Static drop, worst rail               2.5%                         -                   0.132%
Clock skew, clock slew                -                            0.551 ns            0.485 ns, 126 ps
Cell area, utilization                -                            -                   826,185 um2, 50.85%
Hold buffers                          under 8%                     -                   1.72%
====================================  ===========================  ==================  ======================

The power splits into 61.94 mW internal, 17.18 mW switching and 0.012 mW
leakage, with 26.97 mW in the macros and 8.62 mW in the clock tree. It is
1.205 times the derivative's 65.66 mW, so the energy a word (4,417 nJ)
is 0.4% over the derivative's 4,398 nJ, below the chapter's estimate of
4,620 nJ. A thousand 16-state words at T = 128 take 8,230,000 cycles,
55.8 ms.

Worst path of each class
------------------------

From sign-off's slow and fast sessions of the second layout (``func``),
the worst end of each class:

==============================  ========  ====================================================
Class, slow (setup)             Slack     Worst end
==============================  ========  ====================================================
Feature read                    +0.223    ``u_bank1.u_macro/A_DOUT[40]`` to ``u_bank1.read_data[40]``
Lane S3 to S4                   +0.223    ``g_lane[5].s3_inverse_variance[2]`` to ``s4_scale_high[23]``
Model port, input               +0.237    ``model_tuser`` to ``u_loader.u_port.in_ready``
Feature port, input             +0.413    ``feat_valid`` to ``u_features.u_port.out_data[33]``
Clock gate enables              +0.456    ``u_core_reset.second_stage`` to ``u_results.u_data_gate``
``model_tready`` output         +0.494    ``u_loader.u_port.in_ready`` to ``model_tready``
Reset recovery                  +0.537    ``u_core_reset.second_stage`` to ``g_lane[3].s2_pass``
Model read                      +0.546    ``g_lane[7].u_model_mem.u_macro/A_DOUT[0]`` to ``read_data[0]``
Accumulate loop                 +0.634    ``g_lane[7].s5_first`` to ``accumulator[15]``
Viterbi unit                    +0.662    ``fetch_neighbor[0]`` to ``add_advance[30]``
SRAM inputs                     +0.978    ``u_features.read_request`` to ``u_bank0.u_macro/A_MEN``
Lane S4 to S5                   +1.111    ``g_lane[5].s4_scale_low[0]`` to ``s5_scaled[6]``
Sorter                          +1.249    ``u_viterbi.score[1]`` to ``g_rank[2].entry_word[1]``
Lockup latch                    +2.571    ``u_status_crossing.held_data[21]`` to ``scan_lockup_latch_0_630``
Broadcast to lane 7             +3.773    ``broadcast[10]`` to ``g_lane[7].s0_feature[10]``
==============================  ========  ====================================================

==============================  ========  ====================================================
Class, fast (hold, 60 ps)       Slack     Worst end
==============================  ========  ====================================================
SRAM inputs                     +0.044    ``g_pair[2].mouth_data[3]`` to ``g_lane[4]`` macro ``B_DIN[3]``
Viterbi unit                    +0.102    ``g_state[10].path[7]`` to ``g_state[12].path[7]`` (scan input)
Feature port                    +0.116    ``feat_data[60]`` to ``u_features.u_port.out_data[60]``
Ring output                     +0.136    ``u_ring_node.out_valid`` to ``ring_out_valid``
Lane S4 to S5                   +0.142    ``g_lane[0].s4_scale_low[9]`` to ``g_lane[1].s5_scaled[13]`` (scan)
Lane S3 to S4                   +0.159    ``g_lane[6].s3_square[0]`` to ``s4_scale_high[1]`` (scan input)
Model port                      +0.168    ``model_tdata[15]`` to ``u_loader.u_port.out_data[15]``
Broadcast                       +0.232    ``broadcast[1]`` to ``g_lane[0].s0_feature[1]``
Clock gate enables              +0.406    ``model_tvalid`` to ``u_loader.u_port.u_data_gate``
==============================  ========  ====================================================

The read registers' hold from their macros is not among the ends that
sign-off lists. On the hand-off's fast extraction it is +1.805 ns (feature
memory) and +1.742 ns (model memory, lane 7). The SRAM inputs' setup
(+0.978 ns) is lower than the chapter's +2.72 ns because the slow-corner hold
repair put three delay cells (1.66 ns) on ``read_request``'s path to A_MEN,
against the macro's 0.85 ns hold time at slow.

Clock schedule
--------------

The clock schedule step of ``make fast-checks`` on the hand-off's slow
extraction (the leads are for every bit of each read register)::

    slow core_clk insertion 1.923 ns mean, 1.800 to 2.088 ns over 6225 registers, spread 0.288 ns ok
    slow g_lane[0].u_model_mem.u_macro A_CLK 1.530 ns, slew 0.110 ns, 32 read registers, lead 0.342 to 0.410 ns ok
    slow g_lane[4].u_model_mem.u_macro A_CLK 1.535 ns, slew 0.117 ns, 32 read registers, lead 0.321 to 0.371 ns ok
    slow u_features.u_bank0.u_macro A_CLK 0.809 ns, slew 0.308 ns, 64 read registers, lead 1.143 to 1.169 ns ok
    slow u_features.u_bank1.u_macro A_CLK 0.804 ns, slew 0.301 ns, 64 read registers, lead 1.117 to 1.186 ns ok
    CLOCK SCHEDULE PASS

The eight model leads lie between 0.321 and 0.410 ns. At fast the insertion
is 0.855 ns (0.808 to 0.931 ns), the feature leads 0.498 to 0.526 ns and the
model leads 0.134 to 0.173 ns. The feature memories' A_CLK slew of 0.30 ns
comes from the long wire to a net two levels up (955 um for bank 0), under
the bound of 0.35 ns. The derivative's own tree fails the same bounds, with
feature leads of 0.780 to 0.845 ns and model leads of -0.004 to 0.095 ns.

Own checks
----------

``make fast-checks`` passed 9 of 9: the floorplan check on the legalized
placement, the comparison with the derivative's final DEF (die, 902 rows,
12 track sets, 212 pins in order, 10 macros and 54,989 supply wiring
records equal), the equivalence of the placed and routed netlists with the
RTL, the four-state reset on the routed netlist, scan shift through the
eight chains (704 flops or one fewer), a hold-buffer share of 1.72%
(564 ``dlygate4sd3_1`` and 121 ``dlygate4sd2_1``), 51 spare clusters of 765
cells, the clock schedule at slow and fast, and the hand-off LEF, which
equals the derivative's except for 678 antenna lines of its pins.

The floorplan check first failed on the global placement (``3_3_place_gp``),
where four cells lay across the keep-out's edge before legalization. The legalized placement (``3_5_place_dp``) and the final
layout have no cell there, and the final layout has no wire below Metal5
there. The grade's check now reads the legalized placement, and the released
parts keep theirs. The final DEF carries no routing blockage over the
keep-out, which the check wants, so the check cannot read that DEF.

``make fast-faults`` passed: seven faulted copies of the derivative's DEF
fail the floorplan comparison (a pin moved by a track, a macro moved by
0.48 um, a macro flipped, a TopMetal1 strap removed, the die one site
wider, the supply section removed, a pin line that does not parse), the
derivative's tree fails the clock schedule, and a copy of the grade's LEF
with its first pin shape moved by 0.48 um fails the abstract comparison.

Bench and mutants
-----------------

The derivative's bench ran at 6.781 ns in its main, gated clock and bank
gate builds, 11 runs each, all passing with ``word_cycles`` 8,230. The
bench reads the period only in its clock generator and a header line, and
counts everything else in cycles, so the figure does not move.

The two mutants that hold lane 7's clock enable on cannot be seen by the
main bench. The enable drives only lane 7's gate. An extra edge reloads 0
into every valid bit, keeps every register that has a load condition
(weights, accumulator, read register) and leaves the macro idle with A_MEN
low. The registers that load on every edge are reloaded before anything
reads them. The lane's outputs are equal in every cycle, except
``transition_pass`` while ``transition_valid`` is low, which the Viterbi
unit reads only with ``transition_valid``. We checked this three ways: the
main bench on a copy with lane 7's enable held at 1 passed all 11 runs
(lane 7's clock had 67,129 edges against 21,684 in ``test=core_reset``),
every output port traced at every clock edge was equal to the good RTL's
in all 11 runs, and a k-induction proof of depth 6 showed a gated and a free
copy of one lane with its read register equal, with the six multipliers
replaced by XOR because induction over the products did not finish. That
proof rests on the abstraction. The gated clock bench catches the mutants
in all 11 runs (for example ``lane 7 clock has an edge in cycle 468
outside every live pass``), and ``test=gating +gated_clocks`` is the run to
name. No status or figure that the main bench reads could show them, so the
bench patch is unchanged.

Sign-off's mutant check on the grade catches 100% of all drawn and 95% of
control mutants with every bench. With the main bench alone, which binds at
a release, 96.7% and 90.0%, and ``u_viterbi.add_valid`` (never reset)
survives as in the other parts.

Not run or open
---------------

- The rtl check leaves 628 of 22,155 compare points to random cycles (lane
  square stage). The project's equivalence proofs of the placed and routed
  netlists cover them.
- The hand-off SPEFs are one nominal extraction, so the hand-off's slow
  setup slack (+0.192 ns) differs from sign-off's (+0.223 ns).
- No new synthesis at 6.781 ns was tried, because sizing closed the lane
  stage.
