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
