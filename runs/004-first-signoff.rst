004 First whole sign-off
========================

We ran ``signoff run signoff/draytonite.toml -j 6`` once, whole, on the
layout of run 002 C (commit ``7435c76`` for the configuration, the layout of
commit ``20dec73``), in both modes and at all three corners.

Result
------

Every check ran. All passed except two, and DRC did not finish:

=============  =======================================================
Check          Result
=============  =======================================================
electrical     16 of 19: slew over 1.2 ns on 3 pins, 4 ports without a
               buffer
sdc            21 of 23: no functional budget stated for the scan ports
drc            stopped after 75 minutes in two of the extra decks
all others     passed (lock, design, size, structure, bench, coverage,
               crossings, equiv, antenna, placement, grid, parasitics,
               slack, corners, clocks, constrained, exceptions, power,
               macros, routing, gatesim, rtl, ir, mutants, lvs)
=============  =======================================================

The failing lines::

    FAIL  electrical   16 of 19 items passed, 371 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer8231/A 1.215 ns (at most 1.2), rebuffer8233/A 1.203 ns (at most 1.2)
            fail port_buffers: 4 ports meet logic with no buffer or pad between: model_tdata[10], model_tdata[17], model_tdata[19], scan_in[5]
    FAIL  sdc          21 of 23 items passed, 592 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns (the SDC has [0, 2.034] ns against the mean clock arrival at slow_1p08V_125C)

Lines worth keeping from the passing checks::

    PASS  ir           2 of 2 items passed, 1028 s
            note: static, with ideal supplies: VDD at the 408 points of power.sources; VSS at the 392 points of power.sources
    PASS  mutants      2 of 2 items passed, 1286 s
            note: survivor 95 (control): rtl/viterbi.v:142: u_viterbi.add_valid is never reset
    PASS  rtl          7 of 7 items passed, 824 s
            note: not a full proof: 468 of 19377 compare points rest on 20000 random cycles

The static drop was 0.07% on VDD and 0.06% on VSS (``ir/VDD.log``), against
the 2.5% limit.

Causes and fixes
----------------

- The slew misses sat on one 717 um net into the write data of both feature
  banks, driven by a weak delay cell that hold repair placed after the last
  slew repair. Run 005 repairs slew again after global route, with margins.
- Three model stream ports lost their buffers when timing repair rebuilt the
  loader's input logic on the port nets, and scan chain 5 was stitched
  straight to its input pin. Run 005 keeps a dont-touch buffer at every pin.
- The scan ports had a budget in the SDC in both modes, but the configuration
  stated one only for shift. The specification now gives them a quarter of
  the period in func too, and the configuration states it.
- The project's four-state reset check failed on this routed netlist: six
  chains ended on flops without a reset, so ``scan_out`` stayed unknown in
  function. The stitch script now ends every chain on a flop with a reset.

DRC
---

The main decks (front end, back end, wells) and four of the six extra decks
found no marker. The extra decks 0 and 4 run flat on one core each, and
neither had finished after 75 minutes, so we stopped the run there. It
therefore has no verdict and no ``report.json``. Later whole runs leave the
extra rules out (``[decks] extra_rules = false``), as a release does above
10,000 cells. The two unfinished extra decks stay unchecked.
