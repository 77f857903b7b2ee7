R10 to R12: make signoff from clean checkouts
=============================================

Each of these runs is one ``make signoff`` in a fresh clone of the
repository, with an empty ``build/``: synthesis, every stage of every level
to GDS, a whole sign-off run of each level, the project's final checks and
the hand-off views. Each ended with the causes of its misses, and the next
run carried the fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed before it
     - Time
   * - R10
     - 274067e
     - the flow that R9's trials led to (``r9_port_taps_and_east_region.rst``)
     - 88 min
   * - R11
     - 00be349
     - the ECO mends setup by threshold voltage swaps in place first
     - 90 min
   * - R12
     - 9ea4321
     - the ECO checks its routes in a session of its own and falls back to
       its swaps, the top's group trees are held to 30 um clusters, and each
       whole run records its figures
     - 89 min
   * - R13
     - cdffaac
     - the top's stale DRC row off the pending list (release 1.0)
     - 90 min

R10
---

.. list-table:: R10, sign-off of each level
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Port skew (ps)
     - IR drop
     - Checks that failed
   * - ``srp_tile``
     - -0.5 (``bc_start_out``)
     - +8.0
     - 29.5
     - 0.57%
     - routing, drc; slack open
   * - ``srp_cond``
     - +9.9
     - +14.6
     - 43.5
     - 0.77%
     - routing, drc; clocks only for its stale pending row
   * - ``srp_top``
     - +14.9
     - +13.3
     - 25.8
     - 0.79%
     - routing, drc, clocks (slew); slack and electrical only for their
       stale pending rows; record against R8's figures; levels open

The top meets timing for the first time: R8 missed setup by 165.9 ps. The
partitions' port registers stand within the skew limit at every corner.
The project's final checks all pass but the top's regions (38.5%):

.. code-block:: text

   func   slow  setup        4.6 ps  met at u_tile3/g_lane[2].u_lane.product_q[32]$_DFF_P_/D
   func   fast  hold         9.4 ps  met at u_tile2/row_data[101]$_DFF_P_/SI
   shift  fast  hold        12.9 ps  met at map_data[24]$_DFF_P_/D
   skew between levels at slow: 41.1 ps, from u_tile3 to u_cond
   ir sum: passed
   handoff check: passed, flat timing reads the 9 delivered netlists and SPEF files

Every routing violation that sign-off found at the partitions lies on a net
that the ECO stage had routed again. On the conditioner the ECO had only
swapped 14 cells to faster threshold voltages, but timing repair strips the
wires of every net it touches, so it routed their 23 nets again:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 1 ... _04377_ and net4723 at 6.221 25.587 um
   fail rules/Lef58EolKeepOut/M4: 3 ... net2588 and net4763 at 1.951 15.936 um
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (4.67, 20.38)

The ECO's own check, the router's checker run in the ECO's session after
the held wires were put back, had found no marker. The same checker run on
the written database in a session of its own found 176 markers on R10's
tile, among them the ones that sign-off reported.

At the top, three clock pins of the power map's registers saw 66 ps of slew
at TT against 60: a leaf of the tree builder drove registers 92 um apart up
and down the east region. Sign-off's DRC deck also found M2 and M3
corner-to-corner spacing markers away from the ECO's four nets, which the
router's checker does not report.

R11
---

R11 mended the ECO's setup misses by swaps through the database, which keep
every wire. The conditioner's ECO then swapped 53 cells and routed nothing,
and every sign-off check of the conditioner passed, but ``clocks`` failed on
its stale pending row alone. The tile's ECO swapped 39 cells and still
repaired hold with 9 new buffers, whose routes carried all 10 of the tile's
routing violations.

.. list-table:: R11, sign-off of the partitions
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Port skew (ps)
     - Checks that failed
   * - ``srp_tile``
     - +8.9
     - +9.4
     - 29.1
     - routing, drc (all on the ECO's routes); slack only for its stale
       pending row; record against R8's figures
   * - ``srp_cond``
     - +9.1
     - +14.6
     - 43.1
     - clocks only for its stale pending row

R12
---

In R12 the ECO checked its routes in a session of its own. On the tile the
checker found 11 markers on the nets of its 9 hold buffers, and the ECO fell
back to its 39 swaps:

.. code-block:: text

   ECO: 39 cells swapped to faster threshold voltages in place
   ECO: 9 cells added, 0 resized, 0 swapped in place, 0 removed
   ECO: 11 checker markers on routed nets
   ECO: the change is dropped and 5_eco_swapped.odb stands

The conditioner's ECO swapped 53 cells again and routed nothing, and the
top's found nothing to fix. Both partitions end SIGNOFF PASS. The top passes
every check but ``drc``, which fails only because its pending row from R10
has nothing left under it: its markers in R10 and R11 were the tile's ECO
routes seen through the merged GDS (R11's at (379.50, 130.98) and
(295.41, 130.98) are the tile's own (40.81, 124.07) in tiles 3 and 2). With
clusters of at most 30 um the top's clock pins see at most 57.8 ps of slew at
TT (limit 60).

The project's final checks pass but two. The top's regions start at 38.5%,
as in every run since R6. Flat timing misses setup by 10.5 ps in ``func``
and ``bist`` on one path of the top:

.. code-block:: text

   func   slow  setup      -10.5 ps  FAIL at u_report.error_detail[17]$_DFFE_PP_/D
   func   fast  hold         3.5 ps  met at u_tile1/row_data[116]$_DFF_P_/SI
   top         1013  slow      431.2    459.5    476.2     44.9
   u_cond      3179  slow      456.3    500.9    527.8     71.5
   u_tile3     5798  slow      431.2    465.9    494.0     62.8

The path starts at ``out_ready``, whose 445 ps outside count from the mean
clock arrival at the registers. In the top's own sign-off that is the mean
of the top's registers (459.5 ps at SS, +8.7 ps of slack there), while in
flat timing it is the mean of every level's registers, 478.6 ps. The top's
spine balances its groups to the partitions' port registers, which the port
taps now put 20 to 35 ps before their partitions' means, so the top's
registers come out about 20 ps before the flat mean, and those of
``u_report`` in the band under tile 3 earliest. The path's 289 ps of logic
then misses in flat timing only. R10's top tree, with other clusters, met
flat timing by 4.6 ps. It is not fixed in this pass, and it stands in
``signoff/pending`` under ``flat_timing``.

.. list-table:: R12, sign-off of each level
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Port skew (ps)
     - IR drop
   * - ``srp_tile``
     - PASS
     - +8.9
     - +3.5
     - 29.1
     - 0.56%
   * - ``srp_cond``
     - PASS
     - +9.1
     - +14.6
     - 43.1
     - 0.77%
   * - ``srp_top``
     - FAIL on its stale ``drc`` row alone
     - +8.7
     - +13.3
     - 24.3
     - 0.79%

The runs of R10 to R12 lay in clones outside the folder that holds the
specification's lock, and their ``lock`` check had nothing to compare (N/A).
R13 ran in a clone beside it.

R13
---

R13 is the release commit, cdffaac, whose only change from R12 takes the
top's stale DRC row off the pending list. It ran in a clone beside the
specification's lock, so every level's ``lock`` check compared the locked
limits. The flow's results are those of R12 (each partition's final DEF is
the same file), and every level ends SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS srp_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS srp_cond: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS srp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: R13, sign-off of each level
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Port skew (ps)
     - Clock pin slew at TT (ps)
     - IR drop
   * - ``srp_tile``
     - +8.9
     - +3.5
     - 29.1
     - 31.1
     - 0.56%
   * - ``srp_cond``
     - +9.1
     - +14.6
     - 43.1
     - 28.1
     - 0.77%
   * - ``srp_top``
     - +8.7
     - +13.3
     - 24.3
     - 57.8
     - 0.79%

Each whole run wrote its figures to ``runs/signoff.csv``, which is the file
committed after the run. The project's final checks give the same results
as R12: flat timing misses setup by 10.5 ps in ``func`` and ``bist`` at
``u_report.error_detail[17]``, and the top's regions start at 38.5%, while
the scan shift of every chain, the four-state reset, the SRAM paths, the
SLVT share, the clock levels and the IR sum pass. ``make signoff`` then
built the hand-off views and checked them:

.. code-block:: text

   final checks failed:
     LEVEL=srp_top openroad -exit -no_init scripts/check_floorplan.tcl
     sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl
   handoff: 40 files in build/handoff; sign-off verdicts: srp_top PASS, srp_cond PASS, srp_tile PASS
   handoff check: passed, flat timing reads the 9 delivered netlists and SPEF files

The command exits with an error for those two checks, as it must while they
fail.
