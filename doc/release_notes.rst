Release notes
=============

Every release of Draytonite-ASR is a commit of this repository. Its figures
come from its release run, in which ``make signoff`` builds every part from
a fresh clone with an empty build folder and sign-off judges each one in a
release run under the locked limits. The record of each run is in
``runs/``. The newest release comes first.

Some commit messages of earlier releases name tags. Those tags were set in
working checkouts only and are not part of the repository's history, and
each release is the commit that its heading gives.

Release 1.9, commit 38d77ed
---------------------------

Release 1.9 mends the status path in every part and lays all six parts out
again from the new RTL. Its release run passed every step (run 036).

- ``STATUS.ENGINE`` no longer reads 0 for the core cycle after
  ``feat_last``: the completed beat waiting in the feature port's input
  register counts as capturing (review row S-1).
- Both handshake crossings keep the four-phase order across a reset of
  either side. After its reset the sending side waits
  ``SOURCE_SETTLE_CYCLES`` before it loads (32 core cycles for the status),
  so a short core reset no longer changes the held status under the ring's
  capture (S-2). After its reset the receiving side waits
  ``DESTINATION_SETTLE_CYCLES`` before it captures or acknowledges (32 core
  cycles for the settings, 4 ring cycles for the status), so a short core
  reset no longer puts the settings crossing out of step (S-3). A copy
  still shows the core's state within 16 ``ring_clk`` cycles of a release.
- ``make status-checks`` runs the engine state and crossing order benches,
  and ``make status-checks-faults`` shows each failing on the fault it
  covers. Both run in CI and in ``make signoff``.
- The production ECO and the metal fix ran unchanged on the new base (48
  cells added or moved, 0.11%), and the metal fix's RTL patch was
  regenerated on the new context. The 8-lane die is held at that of the
  derivative's first layout. The derivative's floorplan check reads the
  legalized placement.
- Nine sentences of the interface, specification and integration notes
  were made exact (copies over resets, ``BEST`` over a core reset, the
  states of ``ENGINE``, the beat of the last ``model_tlast``, the word rate
  at small T, ``model_tready`` after a reset, when ``BEST`` changes and
  two-state simulation from reset).
- Figures (run 035), against release 1.8: base setup +0.908 ns (+1.169),
  hold +0.045 ns (+0.006), 45.56 mW (45.72); production +0.908 ns and
  +0.040 ns (+0.034); metal fix +0.908 ns and +0.040 ns; derivative
  +1.100 ns (+1.116) and +0.054 ns (+0.058), 65.78 mW; grade +0.275 ns
  (+0.093) and +0.063 ns (+0.057), 79.01 mW and 4,410 nJ a word; compact
  +1.188 ns (+1.078) and +0.077 ns (+0.070), 46.30 mW.

Release 1.8
-----------

Release 1.8 was not shown by a clean release run. Release 1.9 rebuilds
every part from later RTL.

Release 1.8 clears the keep-out square of every part below Metal5, wells
and implants included. The base, the production ECO, the metal fix, the
derivative and the grade have new layouts, and the compact part keeps
every final DEF, netlist and GDS record.

- The rows of the base's and the 8-lane outline end 2.2 um short of the
  square, at x 1,821.12 um in the base and 1,990.56 um in the 8-lane
  outline, and the row under the square's south edge ends there too. The
  clearance is the kit's NWell reach past a row's top (0.39 um) plus its
  space between wells of two nets (NW.b1, 1.8 um), so the block's NWell
  stands 2.19 um or more from the square (specification, section "Rows at
  the keep-out", run 034). The pins, their order, the outline, the macros,
  the Metal5 and TopMetal1 straps and the clock tree plan are unchanged.
- The GDS of the five rebuilt parts changed on the layers of the cells and
  of the routing (Activ, GatPoly, Cont, NWell, pSD, Metal1 to Metal5 and
  Via1 to Via4). In the base's GDS, compared layer by layer with release
  1.7's (``scripts/gds_layers.py``), TopMetal1 and the outline boundary are
  unchanged. The other four were not compared layer by layer. The metal fix
  still differs from its production GDS on Metal2 to Metal5 and Via1 to
  Via4 only.
- The production ECO and the metal fix ran unchanged on the new base. The
  ECO added or moved 27 cells (0.06%).
- The grade's soft blockages are found from the macros of lanes 3 and 6,
  at the east mouths of both tiers' channels, and its nets are routed once
  more after the repairs. Its global route ends with no edge over the
  adjusted capacity, and its clock schedule's spread is 0.266 ns (section
  "Global route of the grade").
- ``make keepout-all`` checks every layer of the six GDS files against the
  square, with the NWell space in the five rebuilt parts, and is a step of
  ``make signoff``.
- Figures (run 034), against release 1.7: base setup +1.169 ns (+1.159),
  hold +0.006 ns (+0.058), 45.72 mW (45.79); production +1.170 ns and
  +0.034 ns (+0.042); metal fix +1.164 ns and +0.035 ns (+0.038);
  derivative +1.116 ns (+1.226) and +0.058 ns (+0.061), 65.83 mW; grade
  +0.093 ns (+0.229) and +0.057 ns (+0.064), 79.35 mW and 4,429 nJ a word.
- What the chip may draw at the square's edge in each part is in
  ``doc/integration.rst``.

Release 1.7, commit ee002a7
---------------------------

Release 1.7 gives the 147.456 MHz grade (``draytonite8_fast``) a new
layout. The other five parts keep every final DEF, netlist and GDS record.

- Each feature memory's read clock is a branch of its own from the clock
  tree's root net: a ``sg13g2_buf_16`` beside the root buffer, one repeater
  and one at the macro's clock pin, with no more than 1,000 um between two
  of them in x plus y. The A_CLK edge at slow falls from 0.449 and 0.438 ns
  to 0.037 and 0.038 ns on the hand-off views, and the feature leads lie at
  1.318 to 1.445 ns, inside the 1.0 to 1.8 ns of the clock schedule
  (specification, section "Early read clock branch", run 032).
- Two soft placement blockages at the northeast corner of lane 3's macro
  keep the Viterbi unit's state multiplexers and gates out of the east
  mouth of the lanes 2 and 3 channel. The grade's global route ends with
  no edge over the adjusted capacity, where releases 1.4 to 1.6 left five
  to seven (section "Global route of the grade").
- The grade's constraints drop hold checks from ``test_mode`` in the
  layout view, since both sign-off modes hold the pin by case analysis.
  Hold repair had padded the reset tree for removal checks from the pin,
  and the delay cells took 1.88 ns from a clock gate's enable (review row
  G7-5).
- The grade reads SIGNOFF PASS under its locked limits with setup +0.229 ns
  at slow, hold +0.064 ns at fast with 60 ps, 79.50 mW and 4,437 nJ a word,
  0.121% static drop and 1.01% hold buffers, against +0.223 ns, +0.044 ns,
  79.13 mW, 4,417 nJ, 0.132% and 1.72% in release 1.4 (run 032). ``make
  fast-checks`` passes 9 of 9.
- Its outline, pins, macros and grid are the derivative's as before, and
  its hand-off LEF still equals the derivative's but for antenna figures and
  Metal5 obstructions. The timing views of the grade are new.
- Review rows G7-1 to G7-8 cover the change's review.

From a fresh clone with an empty build folder, ``make signoff`` with
``--release`` runs built all six parts in 91 minutes. Each read SIGNOFF
PASS in a release run under its locked limits, and all 21 steps passed,
the grade's clock schedule among them, so ``signoff/pending`` is empty and
removed. Every final DEF, netlist and GDS of the five other parts keeps
release 1.6's MD5 sum or GDS records, and every view of their hand-off is
byte for byte release 1.6's, the GDS record for record
(``runs/033-release-1-7.rst``). The kit's extra DRC rules found no
marker on the grade's new GDS. CI passed 17 of 17 steps in 638 seconds on
``18eaf6e``, the release commit with its records and documents.

Release 1.6, commit 533f868
---------------------------

Release 1.6 adds the compact outline of the 6-lane block
(``draytonite_compact``) and puts every part's hand-off parasitics at the
corners that sign-off times. No released layout changes.

- The compact part is the base's synthesized netlist (MD5 ``3ff105ac``) in
  a die of 1,921.92 x 1,281.42 um (2,462,787 um2, 23% less than the base)
  at 65.27% starting utilization. The feature memories stand along the
  south edge and the macros of lanes 4 and 5 along the north edge, and the
  pins keep the base's edges and order (specification, chapter "The compact
  outline", run 030).
- It reads SIGNOFF PASS under its locked limits with setup +1.078 ns at
  slow, hold +0.070 ns at fast with 60 ps of uncertainty, 46.77 mW and
  0.089% static drop. Its own checks (floorplan, equivalence, four-state
  reset, scan shift, hold buffers, spares, clock tree and the GDS keep-out)
  pass, and the kit's extra DRC rules found no marker on its GDS.
- No shape of the compact part lies in the keep-out but its TopMetal1
  straps: its rows end 1 um short of the square, and a Metal5 routing
  blockage covers it (review row C-2). The released parts keep their row
  ends, whose wells reach up to 0.21 um into the square.
- Each part's slow and fast SPEF now holds sign-off's extraction of that
  corner: the kit's reference rules with the technology LEF's via
  resistance and the capacitance scaled by 1.12 and 0.88 (review row C-1,
  run 029). Liberty models, timing reports and the ``-reference_pin`` of
  the written SDC files follow from them. On these views the grade's
  feature memories get 0.44 to 0.45 ns of clock slew at slow, over the 0.35
  ns of its clock schedule, so ``make fast-checks`` fails that step. The
  grade's reads still pass sign-off's timing.
- Review rows C-R1 to C-R6 cover the compact chapter's review.

From a fresh clone with an empty build folder, ``make signoff`` with
``--release`` runs built all six parts in 90 minutes. Each read SIGNOFF
PASS in a release run under its locked limits, and 20 of 21 steps passed.
The failed step is the grade's clock schedule named above. Every final
DEF, netlist and GDS of the five released parts keeps release 1.5's MD5
sum or GDS records, and only the SPEF, Liberty, timing report and SDC
views of their hand-off differ (``runs/031-release-1-6.rst``). CI passed 17
of 17 steps in 698 seconds on ``a952ea1``, the release commit with its
records and documents.

Release 1.5, commit a0557c9
---------------------------

Release 1.5 changes the hand-off views and no layout. Every part's LEF now
leaves the keep-out open to the chip below Metal5: an OVERLAP footprint of
the outline less the square, obstructions on Metal1 to Metal4 over the
footprint only, and in the square only the block's own Metal5 and TopMetal1
shapes. Pins and supply straps are those of release 1.4 (run 027).

- ``make handoff`` checks every LEF against its part's GDS, and every
  hand-off database for the keep-out's placement and routing blockages.
  ``make abstract-faults`` and a new case of ``make handoff-check-faults``
  show both checks fail on bad inputs.
- ``make abstract-trial`` builds a chip top with the layout tool for each
  part, with a monitor cell fixed in the keep-out and two nets routed
  through it on Metal2 and Metal3. All five place legally and route with no
  violation, and release 1.4's abstract fails. The layout tool's detailed
  placer does not honour the footprint, so the chip must fix its cells in
  the square.
- The integration notes say what keeps the square free and what the chip
  may do there. The flow's final DEF, which sign-off reads, carries no
  routing blockage over the square, because the flow's stock final step
  removes them. The hand-off database keeps them.
- The grade's router ran one net on Metal5 up to 36 um into the square,
  which the requirements allow. Its abstract obstructs it, and its
  comparison with the derivative's abstract leaves out the Metal5
  obstructions.
- The grade's locked limits now state the requirements' port budgets (3.3,
  4.1 and 3.7 ns), which its constraints already used.
- Review rows H-1 to H-4 cover these items and the README's new form.

From a fresh clone with an empty build folder, ``make signoff`` with
``--release`` runs built all five parts in 79 minutes. Each read SIGNOFF
PASS in a release run under its locked limits, and all 18 steps passed with
every own check, the new ones included. Every final DEF and netlist keeps
release 1.4's MD5 sum, and every GDS equals release 1.4's record for record
(``runs/028-release-1-5.rst``). CI passed 16 of 16 steps in 680 seconds on
``2b55441``, the release commit with its records and documents.

Release 1.4, commit 617fb5f
---------------------------

Release 1.4 adds the 147.456 MHz grade of the 8-lane derivative
(``draytonite8_fast``). It has the derivative's RTL, synthesized netlist
(MD5 ``a7ad65ae``), outline, pins, macros and grid, with ``core_clk`` at
6.781 ns, and scores a thousand 16-state words at T = 128 in 55.8 ms instead
of 67.0 ms. Its placement, clock tree and routing are its own. Each SRAM's
read clock joins the tree two buffer levels above its read register's leaf
(``SRAM_CLOCK_LEAD`` = 2), so the feature memories launch about 1.15 ns
ahead of their read registers. The grade needed no RTL change, no new
synthesis and no ECO stage (run 025).

- The grade is signed off at 6.781 ns with 0.25 ns of setup uncertainty and
  60 ps of hold uncertainty, at +0.223 ns setup, +0.044 ns hold, 79.13 mW and
  4,417 nJ a word. Its utilization is 50.85% after routing (run 025).
- Its constraints carry the port budgets of the other parts (3.3, 4.1 and
  3.7 ns). Its limits at this release asked for budgets scaled with the
  period (2.75, 3.42 and 3.08 ns), so the constraints were the stricter.
  A first layout on the scaled budgets was replaced after review finding F-2
  (run 025).
- Its own checks (``make fast-checks``, 9 steps) are the floorplan check,
  the comparison of its outline, rows, tracks, pins, macros and supply
  wiring with the derivative's, equivalence of its placed and routed
  netlists, the four-state reset, scan shift, the hold-buffer share, the
  spare cells, the clock schedule (each read clock's lead over its read
  registers) and the comparison of its hand-off LEF with the derivative's.
  ``make fast-faults`` runs their failing cases.
- Its chapter of the specification was reviewed (rows F-1 to F-6 of
  ``doc/design_review.rst``).
- The clock script gained the lead setting, which is 0 for the released
  parts. Their synthesized netlists and final DEF files keep run 024's MD5
  sums.

From a fresh clone with an empty build folder, ``make signoff`` with
``--release`` runs built all five parts in 74 minutes. Each read SIGNOFF
PASS in a release run under its locked limits, and all 15 steps passed with
every own check (``runs/026-release-1-4.rst``). The grade's layouts of runs
025 and 026 are the same bit for bit. CI passed 16 of 16 steps in 656
seconds on ``dedfaa5``, the release commit with its records and documents.
The kit's extra DRC rules found no marker on the grade's GDS (run 026).

A clone at commit ``7abccf6`` rebuilt the 6-lane base and the derivative
with release 1.3's MD5 sums in 6 minutes (run 026).

Release 1.3, commit 7abccf6
---------------------------

Release 1.3 adds the 8-lane derivative (``draytonite8``). It is release
1.2's base RTL with ``LANES`` = 8, ten SRAM macros and 38,003 logic cells,
and scores a word in 64T + 80 cycles instead of 96T + 80. It has its own
outline (2,391.84 x 1,595.16 um, 49.98% starting utilization, 50.47% after
routing) and floorplan, and is built to the production figures (60 ps of
hold uncertainty, 0.7 ns on data nets) from its first layout (run 023).

- It is signed off at +1.226 ns setup, +0.061 ns hold, 65.66 mW and
  4,398 nJ a word, with a thousand words in 67.0 ms (run 023).
- Its own checks (``make derivative-checks``) are the floorplan check,
  equivalence of the synthesized, placed and routed netlists, the
  four-state reset, scan shift, the hold-buffer share and the spare cells.
- Its bench is a patch on a copy of the locked bench
  (``derivative/bench.patch``). ``make bench-derivative`` runs it on the
  derivative's RTL, and its ``-gated``, ``-banks`` and ``-faults`` forms run
  the gated clock build, the bank gate build and the patch's own faults.
- Its chapter of the specification was reviewed (rows D8-1 to D8-10 of
  ``doc/design_review.rst``).

The clean build and release runs passed all four parts and 12 of 12 steps
in under 70 minutes, with layouts bit for bit those of runs 022 and 023
(``runs/024-release-1-3.rst``). CI passed 14 of 14 steps in 565 seconds on
``7abccf6``. The kit's extra DRC rules found no marker on the derivative's
GDS (run 024). The three 6-lane GDS files are streamed from DEF files equal
to run 022's, whose extra DRC run found no marker.

Run 026 rebuilt the 6-lane base and the derivative of this release bit for
bit from a clone at commit ``7abccf6``.

Release 1.2, commit 694e031
---------------------------

Release 1.2 places 42 clusters of spare cells in both revisions (630
cells, 1.31% of the cell area), draws the ``ID`` revision field from tie
cells, and adds a third revision, the metal fix. The base keeps the
floorplan of releases 1.0 and 1.1, and the production and metal fix
revisions keep its placement. Its starting utilization of 50.18% leaves the
spare cells out.

The metal fix is a metal-only ECO on the routed production database, with
which ``CTRL.GATE`` = 0 also holds the 37 register-bank gates open and
``ID`` reads revision 2 (``doc/interface.rst``). It rewires 20 spare cells
and two revision ties, adds, moves and removes no cell, and changes only
Metal2 to Metal5 and Via1 to Via4 against the production GDS (run 020).
The bank gates held open close review finding P-7.

- Sign-off's frozen check holds ``base_layers``, ports, pins, pin order,
  outline and clock tree against the production layout.
- ``make metal-checks`` proves the routed netlist equal to the patched RTL,
  passes the four-state reset and scan shift, lists the 20 spares in use,
  finds no cell added, moved or removed and no change of supply wiring, and
  finds only metal and via layers changed in the GDS.
- ``make bench-metal`` (also in CI) runs the patched bench, which checks
  every clock gate against its enable, ``scan_en`` and hold-open term. Each
  of its seven faulted copies fails.
- ``make spares`` reports the spare cells by kind and region in both
  layouts.

From a fresh clone with an empty build folder, ``make signoff`` with
``--release`` runs built all three revisions and their hand-off views in 92
minutes. Each revision read SIGNOFF PASS in a release run under the locked
limits, and all 10 steps passed with every own check, among them the metal
fix's equivalence to its patched RTL, its frozen base layers and its GDS
layer comparison. The kit's extra DRC rules found no marker on the three
GDS files (``runs/022-release-1-2.rst``). The layouts are bit for bit those
of runs 020 and 021. The same build with ``--record`` passed in run 021, and
CI passed 11 of 11 steps on ``d656567``.

The release's figures are 45.79 mW, +1.159 ns setup and +0.058, +0.042 and
+0.038 ns hold in the three revisions (run 022). In run 021 the worst clock
transition is 123 ps, the hold buffers take 0.99%, 1.00% and 1.00% of the
cell area, and the production ECO added 33 cells, resized 17 and moved 4
(0.09%) and changed no spare cell.

Release 1.1, commit 0db33fe
---------------------------

Release 1.1 puts 37 clock gates in front of the register banks (RTL commit
``cdb173b``) and builds the clock tree for power (run 015). It keeps release
1.0's die, and synthesis gives 32,082 logic cells (run 017). ``make
bench-banks`` runs the bench with the bank gate checks bound in (run 016).

It is signed off at 45.49 mW (``runs/018-release-1-1.rst``), with +1.025 ns
setup, +0.061 ns hold in the base and +0.041 ns in the production revision,
and a worst clock transition of 113 ps (run 017). Its GDS files passed the
kit's extra DRC rules (run 019). Run 019 rebuilt the release bit for bit
from a clone at commit ``0db33fe``.

Release 1.0, commit e5c8b8e
---------------------------

Release 1.0 holds the base and production revisions, signed off at 59.3 mW
(``runs/014-release.rst``). Synthesis gave 31,735 logic cells (run 001).
``make checks`` runs the reset, scan shift and hold-buffer checks, and
``make equiv-final`` proves both routed netlists equal to the RTL (run 012).
Run 017 built its base from a clone at commit ``e5c8b8e`` without error and
found the same die, pins, blockages, rows, tracks, macro placement and
supply wiring as release 1.1's.

RTL freeze and area
-------------------

The RTL was frozen at commit ``8af6df9`` with 534,407 um2 of standard cells
after synthesis, 616,338 um2 after scan-flop substitution, 877,805 um2 of
macros, and an outline of 2,188.32 x 1,459.08 um (3,192,934 um2) with a
keep-out of 364.77 um, at 49.99% starting utilization
(``doc/specification.rst``).

Release 1.1's RTL (the bank gates) synthesizes to 539,629 um2 (621,648 um2
after scan-flop substitution) in the same outline, at 50.17% starting
utilization. Release 1.2's RTL changes only by the revision tie cells
(``rtl/revision_code.v``), which synthesis keeps so that a metal change can
set the revision. It gives 540,284 um2 (622,171 um2 after scan-flop
substitution) and 50.18% starting utilization, with the spare cells placed
on top (run 020). The metal fix's RTL change is the patch
``eco/metal_rtl.patch``, which make applies to a copy.

Power by release
----------------

Sign-off's power check on each routed base netlist, split by unit and class
with ``make power-breakdown``, gives these classes (runs 017 and 021):

=============  ========  ========  ========
Class          1.0       1.1       1.2
=============  ========  ========  ========
Flops          29.16 mW  18.68 mW  18.61 mW
Macros         13.98 mW  13.98 mW  13.98 mW
Clock tree     8.84 mW   5.26 mW   5.63 mW
Other logic    7.32 mW   7.57 mW   7.57 mW
Total          59.30 mW  45.49 mW  45.79 mW
=============  ========  ========  ========

Releases 1.3 and 1.4 keep release 1.2's 6-lane layouts bit for bit, so
their 6-lane power is the same.

Layouts
-------

The README's picture is the routed 6-lane base of run 021. The feature
memories sit along the north edge over the central spine, lanes 0 to 3 in
two facing pairs below them, and the macros of lanes 4 and 5 along the
south edge. The northeast square is the chip's keep-out.

.. image:: ../runs/spares.png
   :width: 600
   :alt: Spare clusters and the nets of the metal fix

The 42 spare cell clusters of the 6-lane block and the nets of the metal
fix, drawn from run 020's layouts.

.. image:: ../runs/layout8.png
   :width: 600
   :alt: Routed layout of the 8-lane derivative

The 8-lane derivative (run 023) keeps the data flow on a larger die. The
feature memories sit over the spine, and the eight model memories in four
facing pairs in two tiers, each pair's channel holding its two lanes.

.. image:: ../runs/spares8.png
   :width: 600
   :alt: Spare clusters of the 8-lane derivative

The derivative's 51 spare cell clusters (run 023).

.. image:: ../runs/layout8_fast.png
   :width: 600
   :alt: Routed layout of the 147.456 MHz grade

The 147.456 MHz grade (release 1.7's layout, run 032) keeps the
derivative's floorplan with a placement, clock tree and routing of its own.
Its feature read clock branches run north from the root buffer at the
south edge by the spine.
