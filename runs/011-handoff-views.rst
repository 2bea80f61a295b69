011 Hand-off views of both revisions
====================================

We built the hand-off views of both revisions with ``make handoff -j4`` from
the layouts of runs 007 and 008, without rebuilding either layout. The base
views come from ``6_final.odb`` and ``6_final.gds`` of the flow with
``constraints/draytonite.sdc``, and the production views from the ECO's
``draytonite.odb`` and ``draytonite.gds`` with ``eco/production.sdc``.

The checkout's files were newer than both layouts, although their content
had not changed since the commits that built them, so make would have rerun
the ECO. We told it to take the ECO's DEF and GDS and the flow's settings as
they were::

    make -j4 handoff -o $PWD/build/flow/objects/ihp-sg13g2/draytonite/lanes6/vars.tcl \
      -o $PWD/build/eco/production/draytonite.def -o $PWD/build/eco/production/draytonite.gds

``make pin-table`` took the same ``-o`` for the ECO's DEF. Since then make
gives every file whose content is unchanged its earlier date back
(``scripts/restamp.py``), so a new checkout no longer needs the ``-o``
options. In a clean build
the production views wait for the ECO's DEF and GDS targets, so
``make handoff`` runs the ECO and its stream first.

What was built
--------------

Each revision has its folder, ``build/handoff/base`` and
``build/handoff/production``, with the GDS, the routed database, the LEF
abstract, the netlist, Liberty and SPEF at slow and fast, the SDC of each
mode and a timing report for each mode and corner. Every corner and mode had
a session of its own: one for the abstract and netlist, one per corner for
the extraction and the timing model, and one per mode and corner for the
reports. The slow session of each mode also wrote that mode's SDC as the
timer resolved it.

From a clean ``build/handoff``, ``make -j4 handoff`` took 1 minute 38
seconds for both revisions. The views took 32 seconds (no session took
over 20), and the read-back about 33 seconds a revision. An earlier run of
the same rules took 2 minutes 9 seconds.

Read-back
---------

The read-back passed for both folders::

    === handoff production
    gds: top cell draytonite, 2188.32 x 1459.08 um, 79 child cells, 34 layers
    odb: block draytonite, 2188.32 x 1459.08 um, 353595 cells, 42731 routed signal nets, 212 ports
    sdc func: clocks core_clk 8.138 ring_clk 40
    sdc shift: clocks core_clk 40
    netlist: 210 ports, 42286 cells
    spef slow: every loaded driver annotated
    spef fast: every loaded driver annotated
    liberty slow: cell draytonite with 217 pins
    liberty fast: cell draytonite with 217 pins
    lef: 2188.32 x 1459.08 um, 210 signal pins, supply pins VDD VSS, blocked Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    handoff check: PASS

The base gave the same lines, with 353,677 cells and 42,663 nets in the
database and 42,218 cells in the netlist.

Timing on the views
-------------------

The hand-off sessions print::

    handoff: func slow setup worst slack 0.430 ns, total negative 0.000 ns, 0 ends missed
    handoff: func fast hold worst slack 0.054 ns, total negative 0.000 ns, 0 ends missed
    handoff: shift fast hold worst slack 0.041 ns, total negative 0.000 ns, 0 ends missed

(production), and in full:

==========  =====  ======  ==============  =============  ==============  =============
Revision    Mode   Corner  Setup WNS (ns)  Setup misses   Hold WNS (ns)   Hold misses
==========  =====  ======  ==============  =============  ==============  =============
base        func   slow    +0.430          0              +0.169          0
base        func   fast    +2.477          0              +0.064          0
base        shift  slow    +18.529         0              +0.169          0
base        shift  fast    +19.240         0              +0.061          0
production  func   slow    +0.430          0              +0.149          0
production  func   fast    +2.477          0              +0.054          0
production  shift  slow    +18.529         0              +0.149          0
production  shift  fast    +19.240         0              +0.041          0
==========  =====  ======  ==============  =============  ==============  =============

The worst hold path at fast is a port path in every case: ``feat_data[33]``
(base) and ``feat_data[58]`` (production) into the feature port register in
func, and ``u_ring.u_ring_node.out_valid`` to ``ring_out_valid`` in shift.
Setup at slow binds on the read of feature bank 1 in both revisions.

The hold figures at fast differ from sign-off's, because both SPEF files
are the kit's nominal extraction, while sign-off times fast at minimum RC:

=====================  ========================  ==================
Hold, func, fast       Sign-off (runs 007, 008)  Hand-off views
=====================  ========================  ==================
Base                   +0.077 ns                 +0.064 ns
Production             +0.020 ns                 +0.054 ns
=====================  ========================  ==================

The base reads less hold slack on the views than at sign-off and the
production revision more. We did not trace which paths sign-off found
worst, so the difference is not explained.

The insertion delays of both revisions, which ``doc/integration.rst`` now
gives, are equal except the latest ``core_clk`` arrival, which is 5 ps later
at slow and 2 ps later at fast in production. A tree net on the way to it
has identical wires in both DEFs and 2 fF more capacitance, coupled from
rerouted neighbours.

Read-back fails on bad views
----------------------------

``make handoff-check-faults`` copies the base folder twice, removes the LEF
from one copy and cuts the slow SPEF of the other after half its nets (at a
``*D_NET`` line, so that it still parses), and runs the read-back on each.
Both must fail::

    missing_lef: FAIL  .../handoff_faults/missing_lef/base/draytonite.lef is missing or empty
    short_spef: FAIL  14564 loaded drivers without parasitics in the slow SPEF, clkbuf_0__00564_/Y first
    faults: every case failed the read-back as expected

The first try of the cut SPEF also blamed the intact fast SPEF, because the
annotation report covered both corners. Each SPEF is now read under a name
of its own and reported by that name. A SPEF cut in the middle of a net
stops the reader with a syntax error (STA-1670), which fails the rule as
well.

Pins and ECO counts
-------------------

``make pin-table`` read the PINS sections of both final DEFs, found them
identical, and wrote ``doc/pins.rst`` (68 pins north, 50 east, 56 south and
36 west). ``make eco-count`` on the two DEFs gave 68 cells added, 38
resized and 7 moved, 75 of 42,210 (0.18%), and the hold-share check 1.85%
for production and 1.81% for the base, as in run 008.

Unchecked
---------

- The fast SPEF is not a minimum-RC extraction, so hold at fast on the views
  reads 34 ps more than sign-off on production and 13 ps less on the base.
- The Liberty views model the functional mode only, and
  ``write_timing_model`` leaves out the crossings' exceptions. No chip-level
  timing was run on them.
- The mode SDC files fix the reference pins chosen at slow. They were read
  back and their clocks checked, but they were not compared line by line
  with the constraints that sign-off reads.
- The GDS read-back checks the top cell and its extent, not the layout
  against the database.
