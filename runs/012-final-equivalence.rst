012 Equivalence of the final netlists
=====================================

Sign-off's own rtl check compares the final netlist with the RTL by proof
for most compare points and by 20,000 random cycles for the rest, which
are the lanes' square stage (468 of 19,377 points). Our equivalence proof
had only run on the synthesized and the placed netlists in ``make ci``. We
added ``make equiv-final``, which runs the same proof on the routed netlist
of the base (``6_final.v``) and of the production revision
(``build/eco/production/draytonite.v``), and made it a step of
``make signoff``. Both ran at commit ``4196ef3``, on the layouts that the
clean rebuild of that commit reproduced bit for bit (same DEF checksums for
both revisions).

Result
------

Both proofs end EQUIVALENT, and the checker accepted the certificate of
each. The proof holds ``scan_en`` at 0 and shows that the netlist can
replace the RTL: the block's outputs and the macro pins agree in every cycle
for every input sequence, with the registers of the two designs free to
correspond in any way (not paired one to one) and the RTL starting from
whatever state serves. No compare point is open, broken or undecided.

==================  ==============  ===================  ==================
Item                Synthesized     Base, routed         Production, routed
==================  ==============  ===================  ==================
Points compared     2,513           2,505                2,505
Outputs             76              68                   68
Macro pins          2,416           2,416                2,416
Registers (RTL,     5,636, 5,636    5,636, 5,638         5,636, 5,638
netlist)
Open or undecided   0               0                    0
Cells dropped       0               0                    311,310 fill,
(ignored kinds)                                          decap, antenna
Wall time           15 s            35 s                 36 s
Verdict             EQUIVALENT      EQUIVALENT           EQUIVALENT
==================  ==============  ===================  ==================

The scan outputs leave the port list of the routed netlists, as they do in
the placed netlist's proof. The production netlist is written with its fill
and decap cells, which the proof drops as cells without function.

The stage hints of synthesis no longer fit the routed netlists everywhere:
the report notes that the proof by stages ran out of its budget with 689
compare points undecided, and the final verdict covers every compare point
without them. The square stage feeds the lanes' sums and, through them, the compared
outputs, so in both final netlists it rests on the proof and not on random
simulation. Sign-off's rtl check keeps its own
method, and its figure of points on random simulation is unchanged.

Unchecked
---------

- The proof does not look at glitches on clocks and resets
  (``control_rule: off``, since the block has two asynchronous clocks).
  Crossings are judged by sign-off.
- Scan shift is not part of the proof. It is covered by the scan shift
  simulation on both final netlists (``make checks`` and
  ``make production-checks``).
