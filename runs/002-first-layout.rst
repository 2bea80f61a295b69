002 First layout at 6 lanes
===========================

We took the 6-lane netlist through the layout flow three times with
``make global-route``, ``make route`` and ``make gds`` (``LANES=6``, 4 threads).
Runs A and B used the two-tier floorplan of commit ``32f0e71`` (all three
pairs in two tiers, 273.6 um channels). Run C used the floorplan of commit
``20dec73``, with lanes 0 to 3 in one tier of pairs (325 um channels) and the
macros of lanes 4 and 5 along the south edge. Every run stitched the eight scan
chains after global placement and built the clock tree with the SRAM clock
pins on the register tree. Timing is the flow's own: placement and global-route
estimates, then its own extraction of the routed design.

Run A: overflow in the spine
----------------------------

The global route ended with overflow on Metal2 and Metal4 in the spine, at the
height of the lane 1 and lane 5 macros, where macros stand on both sides of
it::

    Overflow: 18 tracks on 14 gcell edges, 0 edges short of tracks.
    Metal2          193424         51091           26.41%             0 /  2 / 16
    Metal4          467725         75226           16.08%             0 /  1 /  2
    violation type: Vertical congestion
        comment: capacity:11 usage:14 congestion:3
        bbox = (964.8000, 597.6000) - (972.0000, 604.8000) on Layer -

Every north-south wire of the middle of the die passes there (lane results to
the Viterbi unit, loader writes, clock trunk), and the global placer had filled
the passage with lane cells, whose pins take Metal2. We put soft placement
blockages over the spine wherever macros flank it on both sides. Cells still
may stand there after legalization, but the global placer keeps the passage
for wires.

The first clock tree of run A also failed. SRAM clock pins hung on the nearest
register leaf with room raised the clock slew at lane 0's ``B_CLK`` to 0.90 ns,
and two macros shared one leaf. The late macro clock left the bank 0 read path
at -0.106 ns. One SRAM to a leaf, with that leaf's driver raised to size 8 and
the tree evened out afterwards, cleared both.

=====================================  ===============  ===============
Figure (run A, two tiers)              First tree       One SRAM a leaf
=====================================  ===============  ===============
Worst clock pin slew, slow             0.90 ns          under 0.5 ns
Setup WNS after the tree, slow         -0.106 ns        met
Setup TNS after the tree, slow         -1.6 ns          0
Hold WNS after the tree                0.100 ns         0.100 ns
=====================================  ===============  ===============

Runs B and C
------------

With the blockages, run B routed globally without overflow and went to GDS.
Its two tiers stack the model macros edge to edge, which the two-port macro's
Metal2 near its edge does not allow, so the floorplan changed to that of run C.
Run C was built from a clean results folder in 7 minutes.

=====================================  ===============  ===============  ===============
Figure                                 Run A            Run B            Run C
=====================================  ===============  ===============  ===============
Channel between facing macros          273.6 um         273.6 um         325.0 um
Setup WNS, global placement            -0.57 ns         +0.62 ns         +0.16 ns
Setup WNS after the tree               met              +0.05 ns         +0.11 ns
Hold WNS after the tree                +0.10 ns         +0.10 ns         +0.10 ns
Global-route overflow                  18 tracks        0                0
Setup WNS, global route                +0.55 ns         +0.22 ns         +0.46 ns
Router violations at the end           not routed       0                0
Setup WNS, routed, slow                not routed       +0.214 ns        +0.398 ns
Hold WNS, routed, fast                 not routed       +0.028 ns        +0.058 ns
Standard-cell area                     not routed       682,650 um2      685,927 um2
=====================================  ===============  ===============  ===============

Run C in more detail:

- Global placement: utilization 52.3% (cells 684,448 um2), channel density
  58.7% (lanes 0 and 1) and 53.0% (lanes 2 and 3), and 36.6% and 53.5% in the
  regions above the south macros of lanes 4 and 5.
- Scan: eight chains of 703 or 704 flops, 124 flops on the ring branch, two
  lockup latches (``scan_lockup_latch_0_315`` clocked from the core tree,
  ``scan_lockup_latch_0_440`` from the ring branch). ``scan_en`` reaches
  5,636 pins through 1,331 buffers at a fanout of 8 at most.
- Clock tree: latency 2.35 to 2.42 ns and skew 73 ps as built, largest clock
  slew at a register 0.16 ns. Hold repair added 782 buffers after the tree and
  273 at global route. Every clock gate's clock got a tree.
- Global route: no overflow, 5 antenna diodes. Detailed route: 318
  violations after the first pass, none at the end, 15 more diodes and no
  antenna violation left.
- Routed: setup +0.398 ns at slow (``u_features.u_bank1.read_data[31]``),
  hold +0.058 ns at fast (a scan path into ``u_viterbi``), no slew,
  capacitance or fanout violation.

Stage times of run C (wall clock of each step): floorplan 6 s, global
placement 13 s, resizing and detailed placement 16 s, clock tree and repair
73 s, global route 33 s, detailed route 16 s, GDS merge 19 s, report 8 s.

Unchecked
---------

- Sign-off was not run on these layouts, nor its DRC, LVS or drop analysis,
  and the figures above are the flow's own.
- The hold margin of run C at fast is 58 ps on the flow's extraction, with
  5% derates. Sign-off's extraction may read it lower.
- The final DEF of the flow carries no routing blockages (the flow removes
  them before writing it). A DEF written from ``6_final.odb`` keeps the
  keep-out's blockages on Metal1 to Metal4, and no wire below Metal5 lies in
  the keep-out.
- No scan shift simulation or equivalence check of the stitched netlist was
  run.
