020 Spare cells and the first metal fix layout
==============================================

The first layouts of release 1.2: the base with 42 spare clusters and the
revision tie cells, the production ECO on it, and the metal fix revision
made by ``eco/metal.tcl`` on the routed production database. The figures
below come from the layouts built at commit ``09fa873``, judged by sign-off
runs of single checks (``--only``, 4 cores) beside the extra DRC runs of run
019. No whole sign-off run was made on them yet.

Synthesis
---------

The revision field now comes from four kept tie cells, so the read
multiplexer of the ring decodes each bit and synthesis lays out the rest a
little differently.

=========================================  ==============  ==============
Figure                                     Release 1.1     This run
=========================================  ==============  ==============
Logic cells                                32,082          31,987
Buffers                                    1,660           1,712
Standard-cell area                         539,629 um2     540,284 um2
After scan-flop substitution               621,648 um2     622,171 um2
Starting utilization                       50.17%          50.18%
=========================================  ==============  ==============

Spare cells
-----------

``flow/spare_cells.tcl`` placed 42 clusters of 15 cells after global
placement. Three faults of the first tries were mended before the layout
below:

- odb calls a DEF ``FIXED`` cell ``FIRM``, so the first run stopped at the
  placement status.
- Two runs of one kind in a cluster got the same name, and ``dict incr``
  returns the whole dictionary, which made names with blanks that stopped
  ``write_def`` in the final report (ODB-0652).
- The flow's tie repair at the floorplan put a new tie cell beside every
  load and deleted the four revision ties. ``flow/before_floorplan.tcl`` now
  marks them ``dont_touch`` first, and the placement check fails if one is
  lost (its faulted copy, ``revision``, fails as expected).

``make spares`` on the routed base::

    spare-cells: 630 of 42338 standard-cell instances (1.49%)
    spare-cells: 9144.58 of 695804.26 um2 standard-cell area (1.31%), fill and decap excluded
    spare-cells: 42 clusters; farthest cell from a cluster 300 um (x plus y, clkbuf_0__00564_)

Every region got the clusters of the specification (west 45 cells, spine
45, east 135, lower west 60, lower east 105, each pair channel 90, each
band 30). The production ECO changed none of them (``0 spare cells
changed``). The outline, pins, rows, tracks, blockages, the 44,883 lines of
supply wiring and the eight macros are identical to release 1.1's rebuilt
base (DEF sections compared against run 019's layout), and ``make
pin-table`` wrote ``doc/pins.rst`` unchanged.

Feature memory clock
--------------------

The first layout read +0.492 ns of setup at slow, against +1.025 ns in
release 1.1. Every feature memory 0 read bit was within 0.1 ns of it::

    u_features.u_bank0.u_macro/A_CLK             2.112 ns  (behind clkbuf_4_0_0 ... clkbuf_7_0_, four sg13g2_buf_1)
    u_features.u_bank0.read_data[62]/CLK         2.007 ns
    slack                                        0.492 ns

The clock tree hook joined each SRAM clock pin to the nearest leaf with
room, which for bank 0 was a leaf 620 um away at the end of four delay
buffers. The specification states that a feature memory joins the leaf of
its read register's gate, which clocks the macro a gate delay ahead of its
read register, and release 1.1 had reached that by chance. The hook now
takes that leaf first. Bank 0's clock pin is 44 um from its leaf driver,
and the setup slack at slow is +1.159 ns.

Metal fix
---------

The first equivalence run of the metal netlist against the patched RTL
failed at the two ring bank gates::

    diagnosis: suspect: spare_east_1_mux21 (sg13g2_mux2_1) net metal_ring_bank_test_enable
    Verdict: INCONCLUSIVE (exit 2)

Synthesis keeps ``CTRL`` bit 0, whose reset value is 1, inverted in a flop
that resets to 0 (``registers.tsv``: ``u_ring.control[0] ... Q inverted``).
The script now reads each source register's polarity from the register
record and wires the MUX2 to suit, and fails on a source it has no record
of. Equivalence then passed.

The first tree took repeaters nearest the middle of each long link, which
left hops of 869 to 938 um. A repeater is now the free large buffer within
700 um of the driver that lies nearest the load, and gates are grouped
within 600 um (seven leaves instead of nine, one stage less):

::

    metal: ring term on spare_east_1_mux21, register held inverted
    metal: core term on spare_east_2_inv1, spare_east_2_nand21, spare_east_2_mux21
    metal: tree level 1, 7 drivers
    metal: repeater spare_pair_e_6_buf_large2 at 665 um of a link of 1974 um, 1309 um left
    metal: repeater spare_pair_e_1_buf_large2 at 586 um of a link of 1309 um, 723 um left
    metal: repeater spare_spine_3_buf_large2 at 503 um of a link of 723 um, 251 um left
    metal: tree root spare_east_2_buf_large1
    metal: 72 nets changed, wires taken off 52

The fix uses 20 spare cells (14 large buffers, 2 MUX2, 2 tie-high, an
inverter and a NAND2), adds 20 nets and rewires 52. ``runs/spares.png``
shows the clusters (red), the clock gates (blue), the spares in use (green)
and the nets of the fix (yellow).

.. image:: spares.png
   :width: 600
   :alt: Spare clusters and the nets of the metal fix

``make metal-checks`` passed all six steps: equivalence of the routed
netlist to the patched RTL, four-state reset, scan shift, the spare report,
the nets (no cell added, removed, resized or moved, 0 lines of supply wiring
changed) and the GDS layers::

    8/0     Metal1.drawing    same flat
    10/0    Metal2.drawing    differs, allowed
    ...
    67/0    Metal5.drawing    differs, allowed
    gds-layers: 8 layers differ, 25 of 33 layers equal
    GDS LAYERS PASS

Only Metal2 to Metal5 and Via1 to Via4 differ from the production GDS.

Sign-off checks
---------------

=============================  ============  ============  ============
Check (single-check runs)      Base          Production    Metal fix
=============================  ============  ============  ============
Setup slack, slow              +1.159 ns     +1.159 ns     +1.159 ns
Hold slack, fast               +0.058 ns     +0.042 ns     +0.038 ns
slack, electrical              pass          pass          pass
frozen                         -             pass          pass
equiv, structure               pass          -             pass
crossings, antenna, bench      -             -             pass
=============================  ============  ============  ============

The production ECO added 33 cells, resized 17 and moved 4 (0.09%), and hold
buffers take 1.00% of the cell area. The metal fix's frozen check holds
``base_layers``, ports, pins, pin order, outline and clock tree against the
production DEF. Its bench check ran the patched main bench and both extra
benches, with the new run ``test=gate_writes``, on the patched RTL (15 of
15 items).

These runs left out the whole sign-off runs of the three revisions, power,
drop, DRC and LVS, the gate-level bench, mutants and coverage. Run 021 made
them on the same layouts, bit for bit, from a clean checkout.
