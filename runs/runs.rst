Runs
====

One line for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) in ``func`` with 5% OCV and the 27 ps setup uncertainty.
Before the clock tree the clocks are ideal and the parasitics estimated, so
hold is not judged there. Area is the standard-cell area after the stage,
macros excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - R1
     - ``srp_tile``
     - placement
     - +3.2
     - 0
     - not judged
     - not routed
     - not routed
     - 5,676
   * - R1
     - ``srp_cond``
     - placement
     - +2.9
     - 0
     - not judged
     - not routed
     - not routed
     - 3,251
   * - R1
     - ``srp_top``
     - placement
     - +57.9
     - 0
     - not judged
     - not routed
     - not routed
     - 931

Records
-------

- ``r1_first_placement.rst``: first synthesis and placement of every level,
  cell counts against the estimates, and the choice of ``LANES``.
- ``r2_mutants.rst``: first mutant runs of every level and the tests they
  led to.
