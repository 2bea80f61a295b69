027 Abstracts that leave the keep-out to the chip
=================================================

Release 1.4's abstracts were written with the layout tool's whole-outline
option, so every part's LEF blocked Metal1 to TopMetal1 over the full
outline, the keep-out included (review row H-1). A chip that put its
process monitor in the square found the cell inside the block and every
routing layer below Metal5 obstructed. The integration notes also claimed
routing blockages over the square in the block's DEF, which no final DEF
carries (H-2).

Cause of the missing blockages
------------------------------

The floorplan step creates the placement blockage and one routing blockage
on each of Metal1 to Metal4 over the square, and every stage's database
keeps them. The stock final step of the flow deletes routing obstructions
before it writes ``6_final.def``, so the DEF that sign-off reads has only
the placement blockage. A DEF written from ``6_final.odb`` by hand carries
all four layers::

    BLOCKAGES 8 ;
        - LAYER Metal1 RECT ( 1823550 1094310 ) ( 2188320 1459080 ) ;
        ...
        - PLACEMENT RECT ( 1823550 1094310 ) ( 2188320 1459080 ) ;

The hand-off database is the routed database, so it has the blockages.
``scripts/check_handoff_db.tcl`` now requires them (and no cell in the
square) for every part, and a copy of the base database without them fails
the read-back (``make handoff-check-faults``, case ``open_keepout``)::

    odb: keep-out (1823.55, 1094.31) to (2188.32, 1459.08) um, placement blockage, routing blockages on Metal1, Metal2, Metal3, Metal4, 0 cells
    open_keepout: FAIL  routing blockages over the keep-out on {}, not on Metal1 to Metal4

The DEF is not a hand-off view and stays as sign-off reads it.

New abstract
------------

``flow/handoff_abstract.tcl`` still has the layout tool write its own
abstract (now kept as ``abstract_whole.lef``, the check's reference) and
replaces its obstruction section. The keep-out is the block's one hard
placement blockage. The footprint is the outline less that box, written as
an OVERLAP obstruction and as the Metal1 to TopMetal1 obstructions. In the
square, Metal5 and TopMetal1 get the block's own shapes on those layers,
clipped to the square, from its special wires, vias and signal wires.

=================  ==========  ==========  ==========  ==========  ==========
In the keep-out    Base        Production  Metal fix   Derivative  Grade
=================  ==========  ==========  ==========  ==========  ==========
Metal5 shapes      49          49          49          66          70
TopMetal1 shapes   49          49          49          65          65
Signal shapes      0           0           0           0           4
=================  ==========  ==========  ==========  ==========  ==========

The grade's four signal shapes are net ``_18858_`` on Metal5, run from x
1,979.47 to 2,029.06 um at y 1,196.90 to 1,197.52 um, up to 36 um into the
square along its south edge. The requirements keep the square free below
Metal5 only, so this is allowed, and the abstract obstructs it. Because of
it the grade's abstract no longer equals the derivative's in its Metal5
obstructions, and the grade's comparison (``fast-abstract``) now leaves
them out beside the antenna figures.

The whole-outline abstract of every part equals release 1.4's LEF byte for
byte (compared with the release 1.4 clean build's files). The new LEF keeps
all lines up to the obstruction section and differs from release 1.4's by
119 lines in the 6-lane parts, 152 in the derivative and 156 in the grade.

Abstract check
--------------

``scripts/check_abstract.py`` runs in ``make handoff`` on every LEF. It
takes the keep-out from the specification (a square at the northeast corner,
a quarter of the outline height on a side) and reads the part's GDS with
KLayout. For the base::

    abstract: Metal1: no drawn shape in the 133057.15 um2 that the abstract leaves open in the outline
    ...
    abstract: TopMetal1: no drawn shape in the 126054.88 um2 that the abstract leaves open in the outline
    abstract: 212 pins equal to the reference, 72 supply strap shapes among them
    abstract: pass

All five parts pass. ``make abstract-faults`` gives it three bad inputs::

    whole_outline: failed as expected, FAIL  abstract: Metal1 obstruction meets the keep-out, 133057.15 um2 at (1823.550, 1094.310) to (2188.320, 1459.080) um
    open_wire: failed as expected, FAIL  abstract: Metal2: drawn shapes outside every obstruction and pin, 9.762 um2 within (1223.900, 689.230) to (1224.100, 738.040) um
    moved_pin: failed as expected, FAIL  abstract: 1 pins differ from the reference, core_clk first

The first is release 1.4's abstract, the second cuts one routed Metal2 wire
of the top cell out of the Metal2 obstruction, and the third moves
``core_clk`` by one Metal4 track.

Chip trial
----------

``make abstract-trial`` builds a chip top with the layout tool for each
part: the abstract placed 40 um inside the die, rows over the whole die, a
kit buffer (``sg13g2_buf_1``) fixed on the row and site nearest the
square's centre as the monitor, a Metal2 pin on the north edge above the
square and a Metal3 pin on the east edge, and the two nets routed on Metal2
and Metal3 by the global and detailed routers.

================  =========================  =================================
Abstract          Placement check            Route
================  =========================  =================================
Base to metal     legal                      0 violations, 181.32 um of Metal2
fix (1.5)                                    in the square
Derivative and    legal                      0 violations, 200.64 um of Metal2
grade (1.5)                                  in the square
Base, release     overlap with the block,    ``GRT-0116`` congestion, no route
1.4               ``DPL-0033``
================  =========================  =================================

The layout tool's placement check and its routers honour the OVERLAP
footprint and the per-layer obstructions. Its detailed placer does not: it
takes the block as its bounding box, and a monitor cell handed to it as a
movable cell was moved out of the square, to x 2,228.64 um just east of the
block. The trial's last case holds to this result, and the integration
notes tell the chip to place the monitor and clamp as fixed cells.

Once, outside the make target, the same script ran in OpenROAD 26Q2 on the
base. Its placement check passed, its detailed placer left a movable
monitor cell in the square, and its router reported no violation. The
script's wire measurement uses an odb iterator that OpenROAD's Tcl does not
offer, so that run stopped before it, and it is not a full trial.
``runs/abstract_trial.png`` shows the base's chip top: the footprint, the
open square with the block's Metal5 and TopMetal1 straps, and the two nets.

.. image:: abstract_trial.png
   :width: 480
   :alt: Chip top of the base's abstract trial

Not checked
-----------

- The trial's monitor is one buffer with no supply connection, and no DRC
  of a merged chip GDS was run.
- The abstract was read only by the layout tool and OpenROAD. Other chip
  tools' reading of an OVERLAP footprint was not tried.
- Well and implant shapes of the row ends reach up to 0.21 um into the
  square (0.15 um in the 8-lane parts). The abstract does not describe them,
  and the chip's DRC of the merged GDS must cover the spacing.
