006 Production ECO
==================

The production stepping tightens hold uncertainty from 40 to 60 ps and the
data transition limit from 1.2 to 0.7 ns, on the routed base and with its
logic, macros, pins, grid and clock tree frozen. ``eco/production.sdc`` adds
both limits to the base constraints, and ``eco/production.tcl`` repairs the
routed base database in rounds (``make eco``, then ``make eco-gds``).

We developed the script on a routed 6-lane base from the floorplan of run
002 C (``6_final.odb``, 41,358 standard cells), copied into ``build/eco/``.
Each run of the ECO took about five minutes on 4 threads. Sign-off ran with
``signoff/draytonite_eco.toml`` pointed at each result and
``--only slack,electrical,frozen,sdc,routing``.

Base at the production figures
------------------------------

Timed against the production constraints, the unchanged base failed on slew
at the slow corner and on hold into one SRAM at the fast corner::

    fail slew/func/slow_1p08V_125C: 183 pins over; worst rebuffer8187/A 1.202 ns (at most 0.7), rebuffer8148/A 1.2 ns (at most 0.7)
    fail hold/func/fast_1p32V_m40C: -0.009978 ns (at least 0), u_loader.g_pair[1].mouth_data[25]$_DFFE_PP_/Q to g_lane[3].u_model_mem.u_macro/B_DIN[25]; 1 of 11715 endpoints miss, by 0.009978 ns in all

Repair rounds
-------------

A round repairs slew and load, then hold, then slew again, on the wires of
the last route. Cells that the round left as they were are locked around
legalization, the signal nets of new, resized and moved cells lose their
wires, and the incremental global route and the detailed router lay them
again. The round ends with a fresh extraction at the kit's nominal RC.

- A single round left three slew misses behind (worst 0.928 ns at sign-off).
  Hold repair had put a buffer at the driver of a long wire. A second repair
  of slew after hold mended that.
- The layout tool's hold repair padded 240 cells for 26 ends at first. It
  now stops at the ends that miss the margin, and 24 buffers served
  (``ECO_HOLD_ARGS`` in ``tools/tools.mk``).
- Slew repair sized 38 of the base's delay cells (sg13g2_dlygate4sd1_1 to
  sd3_1) to sg13g2_buf_2, because each drove its wire past 0.7 ns. On the
  path from ``u_features.u_port.out_data[41]`` to the write data of a feature
  bank that took 0.84 ns out of hold (``hold14204``, 1.263 against 0.426 ns).
  Hold repair then padded those ends on estimated wires, and after the route
  the slow corner read -3 ps. A second round on the extracted wires padded
  them again, and a third found nothing to change.
- With a hold margin of 20 ps the nominal extraction read +26 ps at fast, but
  sign-off read -13 ps on six SRAM write data ends at minimum RC. The margin
  is now 60 ps.

Results
-------

Sign-off figures of the base against the production constraints, and of the
last ECO (run 4 of the script):

=================================  ===============  ===============
Figure                             Base             ECO
=================================  ===============  ===============
Setup WNS, slow (func)             +0.492 ns        +0.496 ns
Hold WNS, fast (func)              -0.010 ns        +0.018 ns
Hold WNS, slow (func)              +0.059 ns        +0.163 ns
Hold WNS, fast (shift)             -0.010 ns        +0.018 ns
Worst data slew, slow              1.202 ns         0.657 ns
Pins over 0.7 ns, slow             183              0
Cells added                        -                100
Cells resized                      -                57
Cells moved                        -                9
Added or moved                     -                109 (0.26%)
Hold buffer area share             1.84%            1.90%
Router violations                  0                0
=================================  ===============  ===============

The counts come from ``make eco-count`` (limit 4%) and ``make hold-share``
with the names ``hold[0-9]+`` and ``eco_hold_[0-9]+``, and both passed. The
added cells are 35 slew buffers (``eco_slew_*``), 64 hold buffers
(``eco_hold_*``) and one antenna diode. Sign-off counted 99 added cells,
since it leaves the diode out. ``frozen`` passed on logic, ports, pins, pin
order, outline and clock tree, and ``sdc`` and ``routing`` passed.

Open
----

- ``electrical`` still fails on ``port_buffers`` (``model_tdata[17]`` and
  ``model_tdata[19]`` meet logic without a buffer). The base has the same
  fault, and run 005 mends it in the layout flow, so a base rebuilt from that
  flow should not carry it into the ECO.
- The committed configuration points at ``make eco`` on ``build/flow``,
  which was being rebuilt during this work. The ECO has not yet run on that
  base, and no sign-off has run on it.
- Not run on the ECO: DRC, LVS, antenna, equivalence, rtl, gate-level
  simulation, power and IR drop. The GDS was streamed (``make eco-gds``) but
  not checked.
- The configuration's hold uncertainty of 60 ps binds the functional mode.
  In scan shift the locked entry for every clock matches first and binds
  40 ps, so there only the SDC holds 60 ps. A probe with the base SDC failed
  ``uncertainty/func`` alone.
