029 Hand-off views at sign-off's extraction corners
===================================================

Up to release 1.5 the two SPEF files of every part held one nominal
extraction. ``flow/handoff_model.tcl`` extracted in each corner's session
with the flow's ``RCX_RULES`` and nothing else, so the slow view was faster
and the fast view slower than the corners that sign-off timed (review row
C-1). On the base the views read setup +1.182 ns at slow and hold +0.071 ns
at fast, against sign-off's +1.159 and +0.058 ns.

How sign-off extracts
---------------------

Sign-off's records of the release run (``build/signoff/NAME/parasitics``
of each configuration) show one extraction for all three corners, with the
kit's reference rules ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``,
byte for byte the flow's ``RCX_RULES``::

    [INFO RCX-0435] Reading extraction model file .../openrcx/IHP_rcx_patterns.rules ...

Before it extracts, sign-off sets the cut layers to the technology LEF's
via resistance (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2
2.2 ohm). Its three SPEF files then differ only in their capacitance unit,
and resistance is not scaled::

    slow_1p08V_125C.spef:  *C_UNIT 1.12 PF
    typ_1p20V_25C.spef:    *C_UNIT 1 PF
    fast_1p32V_m40C.spef:  *C_UNIT 0.88 PF

So the maximum and minimum RC that sign-off times are the reference rules'
capacitance scaled by 1.12 and 0.88. The kit's
``ihp-sg13g2.max.magic.rules`` and ``ihp-sg13g2.min.magic.rules`` are not
read by it. We tried them on the base in the hand-off's own sessions: they
gave 2.6 times sign-off's capacitance at either corner, setup -4.041 ns at
slow (313 ends missed) and hold +0.013 ns at fast, so the views do not use
them.

Cause
-----

Three things set the old views apart from sign-off's:

- The flow's ``set_layer_rc`` leaves the database's cut layers at a tenth
  of the kit's via resistance (2.0 ohm on Via1 to Via4), and the hand-off
  extracted from that database. The base's wire resistance summed to 23%
  of sign-off's.
- Neither SPEF carried a corner factor.
- The layout tool's extractor reads about 3% more capacitance than
  sign-off's on the same rules and layout.

================================  ============  ===============
Base, all nets                    Capacitance   Resistance
================================  ============  ===============
Sign-off, slow                    367.9 pF      7,081 kohm
Old hand-off, slow                338.3 pF      1,604 kohm
New hand-off, slow                378.9 pF      7,054 kohm
================================  ============  ===============

The grade gives the same picture: 3.1% more capacitance than sign-off's
slow SPEF and 0.4% less resistance on the new view, against 7.9% less
capacitance and 78% less resistance on the old one.

Fix
---

``flow/handoff_model.tcl`` still runs one session a corner with that
corner's libraries alone. It now reads the technology LEF named in the
flow's settings, puts its ``RESISTANCE`` back on every cut layer of the
database (which is not written), extracts with ``RCX_RULES`` and writes the
corner's factor into the SPEF's ``*C_UNIT`` line, 1.12 at slow and 0.88 at
fast. It then reads that SPEF back and writes the corner's Liberty model
from it. ``flow/handoff_timing.tcl`` reads the SPEF of its corner and
follows unchanged.

All five parts were built into ``build/handoff_c1``. ``make -n`` first
showed only hand-off rules (ten model sessions, twenty timing sessions,
five abstracts and copies) and no layout stage. The build took about 85
seconds in two calls of two jobs each, and ``make handoff-check HANDOFF_ROOT=build/handoff_c1``
passed every part::

    spef slow: every loaded driver annotated
    spef fast: every loaded driver annotated
    liberty slow: cell draytonite with 217 pins
    liberty fast: cell draytonite with 217 pins
    handoff check: PASS

Against ``build/handoff``, the GDS, database, LEF, netlist and whole-outline
abstract of every part are equal byte for byte. The SPEF, Liberty and
timing reports differ, and so do the two SDC files of each part, in the
``-reference_pin`` register alone. That register is the one nearest the
mean clock arrival at slow, which moves with the extraction.

Results
-------

Worst slack in ns from the views' timing reports, and sign-off's figures
from its ``report.json`` of the release run. The difference is the new view
less sign-off.

================  =====  ===========  =======  =======  ========  ==========
Part              Mode   Check        Old      New      Sign-off  Difference
================  =====  ===========  =======  =======  ========  ==========
Base              func   setup, slow  +1.182   +1.064   +1.159    -95 ps
Base              func   hold, fast   +0.071   +0.059   +0.058    +1 ps
Base              shift  setup, slow  +18.480  +18.416  +18.430   -14 ps
Base              shift  hold, fast   +0.071   +0.059   +0.058    +1 ps
Production        func   setup, slow  +1.182   +1.064   +1.159    -95 ps
Production        func   hold, fast   +0.061   +0.045   +0.042    +3 ps
Production        shift  setup, slow  +18.482  +18.418  +18.432   -14 ps
Production        shift  hold, fast   +0.060   +0.045   +0.042    +3 ps
Metal fix         func   setup, slow  +1.182   +1.064   +1.159    -95 ps
Metal fix         func   hold, fast   +0.061   +0.042   +0.038    +4 ps
Metal fix         shift  setup, slow  +18.486  +18.422  +18.437   -15 ps
Metal fix         shift  hold, fast   +0.061   +0.042   +0.038    +4 ps
Derivative        func   setup, slow  +1.207   +1.165   +1.226    -61 ps
Derivative        func   hold, fast   +0.074   +0.067   +0.061    +6 ps
Derivative        shift  setup, slow  +18.473  +18.423  +18.424   -1 ps
Derivative        shift  hold, fast   +0.061   +0.064   +0.061    +3 ps
Grade             func   setup, slow  +0.192   +0.116   +0.223    -107 ps
Grade             func   hold, fast   +0.056   +0.046   +0.044    +2 ps
Grade             shift  setup, slow  +18.680  +18.605  +18.596   +9 ps
Grade             shift  hold, fast   +0.019   +0.005   +0.044    -39 ps
================  =====  ===========  =======  =======  ========  ==========

The old views read hold at fast 13 to 23 ps above sign-off in the 6-lane
parts, which is the direction that hides a miss at the chip. The new ones
read 1 to 6 ps above it. Setup at slow in func is now below sign-off's, on
the safe side.

The ``core_clk`` insertion moved with the extraction, on the base from
1.953 to 2.076 ns on average at slow and from 0.840 to 0.865 ns at fast.
``doc/integration.rst`` gives the new arrivals of every part.

Residual differences
--------------------

The timing session agrees with sign-off when it is given sign-off's own
SPEF. On the base's slow and fast SPEF of the release run it read setup
+1.158 ns (sign-off +1.159) and hold +0.058 ns (+0.058), and on the grade's
slow SPEF setup +0.221 ns (+0.223). The func setup differences therefore
come from the extraction. The worst path is the same in both, from
``g_lane[1].u_lane.s3_inverse_variance[2]`` to
``g_lane[1].u_lane.s4_scale_low[15]``, and on the view it arrives at
8.491 ns against sign-off's 8.378 ns, a few picoseconds on every stage.

The grade's shift hold at fast is not an extraction matter. Its worst end
on the views is the output ``ring_out_valid``, at +0.005 ns on sign-off's
own SPEF too, where sign-off reads that port at +0.0665 ns and its worst
end at +0.044 ns inside the block. On the view the port's required time is
the reference register's late clock arrival, 0.896 ns, while its early
arrival is 0.810 ns. Sign-off's figure fits the early one. We did not
trace it further. The views are pessimistic there, and the old views were
too (+0.019 ns).

Clock schedule of the grade
---------------------------

``make fast-checks`` times the grade's clock schedule on the hand-off SPEF.
On the new views its schedule step fails at slow::

    clock-schedule: slow u_features.u_bank0.u_macro A_CLK 0.925 ns, slew 0.449 ns, 64 read registers, lead 1.236 to 1.263 ns slew over 0.35
    clock-schedule: slow u_features.u_bank1.u_macro A_CLK 0.920 ns, slew 0.438 ns, 64 read registers, lead 1.212 to 1.282 ns slew over 0.35
    CLOCK SCHEDULE FAIL (2)

Sign-off's own slow SPEF gives the same 0.449 and 0.439 ns. The old views
gave 0.308 and 0.301 ns and passed. The fast corner passes on both. The
specification's 0.35 ns target for the feature memories' clock slew is
therefore missed on sign-off's extraction. Sign-off times the reads with
this slew and passes at +0.223 ns. The layout is unchanged here, and the
miss stays open.

Not checked
-----------

- ``build/handoff`` was not rebuilt. ``make handoff-check-faults``,
  ``make abstract-faults``, ``make abstract-trial`` and the other steps of
  ``make fast-checks`` were not run on the new views. No sign-off run was
  made, since no layout changed.
- The Liberty models were read back but not compared arc by arc, and no
  chip-level timing was run on them.
- Only OpenROAD and the layout tool read the new SPEF files. Whether other
  chip tools honour a capacitance unit of 1.12 PF was not tried.
- The typical corner has no hand-off view.
