032 The grade's read clock branch and global route
==================================================

Release 1.6's release run failed the grade's clock schedule: the feature
memories' A_CLK edges took 0.449 and 0.438 ns at slow on sign-off's
extraction, over the grade's 0.35 ns (run 031). The macros hung at the far
end of ``clknet_2_0__f_core_clk``, a net with nine loads across the die. The
grade's global route had also ended with five to seven edges one track over
the adjusted capacity (run 025). We gave the feature read clocks a branch of
their own from the tree's root net and kept two boxes at the east mouth of
the lanes 2 and 3 channel clear in global placement (specification,
sections "Early read clock branch" and "Global route of the grade"). Each
trial took two to four minutes from the floorplan to routing on 4 threads,
and each was judged at global route and on the hand-off's extraction of its
routed database.

Released layouts
----------------

The clock tree hook, the tapcell hook and the flow's settings files
changed. The base, production, metal fix, derivative and compact parts were
rebuilt with the committed scripts (``79e9e6b``), and every final DEF and
netlist keeps run 031's MD5 sum, every GDS its records
(``scripts/gds_equal.py``): base ``cb8c0058`` and ``104cf937``, production
``5565127f`` and ``093d55f4``, metal fix ``ef5256cb`` and ``88f8c315``,
derivative ``0a1691ca`` and ``7bf1cb27``, compact ``cb3e83c7`` and
``d9dbeced``.

Read clock trials
-----------------

Leads and slews at slow on the hand-off extraction (``flow/handoff_model.tcl``
on each trial's routed database):

===========================================  ===============  ===============  ==========  ===========
Trial (placement as in release 1.4 unless    Bank 0 lead, ns  Bank 1 lead, ns  A_CLK       Read setup,
named)                                                                         slew, ns    bank 0
===========================================  ===============  ===============  ==========  ===========
Release 1.6 views (run 031)                  1.236 to 1.263   1.212 to 1.282   0.449       +0.274
Two levels, ``sg13g2_buf_8`` every 600 um    0.479 to 0.502   0.654 to 0.729   0.039       -0.325
Three levels, ``sg13g2_buf_8`` every 600 um  0.759 to 0.792   0.953 to 1.031   0.039       -0.074
Three levels, two ``sg13g2_buf_16``          1.122 to 1.157   1.058 to 1.133   0.039       +0.176
Three levels, ``sg13g2_buf_16`` every 700    1.016 to 1.050   1.052 to 1.128   0.035       +0.167
um
Three levels, two ``sg13g2_buf_16``, with    0.966 to 0.982   1.057 to 1.079   0.039       +0.086
the boxes
Root, ``sg13g2_buf_16`` every 1,000 um       1.305 to 1.344   1.234 to 1.316   0.036       +0.319
Root, ``sg13g2_buf_16`` every 1,000 um,      1.463 to 1.487   1.313 to 1.327   0.036       +0.515
with the boxes (layout A)
===========================================  ===============  ===============  ==========  ===========

Each ``sg13g2_buf_8`` stage with 400 to 600 um of wire took 0.19 to 0.25 ns
at slow. With the boxes the placement changed and the tree builder put its
third level at (1,619, 399) um, far south of the macros, which moved the
three-level branch out of the window. The root is where the tree starts in
every build, so the root branch was kept.

Global route trials
-------------------

Run 025's congestion reports put every over-capacity edge of the grade at
x 1,692 to 1,764 um, y 806 to 835 um, the northeast corner of lane 3's
macro. Their nets are the lower tier's accumulators, buffered up the east
edge of the lane 6 and lane 3 macros (drivers at x 1,712 to 1,741 um), to
the Viterbi state multiplexers in the channel's mouth, and the state gates'
subtree roots, which start there too::

    violation type: Vertical congestion
        srcs: net:clknet_0__00717_ net:clknet_0__00718_ net:clknet_2_0__f_core_clk net:clknet_leaf_1__00703_ ...
        comment: capacity:17 usage:18 congestion:1
        bbox = (1699.2000, 813.6000) - (1706.4000, 820.8000) on Layer -

===========================================  ==============  ===============================
Placement                                    Read clock      End of global route
===========================================  ==============  ===============================
Viterbi unit in an inclusive region, east    three levels    4% of the die over what
column                                                       detailed routing can fill
State registers alone in a region            three levels    placement stopped: no end
                                                             flop for scan chain 3
Corner box 80 x 80 um                        three levels    2 edges over
Corner box 160 x 160 um                      three levels    1 edge over, +0.10 ns
Strip 80 x 205 um, mouth 155 x 80 um         three levels    1 edge over, -0.09 ns
Corner 120 x 80 um, mouth 115 x 60 um        three levels    none, -0.01 ns
As in release 1.4                            root            6 edges over, at the corner
Corner 120 x 80 um, mouth 115 x 60 um        root            none, +0.26 ns (layout A)
===========================================  ==============  ===============================

The slacks are the flow's estimate at global route. The region trials ran
from a scratch version of the tapcell hook, which was not kept. Each
placement was built once.

Layout A and sign-off
---------------------

Layout A (DEF ``289b9408``, netlist ``d941d69c``), rebuilt from the
committed scripts with the same MD5 sums, read SIGNOFF PASS with setup
+0.073 ns. Its worst end was a gating check::

    Startpoint: u_core_reset.second_stage$_DFF_PN0_
    Endpoint: u_control.u_settings_gate.u_cell
    ...  hold19552/X (sg13g2_dlygate4sd3_1) ... hold19569/X ... hold19570/X ...
                                            0.0731   slack (MET)

The review found the same end at +0.013 ns on the views (G7-5). The three
delay cells (1.88 ns) served removal checks from ``test_mode`` through the
reset bypass, a path that only the layout view times; at fast they kept
0.45 ns of slack in the layout view and 3.25 ns or more at slow in func. The
grade's constraints now drop hold checks from ``test_mode`` in the layout
view (``913ad24``), and the grade was built again as layout B.

Layout B, the grade
-------------------

Layout B (DEF ``b6040fa6``, netlist ``14ced51e``) had no edge over the
adjusted capacity at the end of global route or after any reroute of the
repairs (no ``GRT-9010`` line), +0.27 ns on the flow's estimate, and no
detailed routing violation. ``signoff run signoff/draytonite8_fast.toml
--record`` (29 checks)::

    figures: bench_word_cycles=8230 ... power_mw=79.498 period_ns=6.781 setup_slack_ns=0.229 hold_slack_ns=0.064088 ... word_energy_nj=4437
    SIGNOFF PASS draytonite8_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================================  ============  ======================  ==================
Figure                                Limit         Release 1.4 (run 025)   Release 1.7 (B)
====================================  ============  ======================  ==================
Setup slack, slow                     0             +0.223                  +0.229
Hold slack, fast, 60 ps               0             +0.044                  +0.064
Workload power, typical               (energy)      79.13 mW                79.50 mW
Clock tree power                      -             8.62 mW                 8.99 mW
Energy a word                         4,780 nJ      4,417 nJ                4,437 nJ
Static drop, worst rail               2.5%          0.132%                  0.121%
Hold buffers                          under 8%      1.72%                   1.01%
Edges over the adjusted capacity      -             5                       0
Clock skew, clock slew                -             0.485 ns, 126 ps        0.394 ns, 123 ps
Cell area, utilization                -             826,185 um2, 50.85%     821,484 um2, 50.73%
Feature A_CLK slew, slow (views)      0.35 ns       0.449, 0.438 ns         0.037, 0.038 ns
Feature leads, slow (views)           1.0 to 1.8    1.212 to 1.282 ns       1.318 to 1.445 ns
====================================  ============  ======================  ==================

The release 1.4 column reads the run 031 views for the slews and leads. The
worst setup end is now the model port (``model_tvalid`` to
``u_loader.u_port.in_ready``), then lane 7's S3 to S4 path (+0.340 ns) and
the feature read of bank 0 (+0.347 ns). The worst hold end stays a model
memory's B_DIN (lane 5, +0.064 ns). The hold repair of the layout view
inserted 560 hold buffers at the clock tree stage and 171 at global route.

``runs/layout8_fast.png`` is layout B (``make fast-picture``). The
congestion maps ``runs/congestion8_fast_025.png`` (release 1.4's layout)
and ``runs/congestion8_fast_032.png`` (layout B) are the open tools' global
route of each clock tree stage's DEF with the flow's layer adjustments
(``make fast-stage STAGE=<results>/4_cts_congestion.png``), scaled to half
size with ``convert -resize 50%``. In the first the demand runs in an arc
from the east half of the lanes 2 and 3 channel down the east edge of the
lane 3 and lane 6 macros.

Own checks
----------

``make fast-checks`` passed 9 of 9 on layout B: the floorplan check, the
comparison with the derivative's floorplan, the equivalence of the placed
and routed netlists, the four-state reset, scan shift, a hold-buffer share
of 1.01% (731 cells), 51 spare clusters (farthest cell 403 um), the clock
schedule at both corners and the abstract comparison (722 lines of antenna
figures and Metal5 obstructions)::

    clock-schedule: slow core_clk insertion 2.111 ns mean, 1.983 to 2.262 ns over 6225 registers, spread 0.280 ns ok
    clock-schedule: slow u_features.u_bank0.u_macro A_CLK 0.817 ns, slew 0.037 ns, 64 read registers, lead 1.421 to 1.445 ns ok
    clock-schedule: slow u_features.u_bank1.u_macro A_CLK 0.852 ns, slew 0.038 ns, 64 read registers, lead 1.318 to 1.333 ns ok
    clock-schedule: fast u_features.u_bank0.u_macro A_CLK 0.372 ns, slew 0.019 ns, 64 read registers, lead 0.593 to 0.609 ns ok
    clock-schedule: fast u_features.u_bank1.u_macro A_CLK 0.394 ns, slew 0.019 ns, 64 read registers, lead 0.547 to 0.561 ns ok

The model leads lie between 0.327 and 0.451 ns at slow and 0.134 and 0.194
ns at fast. ``make fast-faults`` failed every faulted input as before, the
derivative's tree among them (feature leads 0.812 to 0.886 ns). The hand-off
views of layout B read +0.211 ns of setup at slow and +0.066 ns of hold at
fast in func.

Open and unchecked
------------------

- The clock schedule's window does not by itself hold the feature read
  (G7-3). The read rests on sign-off's timing.
- The single-box trials differ by one or two edges, within what the
  reroutes of run 025 left, so only the last two rows of the global route
  table decide the fix.
- The build folder kept congestion reports of earlier runs where layout B
  wrote none; the figures above come from layout B's global route log.
- The kit's extra DRC rules ran once on layout B's GDS: 862 rules and no
  marker in 7,161 s (``runs/033-release-1-7.rst``).
