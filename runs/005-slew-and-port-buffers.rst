005 Slew margins and port buffers
=================================

The first whole sign-off of the routed 6-lane layout failed two items of the
electrical check, which the layout flow has to fix::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer8231/A 1.215 ns (at most 1.2), rebuffer8233/A 1.203 ns (at most 1.2)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: model_tdata[10], model_tdata[17], model_tdata[19], scan_in[5]

We changed the flow's repair margins and hooks, rebuilt the layout three
times from the floorplan of run 002 C with ``make gds LANES=6`` (4 threads,
about 6 minutes each), and ran sign-off on the last build with
``--only electrical,slack,clocks,sdc``.

Slew
----

Both pins over the limit hang on one net of 717 um. It carries
``u_features.u_port.out_data[46]`` to the write data of both feature banks,
and hold repair at global route put a delay cell (``hold14169``,
sg13g2_dlygate4sd3_1) at its root. That repair runs after the flow's last
repair of slew, so nothing mended the weak driver. The flow's own extraction
read 1.08 ns there and sign-off 1.215 ns (wire capacitance 0.160 against
0.179 pF, at maximum RC).

We added a repair of slew and load after the timing repair of global route
(``flow/after_global_route.tcl``), with the changed nets routed again, and
gave every repair of slew and load a margin. The first build, at a margin of
20%, still failed on five pins of a net of the same kind. A size 1 scan flop
(``u_features.u_port.out_data[40]``) drove 0.195 pF over 700 um, which the
placement estimate had at 0.92 ns and sign-off read at 1.23 ns. That ratio
of 1.34 needs a margin above 25%, so ``SLEW_MARGIN`` is now 35 and
``CAP_MARGIN`` 20.

Port buffers
------------

- ``model_tdata[10]``, ``[17]`` and ``[19]`` lost their buffers in repair.
  Timing-driven placement had already swapped them for ``rebuffer`` cells,
  which a later repair removed when it rebuilt the loader's input mux
  straight onto the port net (``remap13726``, an a22oi with ``A2`` on
  ``model_tdata[10]``).
- Every ``scan_in`` was stitched straight to the first flop's ``SCD``. Hold
  repair put a cell on seven of them, but not on chain 5.

The stitch script now puts a buffer behind each ``scan_in``, as it already
did ahead of each ``scan_out``. ``flow/port_buffers.tcl`` then runs after
stitching and takes every port except the two clocks. It inserts a buffer
where a port has none, moves each buffer to its pin, and marks both the buffer
and the port net dont_touch. In the final layout each of the 208 ports
reaches exactly one buffer, at most 58 um from its pin (the feature pins, which
share the 70 um gap between the feature macros).

Scan chain ends
---------------

A chain whose last flop has no reset now ends on the flop with a reset that
stands nearest to that flop. It may come from the same chain or from a chain
one flop longer, so the chains stay within one flop (704 or 703). The
end of chain 5 now comes from chain 4. Chains 6 and 7 already end on the
nearest flop with a reset in the die, because only 649 of the 5,629 flops have one.

Results
-------

Sign-off figures are from ``signoff run`` on the last build, where the four
checks passed (electrical 19 of 19 items, slack 39 of 39, clocks 13 of 13,
sdc 23 of 23). The other figures are the flow's own, from its final report.
Global route ended with one gcell edge one track over its adjusted capacity
(with free tracks), and detailed routing with no violation.

=====================================  ======================  ======================
Figure                                 Before                  After
=====================================  ======================  ======================
Sign-off slew, slow                    3 pins, worst 1.215 ns  none over 1.2 ns
Ports with no buffer (sign-off)        4                       0
Sign-off setup slack                   passed                  +0.435 ns
Sign-off hold slack                    passed                  +0.077 ns
Setup WNS, routed, slow                +0.398 ns (002 C)       +0.430 ns
Hold WNS, routed, fast                 +0.058 ns (002 C)       +0.068 ns
Hold buffers                           1,055 (002 C)           1,003, 1.81% of area
Standard-cell area                     685,927 um2 (002 C)     687,021 um2
Last scan links, chains 5, 6, 7        408, 306, 201 um        236, 246, 201 um
=====================================  ======================  ======================

On the last build these passed: the floorplan check and its fault cases (the
broken-chain case now takes the port buffer off ``scan_in[3]``), the placement
check's fault cases, the reset check, the scan shift check and its fault
cases on the routed netlist, and equivalence of the routed netlist with the RTL (exit 0).

Unchecked
---------

- Only the electrical, slack, clocks and sdc checks of sign-off ran on the
  new layout. DRC, LVS, antennas, the grid and the drop analysis did not.
- The flow's worst setup path is again a feature bank's read
  (``u_features.u_bank1.read_data[60]``), and its worst hold path is the
  input ``feat_data[33]`` to its port register.
