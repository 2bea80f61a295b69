Design review
=============

The plan was reviewed twice before design work, each time against the
requirements and the plan alone, by working concrete cases through it. The
floorplan was reviewed again when trial synthesis chose 6 lanes (items FR-1
to FR-4), and the first signed-off layouts, bench and notes once more
(items R-1 to R-5). The release 1.1 plan for bank clock gates, the clock
tree and the power budget was reviewed against the specification alone
before its RTL was committed (items P-1 to P-12), and the release 1.2 plan
for spare cells, revision cells and the metal fix stepping against the
specification and the plan alone before any layout change (items M-1 to
M-15). The 8-lane derivative's chapter of the specification was reviewed
against the specification and its plan alone, after its first layout and
before its sign-off (items D8-1 to D8-10). The chapter on the 147.456 MHz
grade was reviewed against the requirements and the specification alone,
before the grade's first layout was judged (items F-1 to F-6). Release
1.4's hand-off was read as chip integration reads it, from the landed files
with no flow run (items H-1 to H-4). Release 1.5's timing views were
compared with sign-off's records of its release run (item C-1), and its
keep-out with the requirements (item C-2). The chapter on the compact
outline was reviewed against the requirements, its locked limits, its plan
script and its layout, after the part's second layout and before its
release (items C-R1 to C-R6). Release 1.7's sections on the grade's early
read clock branch and global route were reviewed against the requirements,
the chapter and the first routed layout of the change, before its sign-off
(items G7-1 to G7-8). Release 1.8's section on the rows at the keep-out was
reviewed against the requirements and the released layouts, before any
layout of the change was signed off (items K-1 to K-7), and the grade's
boxes at both channel mouths, its second global route and the scan
stitch's fallback against the requirements, the chapter and the trial logs,
before the grade's sign-off (items K-8 to K-14). Release 1.8's status path
was simulated after its release at the top and at the crossing alone, which
showed two faults (items S-1 and S-2), and the crossing bench written for
them showed a third (item S-3). Each
finding below was shown with a failing case. The plan was fixed as stated, and
no requirement was eased. The last column names the test or run that covers
the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - T = 1, two 2-state words with stay_0 = advance_0 = 0.7 and
       b = (40.0, 12.0) and (20.0, 30.0). Applying the recurrence at frame 1
       scores them 12.7 and 20.7, where equation (2) gives 40.0 and 20.0.
     - Medium
     - Frame 1 is a load: delta_1(0) = b_0(1), MAX elsewhere, no transition
       cost.
     - ``model/model_check.sv`` (hand-worked numbers), bench run
       ``test=short``
   * - DR-2
     - About 3,600 cells a lane give about 37,000 logic cells with 8 lanes
       and 29,800 with 6, so the rule "nearest 31,000" may pick 6, which
       misses the throughput limit of 8,272 cycles a word.
     - High
     - The count that decides is sign-off's logic cells (buffers and ties
       aside). The throughput limit follows the lane count, and 70 ms is
       stated for 8 lanes only. With 6 lanes the goal stands at 96T + 80 =
       12,368 cycles a word.
     - First-synthesis run record in ``runs/``, goal ``bench_word_cycles``
   * - DR-3
     - A core reset after beat 300 of a 545-beat word, with the source
       carrying on, takes beat 301 as a header and misframes every later
       word. A feature reset mid-utterance shifts every later dimension.
     - High
     - Words are framed by ``model_tlast``, utterances by ``feat_last``.
       Malformed ones are dropped and counted, and no source is assumed to
       restart with the reset.
     - Bench runs ``test=core_reset`` and ``test=errors``
   * - DR-4
     - A setting written over the ring, then a core reset alone: the core's
       copy returns to its default while a ring read returns the written
       value. A ring reset alone leaves the core with the old value.
     - Medium
     - The settings cross continuously, so the core's copy converges after
       either reset. The engine latches them at each utterance.
     - Bench runs ``test=core_reset`` and ``test=ring_reset``
   * - DR-5
     - N = 12: lane 5 has a state in pass 0 and none in pass 1. A gate that
       closes when the pass counter moves freezes dimensions 24 to 31 still
       in the pipeline.
     - Medium
     - Each lane's enable follows a valid bit carried down its pipeline, so
       the gate closes only after the pass's b is stored.
     - Bench run ``test=gating`` on RTL and on the netlists (gate
       simulation in sign-off)
   * - DR-6
     - A 210 um channel holds two lanes and their macro ties at about 78%
       before the clock tree and repair, and over 100% with 40 um halos.
     - High
     - About 300 um between facing macros with 20 um halos, about 63%
       before the tree and repair.
     - Channel density of the first placement run in ``runs/``
   * - DR-7
     - 2,200 x 1,470 um at 50% leaves 15.3 um2 a cell, where the kit gives
       about 22 um2 with scan flops and no full adder.
     - Medium
     - About 2,350 x 1,565 um, computed by ``scripts/outline.py`` from the
       first synthesis.
     - First-synthesis run record, outline in ``runs/``
   * - DR-8
     - The estimate left out about 310 ties for 2,446 tied macro pins,
       ties on the reset pins of registers without reset, and fanout-8 trees
       for scan enable, reset and clock.
     - Medium
     - Logic cells are counted as sign-off counts them, ties and buffers
       apart, and the specification says which registers have a reset.
     - First-synthesis run record
   * - SR-1
     - After a core reset the tail of a vocabulary (words 402 to 1,000) or
       of an utterance (frames 61 to 100) is accepted as a whole one, and
       the wrong result shows no error.
     - High
     - Start markers ``feat_first`` and ``model_tuser``. After a core
       reset each input discards beats up to its next start marker.
     - Bench run ``test=core_reset``
   * - SR-2
     - The dropped last word of a vocabulary takes the last-word flag with
       it, so the engine waits for another word and never sends results.
     - High
     - A dropped word whose header has the last flag leaves an end marker
       in slot order, and the engine finishes there.
     - Bench run ``test=errors``
   * - SR-3
     - After a core reset alone the first utterance can arrive before the
       ring has sent the settings again, and is scored with defaults.
     - Medium
     - ``feat_ready`` stays low until the core holds the settings
       (``STATUS.SETTINGS``).
     - Bench run ``test=core_reset``
   * - SR-4
     - With fewer than four words scored the number of result beats was
       not defined, so a receiver that counts four takes the next
       utterance's beats.
     - Medium
     - Exactly four beats, and empty ranks carry word 14'h3FFF and score
       32'hFFFFFFFF, which no scored word reaches.
     - Bench run ``test=errors``
   * - FR-1
     - With 6 lanes the outline is 1,460 um high, and two tiers of pairs
       leave a 274 um channel. Two 6-lane lanes are about 120,200 um2, so a
       channel starts at 74% and spills about 12% of its cells away from the
       macro pins at a placement density of 0.65.
     - High
     - Lanes 0 to 3 in one tier of two pairs with 325 um channels (about
       60%), the macros of lanes 4 and 5 along the south edge with their
       lanes above them.
     - Channel densities of the placement run in ``runs/``, printed by
       ``scripts/check_floorplan.tcl``
   * - FR-2
     - Stacked tiers abut: the MX macro of one pair touches the R0 macro of
       the next, and the two-port macro's Metal2 lies within 0.03 um of its
       edge, which gives 1,034 Metal2 spacing errors at 0.06 um.
     - High
     - Every macro keeps its 20 um halo to the next.
     - Macro spacing in ``scripts/check_floorplan.tcl``, DRC in sign-off
   * - FR-3
     - The build defaulted to 8 lanes in the RTL and the make files, so a
       clean build made the 10-macro design while the documents describe
       the 6-lane one.
     - Medium
     - 6 is the default everywhere, and the floorplan check counts the model
       macros.
     - ``scripts/check_floorplan.tcl`` in CI
   * - FR-4
     - The outline was 2,186.24 x 1,460.18 um, a ratio of 1.4972, because
       height and width were rounded up separately.
     - Low
     - The height is rounded to the rows first and the width derived from
       it.
     - ``scripts/outline.py``, aspect ratio in ``scripts/check_floorplan.tcl``
   * - R-1
     - No run looked at the gated clocks. A lane gate or the engine gate held
       open (seed 2 mutants 12, 28 and 108, seed 3 mutant 102) changes no
       result, so those mutants survived as power only, and the seed-2 draw
       stood at 25 of 30 against a bar of 26. A gate that closes before b is
       stored (DR-5) was seen only through wrong scores.
     - Medium
     - A monitor bound into every clock gate cell records the edges of the
       six lane clocks and the engine clock. The testbench checks them
       against the schedule of reads: every cycle of a live pass until its b
       is stored, no edge outside live passes, none while the engine is idle,
       and every cycle with ``CTRL.GATE`` at 0. The gating run adds N = 9.
     - The extra bench of both sign-off configurations and
       ``make bench-gated`` (every run on the RTL, with the monitor bound),
       run record ``runs/010-gating-checks.rst``
   * - R-2
     - Sign-off's rtl check leaves 470 of 19,377 compare points, the lanes'
       square stage, to 20,000 random cycles, and the project's own proof ran
       only on the synthesized and the placed netlists, so no proof covered
       the square stage of a final netlist.
     - Medium
     - ``make equiv-final`` proves the routed netlists of both revisions equal
       to the RTL at every output and macro pin, and is a step of
       ``make signoff``. Neither proof leaves a compare point undecided.
     - ``make equiv-final``, run record ``runs/012-final-equivalence.rst``
   * - R-3
     - The kit's extra DRC rules had never finished on this layout. Whole
       runs leave them out above 10,000 cells, as a release does, and two of
       their decks had run for 75 minutes in run 004 without an end.
     - Low
     - The drc check alone, with the extra rules and a raised patience, on
       the final GDS of each revision (``signoff/draytonite_extra.toml``,
       ``signoff/draytonite_eco_extra.toml``).
     - Run record ``runs/009-extra-drc.rst``
   * - R-4
     - The integration notes took their figures from the layouts of runs
       002 C and 004, which both released revisions replace. Their mean slow
       ``core_clk`` insertion was 2.317 ns, against 2.396 ns on the final
       views. They gave the pin order only as name order with a span per
       group, so no pin position could be checked against the layout.
     - Medium
     - The notes take outline, keep-out, power feed, clocks, port budgets
       and the differences between the revisions from the released layouts
       and their hand-off views. ``doc/pins.rst`` lists every pin with its
       edge, layer and centre, generated from the final DEF of both
       revisions, which must agree.
     - ``make handoff``, ``make pin-table``, run record
       ``runs/011-handoff-views.rst``
   * - R-5
     - The specification's opening gave ten SRAM macros and about 31,000
       standard cells, where the released block has eight macros and 31,735
       logic cells with 6 lanes.
     - Low
     - The opening states eight macros and 31,735 logic cells in the 6-lane
       build.
     - ``doc/specification.rst``, first paragraph
   * - P-1
     - T = 1, three 16-state words at full rate: the engine frees slot 0
       while the third word is still arriving. With the word slot bank gated
       by "word staged" alone, the slot's full bit would stay set and the
       engine would take a stale descriptor. A dropped last word (N = 0)
       would leave no end marker.
     - High
     - Full bits, claims, head and tail stay on the loader's clock. The slot
       bank holds the descriptors alone, whose enable is a word or an end
       marker staged. The bank table lists each bank's registers, and the
       rule that valid, full and busy bits never sit in a bank.
     - ``make bench-banks`` (shadow copy of every bank register), bench runs
       ``test=short`` and ``test=errors``
   * - P-2
     - N = 16: with the fetch and add stage valid bits inside banks gated by
       ``busy`` and by fetch valid, neither bit could clear after the last
       state, and state 0 would be written again in every later cycle.
     - High
     - The valid bits of the fetch, add and minimum stages and ``busy`` run
       on the engine clock. The banks hold the stage data alone.
     - ``make bench-banks``, bench runs ``test=gating`` and ``test=random``
   * - P-3
     - A header taken, then one idle cycle at the source: with the port
       register's valid bit inside a bank gated by "beat taken", the header
       would be seen twice and the word dropped.
     - High
     - The ports' valid and ready bits stay on the free clock. The port banks
       hold the beat data and its flags.
     - ``make bench-banks``, bench runs ``test=random`` (gaps and back
       pressure on every port)
   * - P-4
     - The budget reached 47.5 mW with no margin, and the production ECO
       can only add cells.
     - Medium
     - The budget is derived bank by bank from measured load shares and
       carries a margin for the ECO's cells. The production revision is
       measured on its own routed database.
     - Sign-off's power check in both configurations, run records of release
       1.1
   * - P-5
     - 2,518 x (4.3 - 0.5) uW gives 19.63 mW of flops, so the stated figures
       summed to 47.53 mW. The basis "under 20% of cycles" would leave
       0.86 uW a flop, and the enable logic and hold buffers were not
       counted.
     - Medium
     - The budget is restated from the per-bank load shares of the workload
       (``make bench-banks`` prints them) and the power of the routed
       layout by class.
     - ``make power-breakdown``, run records of release 1.1
   * - P-6
     - The gated clock monitor records only the lane and engine clocks, so
       no run would see a bank gate that closes too early, and the text
       still said that every gated clock runs with ``CTRL.GATE`` at 0.
     - Medium
     - Each bank register is compared in every cycle with a shadow copy on
       the free clock under the table's condition, and every bank clock must
       run while ``scan_en`` is high. The ``CTRL.GATE`` sentence names the
       engine and lane clocks.
     - ``make bench-banks`` and its faulted copies (``make
       bench-banks-faults``), extra bench of both sign-off configurations
   * - P-7
     - No register can hold the bank gates open, so a wrong enable in
       silicon could not be switched off by software.
     - Medium
     - Not adopted in release 1.1, which keeps ``CTRL`` and the ID. Every
       bank register keeps its own load condition, so an enable that is a
       superset of it changes nothing, and the shadow checks show any
       enable that misses a load. Adopted in release 1.2 as the metal fix
       stepping: ``CTRL.GATE`` = 0 holds every bank gate open through the
       gates' test input (M-1 to M-15).
     - ``make bench-banks``, ``make bench-metal``
   * - P-8
     - The gating check figure for the model port left out the setup
       uncertainty and the gate's own setup (2.6 ns, not 3 ns), the result
       data enable also depends on ``result_ready``, and hold was not
       mentioned.
     - Low
     - The three port-derived enables are named with their figures, and
       the gating check is timed for setup and hold at every corner.
     - Sign-off's slack check (clock gating checks in every mode and corner)
   * - P-9
     - The timing section said every macro is clocked from its read
       registers' tree, which no longer holds for the feature memories.
     - Low
     - A feature memory's clock joins the leaf that drives its read
       register's gate, on the same free branch.
     - Sign-off's slack check, slow setup of the feature read registers
   * - P-10
     - The latched ``CTRL.GATE`` had no stated reset value.
     - Low
     - The latched copy resets to 1, the ``CTRL`` default, as the RTL
       already did. The locked gated clock checks still skip the time from
       a core reset to the next ``feat_last``.
     - Four-state bench runs (``make bench-sim``), bench run
       ``test=core_reset``
   * - P-11
     - "Utterance starts" could be read as the first feature beat, which
       would miss a ``THRESHOLD`` write during capture.
     - Low
     - The control settings bank loads in the cycle after ``feat_last`` is
       taken, when the engine leaves idle.
     - ``make bench-banks``, bench run ``test=ring``
   * - P-12
     - The freeze section still described release 1.0 alone.
     - Low
     - Release 1.1 keeps the die, keep-out, pins, macros and grid of 1.0
       (``OUTLINE_DIE``), and the section gives 1.1's area and utilization.
       The production ECO runs again on the new base.
     - ``make outline``, ``make check-floorplan``, sign-off's frozen check
       of the production configuration
   * - M-1
     - The plan put one repeater near the middle of any link over 800 um. The
       link from the root to the feature memory 0 read gate is 1,700 to
       1,900 um, so each half is 850 to 950 um before the spare's offset, and
       a 950 um hop of sg13g2_buf_8 reads 0.59 ns of slew at slow, 1,040 um
       0.70 ns.
     - Medium
     - Every link over 700 um is cut into hops, each ending on the free
       large spare within 700 um of its driver that lies nearest the load,
       and a hop that no spare shortens by 100 um stops the ECO.
     - ``eco/metal.tcl`` log, sign-off's slew check of
       ``signoff/draytonite_metal.toml``
   * - M-2
     - The root was the buffer nearest its loads' centre, so the MUX2
       (sg13g2_mux2_1, 0.45 ns at about 320 um) could drive an 800 um link,
       1.29 ns.
     - Medium
     - The root is a large buffer of the MUX2's own cluster, and the MUX2
       drives it alone.
     - Sign-off's slew and slack checks of the metal fix
   * - M-3
     - Groups of at most eight within 400 um could never join the lower west
       and the east column, 873 um apart, into one root. The outcome stated
       in the plan gave the root nine loads, over the fanout limit of 8.
     - Medium
     - The radius applies to the leaf groups alone. Leaf drivers are grouped
       without it while more than eight are left, and the rest hang on the
       root as a star. No gate hangs on the root.
     - Sign-off's fanout check of the metal fix, ``eco/metal.tcl`` log
   * - M-4
     - After a core reset the core's copy reads ``GATE`` = 1 for up to 16
       ``ring_clk`` cycles after the release (about 78 core cycles), while
       the model port already takes beats, so the loader's banks gate
       although ``CTRL.GATE`` = 0.
     - Medium
     - The core term is copy | ~``STATUS.SETTINGS`` (an inverter and a NAND2
       of the same cluster), so the core's bank gates stay open from a core
       reset until the core holds the settings.
     - ``make bench-metal`` (core reset runs)
   * - M-5
     - Rerouting would leave stale metal fill near the new wires, and the mask
       list allowed no fill datatype.
     - Medium
     - No change: the block carries no metal fill, which the chip adds. The
       specification says so.
     - ``make metal-checks`` (GDS layers against the production GDS)
   * - M-6
     - The frozen keep list has no key for the power grid or the macros,
       whose Metal1 rails and Metal5 straps lie on layers that the fix may
       change.
     - Medium
     - The project's own comparison of the DEF files fails on any change of
       special nets, macros or other cells.
     - ``make metal-checks`` (``scripts/net_changes.py --metal-only``)
   * - M-7
     - The layout flow's tie repair replaces each tie cell with new ones
       beside its loads, so the four revision cells would not survive to the
       layout.
     - Medium
     - The floorplan step marks the four cells and their nets ``dont_touch``
       ahead of the tie repair, and the placement check fails unless each
       drives its own net.
     - ``make place`` (placement check), CI
   * - M-8
     - A patch that changed the cell kinds of bits 0 and 1 would not match
       the layout, in which the named cells keep their kinds and swap nets.
     - Low
     - The RTL patch swaps the connections, as the layout does.
     - Sign-off's equiv and rtl checks of the metal fix, ``make
       metal-equiv``
   * - M-9
     - A spare flop needs a clock to be used, which changes the frozen clock
       tree, and it would be unscanned.
     - Low
     - Stated: such a fix joins a leaf with fewer than eight sinks, lists the
       flop under the frozen check's exceptions with its reason, and the
       flop stays unscanned.
     - Not exercised: the metal fix uses no spare flop
   * - M-10
     - The cluster area was given as 216.74 um2, where the LEF gives
       217.74 um2.
     - Low
     - Corrected.
     - ``make spare-report``
   * - M-11
     - The hold estimate's own figures gave 0 ns, not 0.1 ns, and the
       fallback of a deeper tree level does not exist for a gate already on
       a leaf.
     - Low
     - Recomputed (about 0 ns worst bound, +0.15 ns typical), no gate on the
       root, and a free small spare as delay in front of a gate that
       misses.
     - Sign-off's hold check at fast with 60 ps of uncertainty, metal fix
   * - M-12
     - The interface gave ``ID`` = 16'hD716 as the default in every
       revision, left out the ring reset's effect on bank gates, and
       counted the reset caveat from the release only.
     - Low
     - The default refers to the revision table, the ring reset is stated,
       and the caveat is gone with M-4.
     - ``make bench-metal`` (``ID`` reads 16'hD726)
   * - M-13
     - In capture the term comes from scan-loaded registers, so the
       production capture patterns do not fit the metal fix.
     - Low
     - Stated in the specification and the integration notes: the capture
       patterns are generated again for the metal fix.
     - Not covered: the project makes no capture patterns
   * - M-14
     - The strip between the east feature memory and the keep-out lay in no
       region, and its north end is over 250 um from every cluster.
     - Low
     - The east column gets a ninth cluster in that strip (42 clusters).
     - ``make spare-report``
   * - M-15
     - The 250 um distance from any cell to a cluster holds only as a
       straight line in the spine, 304 um as x plus y.
     - Low
     - The claim is about 300 um as x plus y, measured over every cell of the
       routed base.
     - Run record of the first layout with spare cells
   * - D8-1
     - The chapter named the broadcast and the macro read registers at fast
       as the binding hold paths. The read register has about +1.5 ns,
       because the SRAM's clock-to-data time at fast is 1.9 ns or more. The
       SRAM input pins bind, at both corners: A_ADDR holds 0.34 ns at fast
       and 0.85 ns at slow, so from a register clocked with the macro the
       slack is -0.26 ns at fast and -0.62 ns at slow (B_DIN -0.75 ns).
     - Medium
     - The chapter names the SRAM inputs at both corners, states that the
       flow's hold repair works on both, and budgets one or two delay cells
       a pin, 1.3% to 2.7% of the cell area.
     - Sign-off's slack check at slow and fast with 60 ps of uncertainty,
       and ``make derivative-checks`` (hold share), run 023
   * - D8-2
     - The energy estimate took the lanes as 60% of run 022's power. No bank
       gate stands inside a lane, so they are about 77% of it, and the
       derivative comes to about 4,245 nJ (63.4 mW), not below 4,000 nJ
       (58 mW).
     - Low
     - Restated as about 4,250 nJ and 63 mW, within the limit of 4,780 nJ.
     - Sign-off's power check and the ``word_energy_nj`` goal, run 023
   * - D8-3
     - 6,349 flops in eight chains balanced within one flop are 793 or 794
       a chain, not 792 to 796.
     - Low
     - Restated from the routed layout's chain list.
     - ``make derivative-checks`` (scan shift on the routed netlist, chain
       lengths in the floorplan check)
   * - D8-4
     - The chapter put the loader in the west column beside the model pins,
       where its own region table shows 1,566 um2 of cells, less than the
       35 flops of the model port register alone.
     - Medium
     - The chapter gives the loader's place in the routed layout, at the
       spine end of the lower tier between the four channel mouths, with its
       port register about 600 um from the pins. The 4.1 ns budget on
       ``model_*`` keeps about 2.8 ns of slack by the reviewer's estimate.
     - Sign-off's slack and constrained checks on the ``model_*`` budget,
       run 023
   * - D8-5
     - With the loader in the west column, the write buses of pairs 1 and
       3 (about 84 wires) would cross the spine in the 20 um between the
       tiers, 47 tracks a horizontal layer, with Metal5 shared by the power
       straps.
     - Medium
     - With the loader between the four mouths (D8-4), only the 36 model
       stream nets take the gap, and the write buses stay short.
     - Global route without overflow and sign-off's routing check, run 023
   * - D8-6
     - The strip beside the keep-out holds 28,312 um2, two clusters by the
       rule, but the table gave it one and counted it into the east
       column's 15 as well.
     - Low
     - The strip is a region of its own with two clusters, and the east
       column below the keep-out has 14.
     - ``make derivative-checks`` (spare cells by region), run 023
   * - D8-7
     - The columns added to 2,381.95 um against a core 2,371.68 um wide, so
       the east column seemed to overlap the east macros by 10.27 um.
     - Low
     - The positions are restated from the die's west edge, where the core
       ends at 2,381.76 um, and the spine is 169.81 um once the east macros
       are on the track grid.
     - ``make derivative-checks`` (floorplan check of macro places and
       channels)
   * - D8-8
     - Two of the 38 bank gates (settings hold, status copy) are on
       ``ring_clk``, so ``core_clk`` reaches 36 in the functional mode, not
       38.
     - Low
     - Restated by clock.
     - Bank gate checks at eight lanes (extra bench of
       ``signoff/draytonite8.toml``)
   * - D8-9
     - The bound of 64T + 80 holds only with the next word staged. A word
       needs 1 + 34N beats of model stream (545 for 16 states), so below
       T = 8 the stream sets the word rate (545 cycles against 144 at
       T = 1).
     - Low
     - The specification and the interface state the condition and the
       stream-bound range.
     - Bench run ``test=workload`` at eight lanes (``word_cycles``), and the
       derivative bench's gating cases of N = 8, 9 and 16
   * - D8-10
     - The south margin read 28 um where the stack gives 58.26 um, the
       gated clock checks spoke of six lane clocks, and a lane was taken as
       60,000 um2 where the two outlines give about 48,000 um2.
     - Low
     - Corrected.
     - Gated clock checks at eight lanes (extra bench of
       ``signoff/draytonite8.toml``), run 023's region table
   * - F-1
     - The feature read needs 7.66 ns from the macro's clock edge (6.81 ns
       derated access, 0.31 ns setup, 0.29 ns enable mux, 0.25 ns
       uncertainty). A 1.05 ns lead leaves about +0.15 ns after the derate
       on the added clock path, a 0.9 ns lead about +0.02 ns, and an A_CLK
       slew of 0.5 ns at slow (within the clock-net limit) adds 0.07 ns of
       access time that no target bounded.
     - High
     - The feature lead is bounded to 1.0 to 1.8 ns for every read register
       bit at slow, and the read clock's slew to 0.35 ns at slow (6.50 ns
       access). The 0.11 ns between the chapter's sum and run 023's slack is
       the tree's reconvergence credit, now stated.
     - Clock schedule step of ``make fast-checks``, sign-off's timing of
       ``signoff/draytonite8_fast.toml`` (run 025)
   * - F-2
     - Budgets scaled with the period (2.75, 3.42 and 3.08 ns) give the
       block more time and the chip 0.55, 0.68 and 0.62 ns less on wires
       that do not change, though the requirements state 3.3, 4.1 and 3.7
       ns.
     - High
     - The grade's constraints keep 3.3, 4.1 and 3.7 ns, which also meet
       the grade's limits. The port paths are left to repair.
     - Sign-off's timing and sdc checks of
       ``signoff/draytonite8_fast.toml`` (run 025)
   * - F-3
     - The chapter's fallback, a new synthesis at 6.781 ns, would size a new
       outline about 0.4% larger, past the die goal, and move every macro
       and pin.
     - Medium
     - The grade keeps the derivative's outline file whatever its netlist.
     - Floorplan comparison step of ``make fast-checks``
   * - F-4
     - The clock targets mixed a typical slew with slow bounds, did not say
       which read register bit a lead is taken to, and gave no bound at
       fast. The derivative's model read already sees its macro clock late
       on some bits.
     - Medium
     - A lead is taken to every bit, bounded at slow by its smallest and
       largest value, positive at fast, with a slew bound on the read
       clocks at slow.
     - Clock schedule step of ``make fast-checks``, which fails on the
       derivative's own tree (``make fast-faults``)
   * - F-5
     - The grid and feed points are frozen while the current rises by about
       1.26, and the chapter gave no drop figure.
     - Medium
     - The chapter scales the derivative's 0.081% to about 0.10%.
     - Sign-off's ir check of ``signoff/draytonite8_fast.toml`` (run 025)
   * - F-6
     - The port paragraph named the budget cuts as the internal loss, the
       lead at fast was given as both 0.2 and 0.45 ns, and the Liberty ranges
       quoted were not the kit's (6.31 to 6.73 ns and 5.15 to 5.57 ns).
     - Low
     - Corrected.
     - None
   * - H-1
     - Every part's LEF blocked Metal1 to TopMetal1 over the whole outline.
       A chip that places its process monitor in the 6-lane block's
       keep-out, (1,823.55, 1,094.31) to (2,188.32, 1,459.08) um, and routes
       its pins on Metal2 finds the cell inside the block and Metal1 to
       Metal4 obstructed. The 8-lane parts' 398.79 um square fails the same
       way.
     - High
     - The abstract has an OVERLAP footprint of the outline less the
       keep-out, Metal1 to Metal4 obstructions over the footprint only, and
       in the square the block's Metal5 and TopMetal1 shapes alone. Pins and
       straps are unchanged.
     - Abstract check of ``make handoff`` on all five LEF files, ``make
       abstract-faults``, ``make abstract-trial`` (run 027)
   * - H-2
     - The integration notes said that the block has routing blockages on
       Metal1 to Metal4 over the keep-out, while no final DEF carries one.
     - Medium
     - The notes say what keeps the square free: the routed databases carry
       the blockages, the flow's final DEF drops them in the stock final
       step and is not a hand-off view, and no cell or Metal1 to Metal4
       shape lies there. They say what the chip may do in the square.
     - Keep-out section of the database read-back in ``make handoff`` and
       its fault case in ``make handoff-check-faults`` (run 027)
   * - H-3
     - The grade's locked limits asked for port budgets scaled with the
       period (2.75, 3.42 and 3.08 ns), looser than the requirements' 3.3,
       4.1 and 3.7 ns, and the grade's configuration still said so.
     - Medium
     - The locked file now states the requirements' budgets and was copied
       unchanged. The configuration's note was corrected. The grade's
       constraints already used these budgets.
     - Sign-off of ``signoff/draytonite8_fast.toml`` in the release run
       (run 028)
   * - H-4
     - The README had 426 lines, three pictures and each release's history,
       and named tags that the repository's history does not hold.
     - Medium
     - The README opens with the design, one small picture and a table of
       targets against results. The history moved to
       ``doc/release_notes.rst``. Releases are named by commit.
     - None
   * - C-1
     - Both SPEF files of every part held one nominal extraction, made with
       the database's via resistance at a tenth of the kit's. On the base's
       views setup at slow read +1.182 ns and hold at fast +0.071 ns, where
       sign-off, which scales the reference rules' capacitance by 1.12 at
       slow and 0.88 at fast, read +1.159 and +0.058 ns. A chip that times
       the block from the views sees a faster slow corner and a slower fast
       corner than the block was signed off at.
     - Medium
     - Each corner's session puts the technology LEF's via resistance back,
       extracts with the kit's reference rules and writes the corner's
       factor into the SPEF's capacitance unit. The Liberty models and
       timing reports follow. The notes give the new figures and the 3%
       more capacitance of the layout tool's extractor.
     - Read-back of ``make handoff`` on all five parts and the comparison
       with sign-off's figures (run 029)
   * - C-2
     - The row ends' NWell and pSD shapes reach up to 0.21 um into the
       keep-out of the 6-lane parts (0.15 um in the 8-lane parts), which the
       requirements keep free of cells.
     - Low
     - The released layouts stay as they are and list it. The compact part
       ends its rows 1 um short of the square and blocks Metal5 over it, so
       no shape but its TopMetal1 straps lies there.
     - ``make compact-checks`` (GDS keep-out check) and ``make
       compact-faults`` (run 030). The released parts fail the same check
       (0.21 and 0.15 um), as listed
   * - C-R1
     - The chapter said the feature port's registers stand at the pins. In
       the layout its 76 skid registers stand in the band, at least 986 um
       from the north pins, and ``feat_ready`` runs about 1,250 um.
     - Medium
     - The chapter says the crossing lies inside the 3.3 ns port budget and
       gives sign-off's slacks (+1.465, +1.869 and +3.361 ns at slow). No
       register placement holds the port at its pins, which stays listed.
     - Sign-off's timing of the port budgets (run 030)
   * - C-R2
     - The broadcast figures joined two paths (eight stages from bit 0, 2.91
       ns and +4.46 ns from bit 12), and the reach assumed the register at
       the spine, where it is 300 to 380 um west of it.
     - Low
     - The chapter gives sign-off's worst path (bit 0 to lane 3, eight
       stages, 3.22 ns, +4.145 ns) and the measured reach of 1,746 um.
     - Sign-off's timing (run 030)
   * - C-R3
     - The chapter said the spine was narrowed to widen the east column,
       where the margin and the keep-out fix both columns, and it left out
       260 registers of lanes 2 and 3 in the east column.
     - Low
     - Corrected in the chapter.
     - Run 030
   * - C-R4
     - The east column holds 178,668 um2 on the final layout, which asks for
       9 clusters where it has 10.
     - Low
     - The chapter says it keeps one cluster more than the rule asks.
     - ``make compact-checks`` (spare cells, run 030)
   * - C-R5
     - The chapter counted 26 VSS straps. The feed points lie on 25, and the
       26th shape is a 16 um stub.
     - Low
     - Corrected in the chapter.
     - ``signoff/draytonite_compact.power.toml``
   * - C-R6
     - The chapter cited run 030, which had no record in ``runs/``.
     - Medium
     - ``runs/030-compact-outline.rst`` and its row in the index.
     - Run 030

   * - G7-1
     - The planned read setup (+0.515 ns) was bank 0's, and the older column
       was bank 0's too, while the text compared with bank 1's +0.223 ns.
       The worst read gained 0.150 ns, not 0.29 ns.
     - Medium
     - The chapter gives both banks in both columns (+0.274 and +0.223 ns
       before, +0.343 and +0.376 ns on the final views).
     - Clock schedule and views of run 032, sign-off's timing (+0.347 ns)
   * - G7-2
     - The expected read gain was built from wrong parts. The sharp edge
       saves 0.111 ns of clock-to-data time (0.120 ns derated), not 0.05 to
       0.07 ns, the reconvergence credit falls from 0.073 to 0.021 ns, and
       the timed lead grows by 0.043 ns only. The root buffer drives the
       edge at 0.22 ns, not 0.03 ns.
     - Medium
     - The chapter takes the read term by term as the review did.
     - Run 032
   * - G7-3
     - The schedule takes leads late to late, and the timer captures on the
       early register arrival. At the window's lower edge (a lead of 1.0 ns
       and a 0.35 ns edge) bank 1's read would come to -0.02 to +0.01 ns,
       so a layout can pass the schedule and fail the read. Three
       clock-to-data figures were off (6.478, 6.529 and 0.083 ns).
     - Medium
     - The window stays as planned and the chapter says that the read rests
       on sign-off's timing. The figures are corrected. The check is not
       changed, which stays listed.
     - Sign-off's timing of the reads (run 032)
   * - G7-4
     - The macro input costs left out the clock slew terms. The sharp edge
       raises the macro's setup times by 0.375 ns and cuts its hold times by
       0.37 ns, so with release 1.6's hold delay cells on ``read_request``
       the inputs would keep about +0.41 ns, not +0.8 ns.
     - Medium
     - The chapter gives the slew terms, the floor with the delay cells and
       the layout's +1.407 ns, which depends on hold repair placing none.
     - Views of run 032
   * - G7-5
     - The first layout's worst end was the gating check of
       ``u_control.u_settings_gate`` (+0.013 ns on the views, +0.073 ns in
       sign-off). Its enable carried three delay cells (1.88 ns) that no
       sign-off end needs. The chapter also said nothing else of the tree
       changed, where the builder made a new tree from the new placement.
     - High
     - The delay cells served removal checks from ``test_mode``, timed only
       in the layout view. The grade's constraints drop hold checks from
       the pin there, since both sign-off modes hold it by case analysis.
       The rebuilt layout reads +0.229 ns in sign-off, and its worst gating
       check keeps +0.464 ns on the views. The chapter describes the tree
       as built.
     - Sign-off of run 032
   * - G7-6
     - The branch's routed spans reach 1,157 um, above the 1,000 um that the
       chapter gave as the longest wire. The script bounds the distance
       between buffer places.
     - Low
     - The chapter states the bound as a distance and gives the routed
       lengths. The edges fit (0.153 ns at most on the branch).
     - Clock schedule of run 032
   * - G7-7
     - The global-route cause and fix were not shown by the evidence. Each
       placement was tried once, the differences lay within the baseline's
       5 to 7 edges, and the trials did not say which read clock they had.
     - Medium
     - The chapter lists every trial with its read clock, adds the root
       branch without the boxes (6 edges at the corner) against with them
       (none), and gives the Viterbi unit's timing after the move.
     - Global route of run 032
   * - G7-8
     - The chapter cited a run with no record and a script that did not
       exist, and the reviewed layout was built from scripts that were not
       committed.
     - Low
     - ``runs/032-grade-branch.rst`` and its index row. The script's name is
       corrected, and the final layout was built from committed scripts.
     - Run 032
   * - K-1
     - The planned 1.0 um clearance kept the kit's space between wells of one
       net (NW.b, 0.62 um) only. A chip well of another net at the square's
       edge needs 1.8 um (NW.b1), and the block's NWell would have stood
       0.75 um (8-lane, west), 1.17 um (base) and 0.975 um (compact, as
       built) from the square.
     - Medium
     - The clearance is the NWell reach past a row's top plus NW.b1, 0.39 +
       1.8 um, rounded up to 2.2 um, in the base and the 8-lane outline. The
       compact part keeps its layout, and the integration notes say how far
       inside its square a chip well of another net must stand.
     - ``make keepout-all`` with a 1.8 um NWell space on the five rebuilt
       parts (run 034)
   * - K-2
     - Nothing failed on a shape outside the square but within the
       clearance. The GDS check only printed the gaps, west and south but
       not at the corner, the floorplan check had no fault case for a row in
       the clearance of the base, and the GDS faults had no well just
       outside the square.
     - Medium
     - The GDS check fails an NWell nearer the square than a given space and
       reports the corner too. New fault cases: an NWell box 0.9 um west of
       the square, and a row three sites longer than the cut. The plan and
       the floorplan check each carry the clearance, so that the check holds
       the plan to the specification's figure.
     - ``make keepout-all``, ``make check-floorplan-faults`` (CI)
   * - K-3
     - ``doc/integration.rst`` still said the rows were cut back to the
       square's west edge and reached 0.21 um in (0.15 um in the 8-lane
       parts), and the grade's GDS has NWell 0.180 um and one pSD shape
       0.010 um in. The plan named no document for chip integration.
     - Medium
     - The integration notes give each part's row ends, its measured gaps
       and what the chip may draw at the square's edge, and the release
       notes the layers that changed.
     - Release 1.8 documents (run 035)
   * - K-4
     - The clearance came from the side reach (0.30 + 0.62 um), while the
       reach past a row's top gives 1.01 um. The reach table merged top
       and bottom, so it could not support the figures for the rows below
       the square.
     - Low
     - ``scripts/cell_reach.py`` gives each of the four edges, and the
       clearance is taken from the larger reach.
     - ``scripts/cell_reach.py``, the gaps of ``make keepout-all``
   * - K-5
     - The 8-lane outline's loss was given as 390 um2, where 103 rows of two
       sites make 374 um2.
     - Low
     - The chapter gives the figures of the 2.2 um clearance (934 and 1,479
       um2 in the 8-lane outline, 853 and 1,350 um2 in the base).
     - Chapter, rows of run 034
   * - K-6
     - A single global route without the grade's boxes was to decide whether
       they stay, though one build varies by one or two edges and the cause
       lies about 360 um from the keep-out.
     - Low
     - The boxes stay, found from lane 3's macro. The trial without them is
       kept as a check on the cause only.
     - Global route trials of run 034
   * - K-7
     - The plan said the power grid stays as released, but the Metal1 rails
       shorten with the rows, and it did not say which parts are rebuilt or
       which production figures are measured again.
     - Low
     - The chapter says so, and lists the rebuilt parts and the production
       ECO's counts and hold share as measured again.
     - Run 034, ``make fast-checks`` (the grade's rows and grid against the
       new derivative's)
   * - K-8
     - The trial table counted edges over from the congestion report files,
       which keep the markers of an earlier route when a later route stores
       none. For the builds without a second route the router's last
       messages do not state the count at the end (``GRT-1279``).
     - High
     - The table gives the last ``GRT-9010`` count and says which rows end
       on a second route's own report.
     - Chapter, trial logs of run 034
   * - K-9
     - No timing repair follows the second global route. The chosen
       layout's hand-off views read -0.002 ns of setup at slow on one
       recovery check, where release 1.7's read +0.211 ns, and the hand-off
       step only reports the figure.
     - High
     - The chapter and the README state it. Sign-off's timing of the
       routed layout decides, and the views' shortfall is listed as open.
     - Sign-off of the grade (run 034)
   * - K-10
     - Overflow left by the second route fails no step, and the second
       route writes no report file of its own.
     - Medium
     - Listed as open. The count at the end is read from the route's
       console report in the run record.
     - Run 034 record
   * - K-11
     - Lane 6's boxes rest on one build, and the spot that the skew-bound
       trial left over capacity lay in lane 6's halo, outside both new
       boxes. The caveat on single builds had been dropped.
     - Medium
     - The chapter restores the caveat and says where that edge lay.
     - Chapter
   * - K-12
     - ``flow/blockages.tcl`` took the pin edge from a list of orientation
       names and accepted a lane of the west column, whose boxes would fall
       in the spine.
     - Low
     - The script stops on an orientation other than R0 or MX and on a
       macro outside the east column, and a floorplan with lane 1 stopped
       as it should.
     - Floorplan trials of run 034
   * - K-13
     - The scan stitch's fallback had no fault case, its error named the
       wrong cause, and the chapter said that the swap always happens.
     - Low
     - The error names the flop that may not move, and the chapter states
       the condition and that the fallback ran in one scratch build. No
       fault case was added.
     - Run 034 (scratch build at a 1.0 um clearance)
   * - K-14
     - The chapter still listed release 1.7's two boxes as the fix, gave the
       boxes' rows as about 15,000 um2 (32,709 um2 with lane 6's) and read
       as if release 1.7's tree had 11 levels.
     - Low
     - Corrected in the chapter.
     - Chapter
   * - S-1
     - One staged word of 1 to 3 states and an utterance of 2 to 8 frames
       whose last beat comes 0 to 40 cycles after the one before. In the
       cycle after ``feat_last`` is taken the engine state offered to the
       status crossing is 0, and ``STATUS`` read back to back goes 1, 0, 2
       in 2 to 6% of utterances.
     - Medium
     - The completed last beat in the feature port's input register counts
       as capturing until the engine leaves idle.
     - ``tb/engine_state_tb.sv`` (``make status-checks``), fault case
       ``engine_state_gap``
   * - S-2
     - A core reset of 1 to 38 ns just after the ring sampled the status
       request. The core reloads the held data two cycles after its release,
       while the ring still captures the old request, 1.76 ns after the data
       changed, and the ring then captures every two ring cycles (250 in
       20 us instead of 84).
     - High
     - After a reset of its sending side the crossing waits
       ``SOURCE_SETTLE_CYCLES`` before its first load, 32 core cycles for the
       status.
     - ``tb/crossing_order_tb.sv`` (``make status-checks``), fault case
       ``crossing_reload``
   * - S-3
     - A core reset of 1 to 38 ns just after the ring's acknowledge
       synchronizer caught the settings acknowledge. The core takes the
       still-raised request again at once and acknowledges it, and the
       ring takes that acknowledge for its next word, so it then loads
       every two ring cycles. Each word is still held 16.3 ns before its
       capture.
     - Medium
     - After a reset of its receiving side the crossing neither captures
       nor acknowledges for ``DESTINATION_SETTLE_CYCLES``, 32 core cycles for
       the settings and four ring cycles for the status.
     - ``tb/crossing_order_tb.sv`` (``make status-checks``), fault case
       ``crossing_recapture``

The review also worked cases that hold. The broadcast from the band to the
farthest lane input register (about 1,800 um, five sg13g2_buf_8 stages)
takes about 1.6 ns derated, about +4.9 ns of slack at slow with the clock
skew against it. The accumulate loop takes about 3.55 ns derated. The
vertical stack adds to the core height, the 68 feature pins fit the 70.4 um
gap, and the SRAM read setups keep +1.1 ns (512x64) and +2.0 ns (256x32).
The static drop was not computed in the review, because the chapter gives
no strap widths, so sign-off's ir check alone covers it.

The compact outline's review worked these cases without a fault: the
outline's rounding to 333 rows and 3,962 sites (65.27%, 2,462,787 um2), the
row area of 1,127,276 um2 and the channel heights drawn from it, the
vertical stack, every macro's place and orientation, the 210 pins with
their spans, edges and order against the base, the per-point currents of
the grid (0.087% and 0.090% expected, 0.083% and 0.089% measured), and the
spare counts by the rule.

The review of release 1.7's grade worked these cases without a fault: hold
at fast on the read registers (+1.633 and +1.706 ns on the first layout,
+1.50 to +1.64 ns by hand from the chapter's figures), the branch's edges
at slow with sign-off's 1.12 capacitance (about 0.13 ns by an RC estimate
of the longest span, 0.155 ns in the timer, A_CLK at 0.036 and 0.039 ns),
and the clock power (0.2 to 0.25 mW more). It did not check hold at slow,
the model memories' reads, the port paths or the power, and it did not run
global route.

The review of release 1.8's rows worked these cases without a fault: the
reach table, the row ends and site counts of the 1.0 um plan, the gaps
below the square (the last full row 1.89 um under it, FS in the base and N
in the 8-lane outline), lane 3's macro and the two boxes found from it
(within 0.51 um of the released ones), and every other object at the
square (pins, port buffers, spare clusters, fill, decap cells, antenna
diodes, clock buffers, Metal1 rails, TopMetal1 vias and labels). It did not
run a layout, DRC or the fault scripts, and it did not read the ECO and
metal fix GDS files.
