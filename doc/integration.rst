Integration notes
=================

Draytonite-ASR is delivered as one hard block, ``draytonite``, in three
revisions. Engineering samples use the base revision, and the production
stepping uses the production revision, which is an ECO on the routed base
with tighter hold and slew guidance. The metal fix revision is a later
stepping made on metal alone from the production revision: with
``CTRL.GATE`` = 0 it also holds the register-bank clock gates open, and its
``ID`` reads revision 2 (``doc/interface.rst``). All three have the same
outline, pins, macros, power grid and clock tree, so the chip's floorplan
takes any of them. Each revision has its own timing views, and the chip must
time each stepping with its own.

A smaller outline of the 6-lane block, the compact part
(``draytonite_compact``), has the same netlist, pins and pin order in a die
of 1,921.92 x 1,281.42 um, given under Compact outline at the end of this
note.

A second part, the 8-lane derivative (``draytonite8``), scores a word in
64T + 80 cycles instead of 96T + 80, for a chip that needs the full word
rate. It has the same ports, registers and pin groups, but its own outline,
pin positions, feed points, clocks and power, given under 8-lane derivative
at the end of this note.

Release 1.1 keeps release 1.0's outline, keep-out, pins and pin order,
macro placement, rows, tracks and power grid, so a chip floorplan made for
release 1.0 takes it unchanged. Run 017 rebuilt the base layout of both
releases from their commits (``e5c8b8e`` and ``39cb7a3``) and compared the
final DEF files: the DIEAREA, PINS, BLOCKAGES, ROW and TRACKS lines, the
placement of the eight macros and all 44,879 supply wire segments of
SPECIALNETS are identical, and ``make pin-table`` rewrites ``doc/pins.rst``
unchanged. What changed is inside the block: clock gates in front of 37
register banks and a clock tree with fewer levels, which lower the workload
power (under Power) and the clock insertion delay (under Clocks and resets),
and so the timing views.

Release 1.2 keeps the same floorplan again: its base has the same DIEAREA,
PINS, BLOCKAGES, ROW and TRACKS lines, macro places and 44,883 lines of
supply wiring as release 1.1's (run 020). Inside the block it adds 42
clusters of spare cells for later metal fixes (630 cells, 1.31% of the cell
area), which use no pin and no supply of their own, and its clock tree
arrives earlier (under Clocks and resets).

``make handoff`` writes the views of each revision into a folder of its own,
``build/handoff/base``, ``build/handoff/production`` and
``build/handoff/metal``, and reads every view back (run record ``runs/011-handoff-views.rst``). The figures in this note
come from those views unless another run or make target is named.

Hand-off views
--------------

=============================  ==================================================
File                           Content
=============================  ==================================================
``draytonite.gds``             Layout, top cell ``draytonite``
``draytonite.odb``             Routed database of the layout flow
``draytonite.lef``             Abstract: signal pins, the TopMetal1 supply
                               straps, an OVERLAP footprint of the outline less
                               the keep-out, and obstructions (under Outline
                               and keep-out)
``draytonite.v``               Netlist with the antenna diode, without fill and
                               decap cells
``draytonite_slow.lib``,       Timing models of the functional mode at
``draytonite_fast.lib``        slow_1p08V_125C and fast_1p32V_m40C
``draytonite_slow.spef``,      Parasitics of the routed block at maximum RC
``draytonite_fast.spef``       (slow) and minimum RC (fast)
``draytonite_func.sdc``,       Block constraints of each mode, written by the
``draytonite_shift.sdc``       timer after it resolved them
``timing_MODE_CORNER.rpt``     Setup and hold summaries and the worst paths of
                               each mode and corner
=============================  ==================================================

Note these limits of the views:

- Each SPEF is extracted as sign-off extracts its corners: with the kit's
  reference rules (``IHP_rcx_patterns.rules``, the flow's ``RCX_RULES``),
  the technology LEF's via resistance, and the capacitance scaled by 1.12
  at slow and 0.88 at fast. The factor stands in the file's ``*C_UNIT``
  line (``1.12 PF`` and ``0.88 PF``), so the chip's timer must read that
  line and not assume 1 PF. The kit's ``ihp-sg13g2.min.magic.rules`` and
  ``ihp-sg13g2.max.magic.rules`` are not used. On the base they gave about
  2.6 times the capacitance of the reference rules and -4.04 ns of setup
  slack at slow (``runs/029-handoff-corners.rst``).
- The layout tool extracts about 3% more capacitance than sign-off's
  extractor on the same rules. Setup at slow on the views is therefore 61
  to 103 ps below sign-off's in func (run 035), where the grade's views
  read +0.196 ns against sign-off's +0.275 ns. In shift the grade's ring
  outputs read 39 ps less hold at fast than at sign-off, on sign-off's own
  SPEF too (run 032). The sign-off figures are the block's margins: hold
  at fast +0.045 ns on the base and +0.040 ns on the production and metal
  fix revisions (run 035).
- The timing models cover the functional mode only. The chip times scan
  shift flat, from the netlist, the SPEF and ``draytonite_shift.sdc``.
- The timing models leave out the path exceptions that have ``-through`` or
  ``-to`` (the crossings between ``core_clk`` and ``ring_clk``), which makes
  them tighter than the block, and they count no driving cell into the input
  arcs.
- The SDC files give every port delay, except those of ``test_mode`` and
  ``scan_en``, with a ``-reference_pin`` on the register whose clock arrival
  is nearest the mean at slow. That register can change with the
  extraction, while the budgets stay as given. They need no environment
  variable and no helper script.

Outline and keep-out
--------------------

The outline comes from ``scripts/outline.py`` at the RTL freeze
(``runs/001-first-synthesis.rst``), and the keep-out from the final
database.

=======================  =============================================
Item                     Value
=======================  =============================================
Die                      2,188.32 x 1,459.08 um, origin at the southwest
Core                     (10.08, 11.34) to (2,178.24, 1,447.74) um
Keep-out                 (1,823.55, 1,094.31) to (2,188.32, 1,459.08),
                         a square of 364.77 um at the northeast corner
Top signal layer         Metal5
Supply layers            Metal5 and TopMetal1, TopMetal2 unused
=======================  =============================================

The keep-out is reserved for the chip's process monitor and its ESD clamp.
What keeps it free inside the block:

- The layout flow puts a placement blockage and routing blockages on
  Metal1 to Metal4 over the square at the floorplan, and cuts the rows back
  short of it (table below). The routed database of every revision still carries
  these blockages (``draytonite.odb``, checked by ``make handoff``). The
  flow's final DEF, which sign-off reads, does not: the stock final step of
  the flow removes routing obstructions before it writes the DEF. The DEF is
  not a hand-off view.
- No cell and no Metal1 to Metal4 shape of the block lies in the square.
  ``make handoff`` checks this on every part's GDS against its abstract.
- The block's Metal5 and TopMetal1 supply straps do cross the square, with
  the TopVia1 stacks where they meet. No signal wire of the block lies in
  the square, except in the 147.456 MHz grade, whose router runs one net
  (``_18865_``) on Metal5 across the square's southwest corner, its centre
  line at most 0.87 um inside the west edge and 0.63 um above the south
  edge (release 1.8; release 1.7 had two nets up to 4.8 um in along the
  south edge). The requirements keep the square free below Metal5 only,
  and the grade's abstract obstructs that wire.
- No shape of the block below Metal5 lies in the square, wells and
  implants included, in any part. ``make keepout-all`` checks every layer of
  the six GDS files (``scripts/check_keepout_gds.py``).
- No pin lies on the north or east edge along the keep-out.

The rows end short of the square so that the block's wells keep the kit's
space from any well that the chip draws in it. The kit's cells reach up to
0.30 um past their sides and 0.39 um past their tops with NWell. From
release 1.8 the rows of the base's and the 8-lane outline end 2.2 um or
more short, which keeps the 1.8 um between wells of two nets (NW.b1). The
compact part keeps the rows of its first layout, which end 1.0 um short. The
gaps below were measured on each part's GDS by ``make keepout-all`` (run
035), from the square's west edge, its south edge and its southwest corner,
for shapes within 5 um of it:

=========================  ===================  =====================  ==================  ===================
Part                       Rows end (west)      NWell                  Metal1              Metal2 to Metal4
=========================  ===================  =====================  ==================  ===================
Base, production, metal    x 1,821.12 um, 2.43  2.19 west, 4.25        2.43 west (rails),  0.365 west, 0.485
fix                        um short             corner, none south     2.52 corner         south, 1.88 corner
Derivative                 x 1,990.56 um, 2.49  2.22 west, 2.70        2.49 west, 3.00     0.425 west, 3.33
                           um short             corner, none south     corner              corner
Grade                      x 1,990.56 um, 2.49  2.22 west, 2.70        2.49 west, 3.00     0.425 west, 0.905
                           um short             corner, none south     corner              south, 3.33 corner
Compact                    x 1,600.32 um, 1.25  0.955 west, 1.15       1.25 west, 4.51     0.285 west, 0.38
                           um short             corner, none south     south, 1.44 corner  south, 0.335 corner
=========================  ===================  =====================  ==================  ===================

Every figure is in um. pSD and Activ stand farther off than NWell in every
part. Metal2 to Metal4 are signal wires beside the routing blockages, which
the router keeps at least their minimum space (0.21 um, Mn.b) from the
square.

What the abstract gives the chip. Each part's LEF describes the block as the
chip may use it:

- an OVERLAP footprint that is the outline less the keep-out, as two
  rectangles (the band south of the square across the whole width, and the
  part west of it)
- obstructions on Metal1 to Metal4 over the footprint only, so the square is
  open on these layers
- obstructions on Metal5 and TopMetal1 over the footprint, and in the square
  exactly the block's strap and via shapes on these two layers
- the signal pins and the TopMetal1 supply straps as in release 1.4

``flow/handoff_abstract.tcl`` writes it from the routed database: the
keep-out is the one hard placement blockage of the block, and the pins and
straps are those of the layout tool's own abstract, whose whole-outline
obstructions it replaces. ``scripts/check_abstract.py`` (run by ``make
handoff``) checks every LEF against the specification's square: no
footprint, obstruction or pin on Metal1 to Metal4 meets the square, every
shape that the GDS draws on Metal1 to TopMetal1 lies inside an obstruction
or a pin of its layer, and the pins equal those of the layout tool's
abstract. ``make abstract-faults`` shows that it fails on release 1.4's
abstract, on an abstract whose Metal2 obstruction leaves one routed wire
open, and on one with a moved pin.

What the chip may and may not do in the square:

- It may place its own cells there and route on Metal1 to Metal4.
- Its cells and routes must stay off Metal5 and TopMetal1 where the block's
  straps and vias are. The LEF obstructions give those shapes, and the
  spacing to them is the router's.
- In the base, the production ECO, the metal fix, the derivative and the
  grade, its cells and wells may stand on the square's edge, wells of any
  net included, because the block's NWell keeps at least 2.19 um from it.
  Its metal on Metal1 to Metal4 may reach the edge, because the block's
  wires keep their minimum space from it.
- In the compact part a chip well on the block's VDD may stand on the edge
  (NW.b, 0.62 um), but a well of another net must stand at least 0.85 um
  inside the west edge and 0.65 um from the southwest corner, because the
  block's NWell stands 0.955 and 1.15 um off (NW.b1, 1.8 um).
- The chip's DRC of the merged GDS checks all of this.
- It must place the monitor and the clamp as fixed cells. The placement
  check and the router of the layout tool honour the footprint, but its
  detailed placer takes the block as its bounding box and moves a cell that
  it may legalize out of the square.

``make abstract-trial`` builds such a chip top with the layout tool for
every part: the block with a 40 um ring, a kit buffer fixed at the square's
centre as the monitor, a net from a Metal2 pin on the north edge of the top
and one to a Metal3 pin on its east edge, routed on Metal2 and Metal3. The
placement check passes and the router reports no violation for every
part (six since release 1.6), while release 1.4's abstract fails both. The run record is
``runs/027-keep-out-abstract.rst``.

Pins
----

``doc/pins.rst`` lists every signal pin with its edge, layer and centre.
``make pin-table`` generates it with ``scripts/pin_table.py`` from the final
DEF of both revisions, and fails if the two differ in any pin. The pins are
identical in both revisions.

Pins are placed two routing tracks apart (0.96 um on Metal4, 0.84 um on
Metal3), in name order within each group and bit 0 first. Every pin except
``core_clk`` and ``ring_clk`` meets exactly one buffer, placed beside it and
marked dont_touch, so the chip sees one buffer input or output at each port.

=====================================================  =====  ======  ====
Group                                                  Edge   Layer   Pins
=====================================================  =====  ======  ====
``feat_*``                                             north  Metal4  68
``model_*``                                            west   Metal3  36
``result_*``                                           east   Metal3  50
``core_clk``, ``core_rst_n``, ``ring_clk``,            south  Metal4  22
``ring_rst_n``, ``scan_en``, ``scan_in[7:0]``,
``scan_out[7:0]``, ``test_mode``
``ring_in_*``, ``ring_out_*``                          south  Metal4  34
=====================================================  =====  ======  ====

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide and running
north to south over the whole core. VDD and VSS alternate, 37.8 um apart, so
each net repeats every 75.6 um. The first VDD strap is centred at
x = 23.68 um and the first VSS strap at x = 61.48 um. The LEF abstract holds
every strap shape.

We assume that the chip's TopMetal2 straps run east to west over the block,
VDD and VSS alternating 50 um apart, with VDD at y = 50 + 100k um and VSS at
y = 100 + 100k um. The block is fed where a TopMetal2 strap crosses a
TopMetal1 strap of its own net, which gives 408 points on VDD and 392 on VSS
(``make power-sources``, written to ``signoff/draytonite.power.toml``).
Sign-off computes the static drop from these points. The block may use 2.5%
of the supply on each rail. The three revisions of release 1.2 drop 0.069% on
the worst rail (``runs/021-release-1-2-clean.rst``), as release 1.1 did,
against 0.072% in release 1.0. The
chip's grid above TopMetal1 takes its own share on top. A chip with another
TopMetal2 pitch must rerun the drop analysis with its own points.

The chip's power budget takes the block's power on the sign-off workload
(bench run ``test=workload``, typical corner, func mode, activity of every
net of the final netlist from a run without cell delays, so glitch power is
left out), as sign-off's power check gives it:

=============  ===========  ===========  ===========
Class          Release 1.0  Release 1.1  Release 1.2
=============  ===========  ===========  ===========
Flops          29.16 mW     18.68 mW     18.61 mW
Macros         13.98 mW     13.98 mW     13.98 mW
Clock tree     8.84 mW      5.26 mW      5.63 mW
Other logic    7.32 mW      7.57 mW      7.57 mW
Total          59.30 mW     45.49 mW     45.79 mW
=============  ===========  ===========  ===========

The split is ``make power-breakdown`` on the base's report. In release 1.2
the production revision also reads 45.79 mW and the metal fix 45.79 mW
(run 021), since with ``CTRL.GATE`` = 1, as the workload has it, the metal
fix gates as the production revision does. The limit is 47.5 mW in each
revision. Leakage is 0.01 mW of it at the typical corner.
A workload that keeps the engine busier than the bench's raises the flop and
tree shares, since the gated banks then load more often.

Clocks and resets
-----------------

``core_clk`` and ``ring_clk`` enter on the south edge at the foot of the
central spine. The insertion delay below is the late arrival of the rising
edge at the flops' clock pins, with the 5% OCV derate, on the hand-off SPEF.
SRAM clock pins are left out, and the ring registers, which also see
``core_clk`` through the clock mux, count for ``ring_clk`` alone.

=========  ==========  =========  ===============================  ===============================
Clock      Revision    Registers  Slow (mean, range)               Fast (mean, range)
=========  ==========  =========  ===============================  ===============================
core_clk   base        5,515      1.973 ns, 1.840 to 2.063 ns      0.806 ns, 0.725 to 0.871 ns
core_clk   production  5,515      1.974 ns, 1.840 to 2.067 ns      0.806 ns, 0.725 to 0.871 ns
core_clk   metal fix   5,515      1.975 ns, 1.843 to 2.068 ns      0.806 ns, 0.726 to 0.872 ns
ring_clk   base        127        1.054 ns, 0.989 to 1.106 ns      0.435 ns, 0.401 to 0.461 ns
ring_clk   production  127        1.054 ns, 0.989 to 1.106 ns      0.435 ns, 0.401 to 0.461 ns
ring_clk   metal fix   127        1.055 ns, 0.990 to 1.106 ns      0.435 ns, 0.401 to 0.461 ns
=========  ==========  =========  ===============================  ===============================

The figures are those of release 1.9's views (run 035). Every cell of that
release was placed anew, so a chip balanced to the views of an earlier
release must take the new ones. The 42 spare flops have their
clock tied off and count nowhere. Neither ECO changed a clock cell or clock
wire; the arrivals differ by a few picoseconds through the coupling of
rerouted nets.

``ring_clk`` is asynchronous to ``core_clk``. Both resets are asserted
asynchronously and released inside the block. The engine and lane gates are
closed in reset, so a two-state simulation of the chip must give each reset
net of the block a falling edge, for example by holding each reset pin high
for three clock edges before its first assertion.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's
registers, so a chip whose registers are clocked at the block's mean
insertion delay sees the budgets below at the pins.

=====================================  ===========  ===================  ============
Ports                                  Clock        Func                 Shift
=====================================  ===========  ===================  ============
``feat_*``                             core_clk     3.3 ns               10 ns
``model_*`` (``model_tready`` too)     core_clk     4.1 ns               10 ns
``result_*``                           core_clk     3.7 ns               10 ns
``ring_in_*``, ``ring_out_*``          ring_clk     18 ns                10 ns
``scan_in[*]``, ``scan_out[*]``        core_clk     2.034 ns             10 ns
``test_mode``, ``scan_en``             core_clk     2.034 ns, from the   10 ns
                                                    clock pin
=====================================  ===========  ===================  ============

In shift every port is timed on ``core_clk``, which then also clocks the ring
domain. Every port has a minimum delay of 0, is driven by an sg13g2_buf_4 and
is loaded with 10 fF. The reset pins have no port delay, and their paths
into the block are bounded to one core period.

On the base's views the worst hold paths lie inside the block, from the
loader's slot flags into the Viterbi state banks, and on the production
views from the loader into a model memory's write pins; the hold slacks
under Revisions are the block's own, not the margins at its pins.

Revisions
---------

The production revision adopts the foundry's revised hold and slew guidance
for extended-temperature parts. Its ECO added buffers and resized cells, and
left logic, macros, pins, power grid and clock tree as they were. The metal
fix rewires spare and tie cells of the production layout on metal alone. Cell
counts are from ``make eco-counts``, ``make spares`` and ``make
metal-checks`` (run 020), and slacks from ``make handoff`` (run 029).

=====================================  ==============  ==============  ==============
Item                                   Base            Production      Metal fix
=====================================  ==============  ==============  ==============
Hold uncertainty                       40 ps           60 ps           60 ps
Transition limit on data nets          1.2 ns          0.7 ns          0.7 ns
Transition limit on clock nets         0.5 ns          0.5 ns          0.5 ns
Standard cells, spares included        42,338          42,371          42,371
Cells added, resized, moved            -               33, 17, 4       0, 0, 0
Cells added or moved                   -               37 (0.09%)      0
Spare cells used of 630                -               0               20
Nets added, rewired                    -               -               20, 52
Hold-buffer share of cell area         0.99%           1.00%           1.00%
Setup slack, func, slow                +1.064 ns       +1.064 ns       +1.064 ns
Hold slack, func, slow                 +0.208 ns       +0.209 ns       +0.214 ns
Hold slack, func, fast                 +0.059 ns       +0.045 ns       +0.042 ns
Hold slack, shift, fast                +0.059 ns       +0.045 ns       +0.042 ns
=====================================  ==============  ==============  ==============

The chip must time the production and metal fix steppings with the
production SDC, whose hold uncertainty and data transition limit apply to
the chip's nets into the block as well.

Mask sets
.........

The production revision shares no complete mask set with the base, since
its ECO added and moved cells: Activ, GatPoly and Cont differ, and so does
every metal. The metal fix shares every mask below Metal1, Cont, TopVia1,
TopMetal1 and the macros with the production revision, and in this fix
Metal1 as well: against the production GDS only Metal2 to Metal5 and Via1 to
Via4 differ (``make metal-checks``, run 020). A metal fix stepping of
production parts therefore needs new masks for those eight layers alone.

Spare cells
...........

The block keeps 42 clusters of 15 spare cells (inverter, buffers of two
strengths, NAND2, NOR2, and-or, or-and-invert, MUX2, a scan flop with reset
and tie cells) in every region, so that a later fix can be made on metal:
no standard cell lies more than 300 um (x plus y) from a cluster. Their
inputs are tied low, their outputs are open and the flops are held in reset
outside the scan chains. The metal fix uses 20 of them. ``make spares``
lists them by kind and region in each layout.

Scan shift
----------

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) the ring domain runs on
``core_clk`` at 25 MHz, ``ring_clk`` must be held low, and the resets go
straight to the registers. The eight chains run from ``scan_in[i]`` to
``scan_out[i]``, 705 or 706 flops each, and two lockup latches join the ring
branch to the core tree. The chains are the same in all three revisions.
In capture the metal fix's bank gates also follow the hold-open term, which
comes from scan-loaded registers, so its capture patterns must be generated
for it and not taken over from the production revision.

8-lane derivative
-----------------

The derivative is the base RTL with eight lanes and ten SRAM
macros, built to the production figures (60 ps hold uncertainty, 0.7 ns on
data nets) from its first layout. It has one revision, revision 1 (``ID`` =
16'hD718), and is a separate tape-out: no mask is shared with the 6-lane
block. The metal fix's change is not in it. ``make handoff`` writes its
views to ``build/handoff/draytonite8`` with the same files as the other
revisions, and ``doc/pins8.rst`` lists its pins. The figures below are from
those views and from sign-off (run 035).

==============================  ==========================  ==========================
Item                            6-lane block                8-lane derivative
==============================  ==========================  ==========================
Die                             2,188.32 x 1,459.08 um      2,391.84 x 1,595.16 um
Core                            (10.08, 11.34) to           (10.08, 11.34) to
                                (2,178.24, 1,447.74) um     (2,381.76, 1,583.82) um
Keep-out, at the northeast      square of 364.77 um from    square of 398.79 um from
corner                          (1,823.55, 1,094.31)        (1,993.05, 1,196.37)
SRAM macros                     8                           10
Pins                            210, same groups and edges  210, same groups, edges
                                                            and order
Feed points (TopMetal2          408 VDD, 392 VSS            514 VDD, 465 VSS
crossings, 100 um apart)
core_clk insertion, slow        1.973 ns (1.840 to 2.063)   2.019 ns (1.770 to 2.274)
core_clk insertion, fast        0.806 ns (0.725 to 0.871)   0.848 ns (0.776 to 0.939)
ring_clk insertion, slow        1.054 ns (0.989 to 1.106)   1.155 ns (0.925 to 1.196)
ring_clk insertion, fast        0.435 ns (0.401 to 0.461)   0.463 ns (0.383 to 0.490)
core_clk registers (func)       5,515                       6,235
Scan chains                     8, 705 or 706 flops         8, 795 or 796 flops
Workload power, typical         45.56 mW                    65.78 mW
Cycles a word, T = 128          12,328 (bench)              8,230 (bench)
Energy a word                   4,571 nJ                    4,406 nJ
==============================  ==========================  ==========================

The insertion delays of the 6-lane block are those of its base revision.
The pin groups keep their edges and their order, but every group is centred
on its own target in the larger outline, so the positions differ: the
feature pins lie at x 875.52 to 939.84 um on the north edge, the model pins
at y 664.02 to 693.42 um on the west edge, the result pins at y 583.38 to
624.54 um on the east edge, and the ring and spine groups at x 2,022.72 to
2,054.40 um and 897.60 to 917.76 um on the south edge. The TopMetal1 straps
have the width, pitch and first positions of the 6-lane block and run over
the taller core. The feed points assume the same TopMetal2 straps as for the
6-lane block (``signoff/draytonite8.power.toml``).

The derivative draws more power than the 6-lane block but spends less
energy on a word, because it scores the word in two thirds of the cycles.
The limit is on energy, 4,780 nJ a word (the 6-lane power limit of 47.5 mW
at 12,368 cycles), so a chip that runs the derivative at the full word rate
must budget about 66 mW for it. The chip times the derivative with the
production SDC, at 60 ps of hold uncertainty, as it does the 6-lane
production and metal fix revisions.

147.456 MHz grade
-----------------

The grade ``draytonite8_fast`` is the derivative with ``core_clk`` at 6.781
ns. Its outline, keep-out, pins, macros, grid and feed points are the
derivative's, so it drops into the same place of the chip's floorplan, and
its hand-off LEF equals the derivative's except for the antenna figures of
its pins and the Metal5 obstructions (``make fast-checks`` compares them). ``make handoff`` writes its
views to ``build/handoff/draytonite8_fast``, with
``constraints/draytonite8_fast.sdc`` as its SDC. The port budgets are those
of the derivative (3.3, 4.1, 3.7 and 18 ns), and ``ring_clk`` stays at 25
MHz. The figures below are from the views and sign-off of release 1.9's
layouts (run 035).

==============================  ==========================  ==========================
Item                            8-lane derivative           147.456 MHz grade
==============================  ==========================  ==========================
``core_clk`` period             8.138 ns                    6.781 ns
core_clk insertion, slow        2.019 ns (1.770 to 2.274)   2.074 ns (1.974 to 2.189)
core_clk insertion, fast        0.848 ns (0.776 to 0.939)   0.867 ns (0.818 to 0.916)
ring_clk insertion, slow        1.155 ns (0.925 to 1.196)   1.193 ns (1.115 to 1.232)
ring_clk insertion, fast        0.463 ns (0.383 to 0.490)   0.493 ns (0.457 to 0.518)
Feature memory read clock       0.76 to 0.83 ns             1.37 to 1.43 ns
ahead of its read register,
slow
Workload power, typical         65.78 mW                    79.01 mW
Cycles a word, T = 128          8,230 (bench)               8,230 (bench)
Energy a word                   4,406 nJ                    4,410 nJ
1,000 words, T = 128            67.0 ms                     55.8 ms
Setup slack, slow               +1.100 ns                   +0.275 ns
Hold slack, fast, 60 ps         +0.054 ns                   +0.063 ns
==============================  ==========================  ==========================

The grade's insertion delay at slow is 0.06 ns longer than the derivative's,
so a chip that balances its own registers to the block's clock pin must take
the grade's views. Each model memory's read clock joins the tree two buffer
levels above its read register's leaf, and from release 1.7 each feature
memory's read clock is a buffered branch from the tree's root net, so the
macros are clocked ahead of the registers that take their data. This is
inside the block and changes no port timing. Each release that lays the
grade out again keeps its outline, pins, macros and grid, but a chip must
take that release's views of it. The grade draws about 80 mW at the full word rate, 1.2 times the derivative, and spends the same energy on a word. The chip times it with
its own SDC, at 60 ps of hold uncertainty, as it does the derivative.

Compact outline
---------------

The compact part ``draytonite_compact`` is the 6-lane block in a smaller
outline, for a chip that has no room for the base's. It is the base's
synthesized netlist with the same ports, registers, macros, pin groups,
edges and pin order, and the same function and cycle count. Its layout is
its own: the feature memories stand along the south edge and the macros of
lanes 4 and 5 along the north edge (specification, chapter "The compact
outline"). It is built to the production figures (60 ps hold uncertainty,
0.7 ns on data nets) and is timed with ``eco/production.sdc``, as the
6-lane production revision is. ``make handoff`` writes its views to
``build/handoff/compact`` with the same files as the other parts, and
``doc/pins_compact.rst`` lists its pins. The figures below are from those
views and from sign-off (run 035).

==============================  ==========================  ==========================
Item                            6-lane block                Compact outline
==============================  ==========================  ==========================
Die                             2,188.32 x 1,459.08 um      1,921.92 x 1,281.42 um
Die area                        3,192,934 um2               2,462,787 um2
Core                            (10.08, 11.34) to           (10.08, 11.34) to
                                (2,178.24, 1,447.74) um     (1,911.84, 1,270.08) um
Keep-out, at the northeast      square of 364.77 um from    square of 320.355 um from
corner                          (1,823.55, 1,094.31)        (1,601.565, 961.065)
Starting utilization            50.21%                      65.32%
Feed points (TopMetal2          408 VDD, 392 VSS            325 VDD, 300 VSS
crossings, 100 um apart)
core_clk insertion, slow        1.973 ns (1.840 to 2.063)   1.949 ns (1.853 to 2.065)
core_clk insertion, fast        0.806 ns (0.725 to 0.871)   0.798 ns (0.745 to 0.852)
ring_clk insertion, slow        1.054 ns (0.989 to 1.106)   1.109 ns (1.070 to 1.151)
ring_clk insertion, fast        0.435 ns (0.401 to 0.461)   0.453 ns (0.430 to 0.480)
Workload power, typical         45.56 mW (base)             46.30 mW
Setup slack, slow (sign-off)    +0.908 ns (base)            +1.188 ns
Hold slack, fast, 60 ps         +0.040 ns (production)      +0.077 ns
(sign-off)
==============================  ==========================  ==========================

The insertion delays of the 6-lane block are those of its base revision.
Each pin group keeps its edge and order but is centred on its own target:

- the feature pins at x 771.36 to 835.68 um on the north edge, in the gap
  between the macros of lanes 4 and 5
- the model pins at y 599.76 to 629.16 um on the west edge
- the result pins at y 465.78 to 506.94 um on the east edge
- the ring pins at x 1,782.72 to 1,814.40 um and the clock, reset, test and
  scan pins at x 835.20 to 855.36 um on the south edge

No pin lies along the square. The TopMetal1 straps have the width, pitch
and first positions of the 6-lane block, and the feed points assume the
same TopMetal2 straps (``signoff/draytonite_compact.power.toml``). The
static drop reads 0.110% on the worst rail in run 035, against 0.096% in
the base, because the same current comes in at fewer points.

The compact part keeps its square freer than the other parts. Its rows end
1 um short of the square, so no well or implant of the block enters it, and
a Metal5 routing blockage keeps its signal wires out. The grid then has no
Metal5 strap in the square either. Only TopMetal1 straps cross it (16
shapes and 8 pins in the GDS), and ``make compact-checks`` checks every
layer of the GDS for this. The abstract follows the same rules as the other
parts, so it obstructs those straps in the square and leaves every other
layer open there. The chip may place and route in the square on Metal1 to
Metal5 away from the straps.
