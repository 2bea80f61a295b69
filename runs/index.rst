Runs
====

One line for each run that decided something. Timing is at the slow corner
(setup) and the fast corner (hold), in ns. Area is the standard-cell area in
um2. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - `001 <001-first-synthesis.rst>`_ (8 lanes)
     - ``2665829``
     - Synthesis
     - -
     - -
     - -
     - -
     - -
     - 621,892
   * - `001 <001-first-synthesis.rst>`_ (6 lanes)
     - ``2665829``
     - Synthesis
     - -
     - -
     - -
     - -
     - -
     - 534,407
   * - `002 <002-first-layout.rst>`_ A (two tiers)
     - ``32f0e71``
     - Global route
     - +0.55
     - 0
     - +0.10
     - 18
     - -
     - -
   * - `002 <002-first-layout.rst>`_ B (two tiers, spine blockages)
     - ``32f0e71``
     - GDS
     - +0.214
     - 0
     - +0.028
     - 0
     - 0
     - 682,650
   * - `002 <002-first-layout.rst>`_ C (one tier, south macros)
     - ``20dec73``
     - GDS
     - +0.398
     - 0
     - +0.058
     - 0
     - 0
     - 685,927
   * - `003 <003-bench-mutants.rst>`_ (bench)
     - ``40ddec5``
     - Bench, mutants, coverage
     - -
     - -
     - -
     - -
     - -
     - -
   * - `004 <004-first-signoff.rst>`_ (whole sign-off of 002 C)
     - ``7435c76``
     - Sign-off, DRC unfinished
     - met
     - 0
     - met
     - -
     - not finished
     - 685,927
   * - `005 <005-slew-and-port-buffers.rst>`_ (slew margins, port buffers)
     - ``023d5b3``
     - GDS
     - +0.430
     - 0
     - +0.068
     - 1
     - 0
     - 687,021
   * - `006 <006-production-eco.rst>`_ (production ECO on the base of 002 C)
     - ``73339f7``
     - ECO to GDS
     - +0.496
     - 0
     - +0.018
     - 0
     - 0
     - 681,443
   * - `007 <007-second-signoff.rst>`_ (whole sign-off of 005)
     - ``06763d0``
     - Sign-off
     - +0.435
     - 0
     - +0.077
     - 0
     - 0
     - 687,021
   * - `008 <008-production-signoff.rst>`_ (production ECO on 007, sign-off)
     - ``a492f71``
     - ECO, sign-off
     - +0.436
     - 0
     - +0.020
     - 0
     - 0
     - 687,589
   * - `009 <009-extra-drc.rst>`_ (extra DRC rules on both final GDS)
     - ``260bfbc``
     - DRC, extra rules
     - -
     - -
     - -
     - -
     - 0
     - -
   * - `010 <010-gating-checks.rst>`_ (gated clock checks, three draws)
     - ``e5c8b8e``
     - Bench, mutants, coverage
     - -
     - -
     - -
     - -
     - -
     - -
   * - `011 <011-handoff-views.rst>`_ (hand-off views of both revisions)
     - ``38e61bc``
     - Hand-off views
     - +0.430
     - 0
     - +0.054
     - -
     - -
     - -
   * - `012 <012-final-equivalence.rst>`_ (equivalence of both final netlists)
     - ``4196ef3``
     - Equivalence
     - -
     - -
     - -
     - -
     - -
     - -
   * - `013 <013-restated-limits-signoff.rst>`_ (clean rebuild, restated limits)
     - ``4196ef3``
     - Sign-off, both revisions
     - +0.435
     - 0
     - +0.020
     - 0
     - 0
     - 687,589
   * - `014 <014-release.rst>`_ (release 1.0, clean checkout)
     - ``e5c8b8e``
     - Sign-off and release, both revisions
     - +0.435
     - 0
     - +0.020
     - 0
     - 0
     - 687,589
   * - `015 <015-bank-gates-and-tree.rst>`_ (bank gates, tree for power)
     - ``36c502e``
     - GDS, power and slack checks
     - +0.624
     - 0
     - +0.068
     - 0
     - -
     - -
   * - `016 <016-bank-checks-and-first-whole-run.rst>`_ (bank checks, first whole run)
     - ``170285a``
     - Sign-off, base
     - +1.025
     - 0
     - +0.061
     - 0
     - 0
     - 683,853
   * - `017 <017-rebuild-1-1.rst>`_ (clean rebuild of 1.1, empty build folder)
     - ``39cb7a3``
     - Sign-off, both revisions
     - +1.025
     - 0
     - +0.041
     - 0
     - 0
     - 684,257
   * - `018 <018-release-1-1.rst>`_ (release 1.1, clean checkout)
     - ``0db33fe``
     - Sign-off and release, both revisions
     - +1.025
     - 0
     - +0.041
     - 0
     - 0
     - 684,257
   * - `019 <019-extra-drc-1-1.rst>`_ (extra DRC rules, release 1.1)
     - ``0db33fe``
     - DRC with the extra rules, both revisions
     - -
     - -
     - -
     - -
     - 0
     - -
   * - `020 <020-spare-cells-and-metal-fix.rst>`_ (spare cells, metal fix)
     - ``09fa873``
     - Sign-off checks one by one, three revisions
     - +1.159
     - 0
     - +0.038
     - 0
     - 0
     - 695,804
   * - `021 <021-release-1-2-clean.rst>`_ (release 1.2, clean checkout)
     - ``d656567``
     - Sign-off, three revisions
     - +1.159
     - 0
     - +0.038
     - 0
     - 0
     - 695,804
   * - `022 <022-release-1-2.rst>`_ (release 1.2)
     - ``694e031``
     - Release sign-off and extra DRC, three revisions
     - +1.159
     - 0
     - +0.038
     - 0
     - 0
     - 695,804
   * - `023 <023-derivative-8-lanes.rst>`_ (8-lane derivative)
     - ``9b70a66``
     - Sign-off of ``draytonite8``
     - +1.226
     - 0
     - +0.061
     - 0
     - 0
     - 811,810
   * - `024 <024-release-1-3.rst>`_ (release 1.3)
     - ``7abccf6``
     - Release sign-off, three revisions and the derivative, extra DRC on the derivative
     - +1.159, +1.226
     - 0
     - +0.038, +0.061
     - 0
     - 0
     - 695,804, 811,810
   * - `025 <025-fast-grade.rst>`_ A (147.456 MHz grade, scaled port budgets)
     - ``86f3c9e``
     - Sign-off timing of ``draytonite8_fast``
     - +0.137
     - 0
     - +0.058
     - 3 edges over the adjusted capacity, free tracks left
     - -
     - -
   * - `025 <025-fast-grade.rst>`_ B (147.456 MHz grade)
     - ``617fb5f``
     - Sign-off of ``draytonite8_fast``
     - +0.223
     - 0
     - +0.044
     - 6 edges over the adjusted capacity, free tracks left
     - 0
     - 826,185
   * - `026 <026-release-1-4.rst>`_ (release 1.4)
     - ``617fb5f``
     - Release sign-off, three revisions, the derivative and the grade
     - +1.159, +1.226, +0.223
     - 0
     - +0.038, +0.061, +0.044
     - 0 at the base and the derivative, 6 at the grade with free tracks
     - 0
     - 695,804, 811,810, 826,185
   * - `027 <027-keep-out-abstract.rst>`_ (abstracts)
     - ``2ac074a``
     - Hand-off abstracts of all five parts and the chip trial
     - -
     - -
     - -
     - 0 in the trial
     - 0 in the trial
     - -
   * - `028 <028-release-1-5.rst>`_ (release 1.5)
     - ``a0557c9``
     - Release sign-off, three revisions, the derivative and the grade
     - +1.159, +1.226, +0.223
     - 0
     - +0.038, +0.061, +0.044
     - 0 at the base and the derivative, 6 at the grade with free tracks
     - 0
     - 695,804, 811,810, 826,185
   * - `029 <029-handoff-corners.rst>`_ (hand-off views at sign-off's corners)
     - ``dbf9911``
     - Hand-off views of all five parts
     - +1.064, +1.165, +0.116
     - 0
     - +0.042, +0.064, +0.005
     - -
     - -
     - -
   * - `030 <030-compact-outline.rst>`_ A (compact, base's margins)
     - ``c996224``
     - Sign-off
     - +0.931
     - 0
     - +0.008
     - 77 edges over adjusted capacity, with free tracks
     - 0
     - 707,353
   * - `030 <030-compact-outline.rst>`_ B (compact)
     - ``091edde``
     - Sign-off, extra DRC
     - +1.078
     - 0
     - +0.070
     - 55 edges over adjusted capacity, with free tracks
     - 0
     - 711,925
   * - `031 <031-release-1-6.rst>`_ (release 1.6)
     - ``533f868``
     - Release run of all six parts
     - +1.159, +1.226, +0.223, +1.078
     - 0
     - +0.042, +0.061, +0.044, +0.070
     - as runs 026 and 030
     - 0
     - as runs 026 and 030
   * - `032 <032-grade-branch.rst>`_ A (grade)
     - ``ce67807``
     - Sign-off
     - +0.073
     - 0
     - +0.061
     - 0 edges over adjusted capacity
     - 0
     - 824,654
   * - `032 <032-grade-branch.rst>`_ B (grade)
     - ``913ad24``
     - Sign-off, extra DRC
     - +0.229
     - 0
     - +0.064
     - 0 edges over adjusted capacity
     - 0
     - 821,484
   * - `033 <033-release-1-7.rst>`_ (release 1.7)
     - ``ee002a7``
     - Release run of all six parts
     - +1.159, +1.226, +0.229, +1.078
     - 0
     - +0.042, +0.061, +0.064, +0.070
     - as runs 026, 030 and 032
     - 0
     - as runs 026, 030 and 032
   * - `034 <034-keepout-rows.rst>`_ (base)
     - ``dfce4a5``
     - Sign-off, extra DRC
     - +1.169
     - 0
     - +0.006
     - no edge reported
     - 0
     - 695,371
   * - `034 <034-keepout-rows.rst>`_ (production)
     - ``dfce4a5``
     - Sign-off, extra DRC
     - +1.170
     - 0
     - +0.034
     - as base
     - 0
     - 695,596
   * - `034 <034-keepout-rows.rst>`_ (metal fix)
     - ``dfce4a5``
     - Sign-off
     - +1.164
     - 0
     - +0.035
     - as base
     - 0
     - 695,596
   * - `034 <034-keepout-rows.rst>`_ (derivative)
     - ``dfce4a5``
     - Sign-off
     - +1.116
     - 0
     - +0.058
     - 1 edge after the repairs
     - 0
     - 819,632
   * - `034 <034-keepout-rows.rst>`_ (grade)
     - ``6743a6d``
     - Sign-off
     - +0.093
     - 0
     - +0.057
     - 0 edges over adjusted capacity
     - 0
     - 820,056
   * - `035 <035-status-path.rst>`_ (base)
     - ``504f0e9``
     - Sign-off
     - +0.908
     - 0
     - +0.045
     - 1 edge, free tracks
     - 0
     - 696,664
   * - `035 <035-status-path.rst>`_ (production)
     - ``504f0e9``
     - Sign-off
     - +0.908
     - 0
     - +0.040
     - as base
     - 0
     - 697,016
   * - `035 <035-status-path.rst>`_ (metal fix)
     - ``504f0e9``
     - Sign-off
     - +0.908
     - 0
     - +0.040
     - as base
     - 0
     - 697,016
   * - `035 <035-status-path.rst>`_ (derivative)
     - ``504f0e9``
     - Sign-off
     - +1.100
     - 0
     - +0.054
     - 5 edges, free tracks
     - 0
     - 814,771
   * - `035 <035-status-path.rst>`_ (grade)
     - ``504f0e9``
     - Sign-off
     - +0.275
     - 0
     - +0.063
     - 0 edges over adjusted capacity
     - 0
     - 821,618
   * - `035 <035-status-path.rst>`_ (compact)
     - ``504f0e9``
     - Sign-off
     - +1.188
     - 0
     - +0.077
     - 197 edges, free tracks
     - 0
     - 708,685
   * - `036 <036-release-1-9.rst>`_ (all six)
     - ``38d77ed``
     - Release run
     - as 035
     - 0
     - as 035
     - as 035
     - 0
     - as 035
