Integration notes
=================

Draytonite-ASR is delivered as one hard block, ``draytonite``, with its GDS,
LEF, Liberty views for the slow and fast corners, netlist, SPEF and SDC
(``make handoff``). This note gives what the chip needs to place, feed and
time it. Figures are from the layout of run 002 C (``runs/002-first-layout.rst``)
unless a later run record says otherwise.

Outline and keep-out
--------------------

=======================  =============================================
Item                     Value
=======================  =============================================
Die                      2,188.32 x 1,459.08 um, origin at the southwest
Core                     inset 10.08 um (x) and 11.34 um (y)
Keep-out                 (1,823.55, 1,094.31) to (2,188.32, 1,459.08),
                         a square of 364.77 um at the northeast corner
Top signal layer         Metal5
Supply layers            Metal5 and TopMetal1, TopMetal2 unused
=======================  =============================================

The keep-out is reserved for the chip's process monitor and its ESD clamp.
The block puts no cell and no wire below Metal5 there. Its own Metal5 and
TopMetal1 supply straps do cross it, so the chip's cells in the keep-out
must stay below Metal5 as well. No pin lies on the north or east edge along
the keep-out.

Pins
----

Pins are placed two routing tracks apart, in name order within each group,
bit 0 first. Every pin except ``core_clk`` and ``ring_clk`` meets exactly one
buffer, placed beside it and marked dont_touch, so the chip sees one buffer
input or output at each port.

.. list-table::
   :header-rows: 1
   :widths: 50 10 10 30

   * - Group
     - Edge
     - Layer
     - Span (um)
   * - ``feat_data[63:0]``, ``feat_first``, ``feat_last``, ``feat_ready``,
       ``feat_valid``
     - north
     - Metal4
     - x 875.52 to 939.84
   * - ``model_tdata[31:0]``, ``model_tlast``, ``model_tready``,
       ``model_tuser``, ``model_tvalid``
     - west
     - Metal3
     - y 581.70 to 611.10
   * - ``result_data[47:0]``, ``result_ready``, ``result_valid``
     - east
     - Metal3
     - y 532.14 to 573.30
   * - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``
     - south
     - Metal4
     - x 897.60 to 917.76
   * - ``ring_in_data[15:0]``, ``ring_in_valid``, ``ring_out_data[15:0]``,
       ``ring_out_valid``
     - south
     - Metal4
     - x 1,920.96 to 1,952.64

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide and running
north to south over the whole core. VDD and VSS alternate, 37.8 um apart, so
each net repeats every 75.6 um, with the first VDD strap at x = 23.68 um.

We assume that the chip's TopMetal2 straps run east to west over the block,
VDD and VSS alternating 50 um apart, with VDD at y = 50 + 100k um and VSS at
y = 100 + 100k um. The block is fed where a TopMetal2 strap crosses a
TopMetal1 strap of its own net, about 400 points a net. Sign-off computes
the static drop from these points (``signoff/draytonite.power.toml``,
written by ``make power-sources``). The block may use 2.5% of the supply on
each rail, and the chip's grid above TopMetal1 takes its own share on top.
A chip with another TopMetal2 pitch must rerun the drop analysis with its
own points.

Clocks and resets
-----------------

``core_clk`` and ``ring_clk`` enter on the south edge at the foot of the
central spine. Port budgets count from the mean clock arrival at the
registers, so the chip sees the specification's budgets at the pins. The
insertion delays, on the flow's own extraction of the layout after the scan
chain fix (``runs/004-first-signoff.rst``), are:

============  ==============================  ==============================
Clock         Slow (mean, range)              Fast (mean, range)
============  ==============================  ==============================
core_clk      2.317 ns, 2.168 to 2.506 ns     1.000 ns, 0.923 to 1.063 ns
ring_clk      1.158 ns, 1.107 to 1.175 ns     0.503 ns, 0.469 to 0.510 ns
============  ==============================  ==============================

``ring_clk`` is asynchronous to ``core_clk``. Both resets are asserted asynchronously and released inside the block.

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) the ring domain runs on
``core_clk`` at 25 MHz, ``ring_clk`` must be held low, and the resets go
straight to the registers. The eight chains run from ``scan_in[i]`` to
``scan_out[i]``, 703 or 704 flops each, and two lockup latches join the ring
branch to the core tree.
