Integration notes
=================

Draytonite-ASR is delivered as one hard block, ``draytonite``, in two
revisions. Engineering samples use the base revision, and the production
stepping uses the production revision, which is an ECO on the routed base
with tighter hold and slew guidance. Both revisions have the same outline,
pins, macros, power grid and clock tree, so the chip's floorplan takes either
one. Each revision has its own timing views, and the chip must time each
stepping with its own.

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

``make handoff`` writes the views of each revision into a folder of its own,
``build/handoff/base`` and ``build/handoff/production``, and reads every view
back (run record ``runs/011-handoff-views.rst``). The figures in this note
come from those views unless another run or make target is named.

Hand-off views
--------------

=============================  ==================================================
File                           Content
=============================  ==================================================
``draytonite.gds``             Layout, top cell ``draytonite``
``draytonite.odb``             Routed database of the layout flow
``draytonite.lef``             Abstract: signal pins, the TopMetal1 supply
                               straps, and every layer from Metal1 to TopMetal1
                               blocked over the whole block
``draytonite.v``               Netlist with the antenna diode, without fill and
                               decap cells
``draytonite_slow.lib``,       Timing models of the functional mode at
``draytonite_fast.lib``        slow_1p08V_125C and fast_1p32V_m40C
``draytonite_slow.spef``,      Parasitics of the routed block
``draytonite_fast.spef``
``draytonite_func.sdc``,       Block constraints of each mode, written by the
``draytonite_shift.sdc``       timer after it resolved them
``timing_MODE_CORNER.rpt``     Setup and hold summaries and the worst paths of
                               each mode and corner
=============================  ==================================================

Note these limits of the views:

- The kit has one set of extraction rules, so both SPEF files hold the same
  nominal extraction. Sign-off times slow at maximum RC and fast at minimum
  RC, so hold at fast on the views (under Revisions below) differs from
  sign-off's, which was +0.061 ns on the base and +0.041 ns on the
  production revision (``runs/017-rebuild-1-1.rst``). The sign-off figures
  are the block's hold margins.
- The timing models cover the functional mode only. The chip times scan
  shift flat, from the netlist, the SPEF and ``draytonite_shift.sdc``.
- The timing models leave out the path exceptions that have ``-through`` or
  ``-to`` (the crossings between ``core_clk`` and ``ring_clk``), which makes
  them tighter than the block, and they count no driving cell into the input
  arcs.
- The SDC files give every port delay, except those of ``test_mode`` and
  ``scan_en``, with a ``-reference_pin`` on the register whose clock arrival
  is nearest the mean at slow. They need no environment variable and no
  helper script.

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
The block places no cell there and has routing blockages on Metal1 to
Metal4. Its own Metal5 and TopMetal1 supply straps do cross the keep-out, so
the chip's cells there must stay below Metal5 as well. No pin lies on the
north or east edge along the keep-out.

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
of the supply on each rail. Both revisions of release 1.1 drop 0.069% on the
worst rail (``runs/017-rebuild-1-1.rst``), against 0.072% in release 1.0. The
chip's grid above TopMetal1 takes its own share on top. A chip with another
TopMetal2 pitch must rerun the drop analysis with its own points.

The chip's power budget takes the block's power on the sign-off workload
(bench run ``test=workload``, typical corner, func mode, activity of every
net of the final netlist from a run without cell delays, so glitch power is
left out), as sign-off's power check gives it:

=============  ===========  ==========  ==========
Class          Release 1.0  Base        Production
=============  ===========  ==========  ==========
Flops          29.16 mW     18.68 mW    18.68 mW
Macros         13.98 mW     13.98 mW    13.98 mW
Clock tree     8.84 mW      5.26 mW     5.26 mW
Other logic    7.32 mW      7.57 mW     7.57 mW
Total          59.30 mW     45.49 mW    45.49 mW
=============  ===========  ==========  ==========

The split is ``make power-breakdown`` on each revision's report; the limit
is 47.5 mW in each revision. Leakage is 0.01 mW of it at the typical corner.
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
core_clk   base        5,505      2.125 ns, 1.871 to 2.365 ns      0.906 ns, 0.822 to 0.986 ns
core_clk   production  5,505      2.125 ns, 1.870 to 2.365 ns      0.906 ns, 0.821 to 0.986 ns
ring_clk   base        124        1.047 ns, 0.847 to 1.094 ns      0.444 ns, 0.368 to 0.466 ns
ring_clk   production  124        1.047 ns, 0.847 to 1.094 ns      0.444 ns, 0.368 to 0.466 ns
=========  ==========  =========  ===============================  ===============================

Release 1.0's table gave 5,519 ``core_clk`` registers, because its filter
counted the 14 SRAM clock pins among them; release 1.1 has 5,505 and
``core_clk`` arrives 0.27 ns earlier on average at slow, over a wider range
(0.49 ns against 0.35 ns). The ECO
changed no clock cell or clock wire; the production revision's earliest
arrivals differ by 1 ps through the coupling of rerouted nets.

``ring_clk`` is asynchronous to ``core_clk``. Both resets are asserted
asynchronously and released inside the block.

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
for extended-temperature parts. The ECO added buffers and resized cells, and
left logic, macros, pins, power grid and clock tree as they were. Cell counts
are from ``make eco-counts`` (``runs/017-rebuild-1-1.rst``), the split of the
added cells from the cell names of the ECO, and slacks from ``make handoff``.

=====================================  ==============  ==============
Item                                   Base            Production
=====================================  ==============  ==============
Hold uncertainty                       40 ps           60 ps
Transition limit on data nets          1.2 ns          0.7 ns
Transition limit on clock nets         0.5 ns          0.5 ns
Standard cells                         41,622          41,668
Cells added (slew, hold buffers)       -               46 (39, 7)
Cells resized                          -               16
Cells moved                            -               2
Cells added or moved                   -               48 (0.12%)
Hold-buffer share of cell area         1.33%           1.34%
Setup slack, func, slow                +1.030 ns       +1.030 ns
Hold slack, func, slow                 +0.003 ns       +0.098 ns
Hold slack, func, fast                 +0.020 ns       +0.064 ns
Hold slack, shift, fast                +0.020 ns       +0.061 ns
=====================================  ==============  ==============

The chip must time the production stepping with the production SDC, whose
hold uncertainty and data transition limit apply to the chip's nets into the
block as well.

Scan shift
----------

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) the ring domain runs on
``core_clk`` at 25 MHz, ``ring_clk`` must be held low, and the resets go
straight to the registers. The eight chains run from ``scan_in[i]`` to
``scan_out[i]``, 703 or 704 flops each, and two lockup latches join the ring
branch to the core tree.
