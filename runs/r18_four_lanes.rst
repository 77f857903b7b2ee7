R18: four lanes on the release flow
===================================

R18 builds the four-lane configuration (``make LANES=4``, in
``build/lanes4/``) with the flow of release 2.0, to show that it still goes
through global routing at every level. It is not a sign-off run. The four-lane
block was last signed off by R14 on release 1.1 (commit ``851bc12``), and the
flow has changed much since then: the derived outline, the memory clock
windows, the boundary hold budgets, the scan order by clock net and the ECO's
routes. Every level ran at 4 threads, niced beside the release run R17, with
the flow of commit ``22eb83e``.

The partitions went to GDS and their views, since the top is placed against
their abstracts and timing views. The top ran through its route stage.

The conditioner's grid
----------------------

The first try stopped in the conditioner's power grid stage:

.. code-block:: text

   [WARNING PDN-0195] Removing 3 via(s) between M2 and M5 at (39.2220 um, 122.5800 um) for VSS
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_611_east_west_2_Right_1713/VSS at location (41.094um, 166.320um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

Between the two north macros the conditioner keeps a channel of 14 um, of
which 10 um are the east macro's keep-out and 2 um the tap halo of the west
macro, so a row piece 1.944 um wide is left on each row beside the macros.
At two lanes pdngen covers that piece with a strap pair of its own. At four
lanes the core is narrower, a regular ``VSS`` strap grazes the piece's west
end, and pdngen drops the strap's vias there because they do not fit on the
piece, so the piece's rails and its 326 taps reach no ``VSS``.

The power grid stage now checks both nets after pdngen, removes every row
piece whose rails the check finds unconnected, together with its taps, and
draws the grid again. On the conditioner it removed 163 pieces and 326 taps,
and both nets then passed. The four-lane tile's grid stage had run before
the change. The top's make ran it again with the new script, and it wrote
the same database, so the tile's later stages stood. At two lanes nothing is
unconnected, and the grid databases of all three levels came out
byte-identical to R17's (md5).

Global routing
--------------

Slack is the flow's own estimate at global route, with global-route
parasitics, before and after the repair that the route stage makes there.
Detailed routing starts only when setup after that repair is above the
level's route gate (-40 ps in the partitions, -300 ps at the top).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Start utilization
     - Setup at SS, before and after repair (ps)
     - Hold at FF, before and after repair (ps)
     - Overflow
   * - ``srp_tile``
     - 77.544 x 167.400
     - 52.0%
     - -22.8, +8.0
     - -19.4, +10.0
     - 0
   * - ``srp_cond``
     - 68.958 x 167.400
     - 52.0%
     - -16.4, -7.6
     - -14.7, +11.6
     - 0
   * - ``srp_top``
     - 438.750 x 175.500 (5:2)
     - 52.0% (regions 4.050 and 8.370 um wide)
     - -0.1, +14.8
     - +7.4, +13.3
     - 0

The die is 77,001 um2, under the 79,702 um2 that the locked outline rule
allows at four lanes, and the derived outline now gives four lanes a 5:2 die
with its top regions at 52%, where R14's were at 38.5% on a 2.484:1 die.
Synthesis gave the frozen four-lane netlists again: 37,316 standard cells a
tile, 20,994 in the conditioner and 5,602 of the top's own. The floorplan
check (``scripts/check_floorplan.tcl``) passes at every level, with 16
chains of at most 1,933 flops and channels of 6.6 to 7.1 um (10.2 um beside
the east region).

Every level then routed in detail with no violation. The flow's own
reports gave +21.8 ps setup at SS and +10.7 ps hold at FF in the tile and
+11.2 ps and +3.8 ps in the conditioner after their ECO and final stages,
and +13.5 ps and +8.7 ps at the top after its route stage. These are the
flow's estimates, not sign-off's.

Not run
-------

No sign-off run of any four-lane level, no flat timing and none of the
project's checks on final layouts. The top stopped after its route stage,
without its ECO, final stage, GDS or views.
