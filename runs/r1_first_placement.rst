R1: first synthesis and placement
=================================

Every level was synthesized at full size and placed on its floorplan at
889 ps, with scan flops, clock gates, 5% OCV and the 27 ps setup uncertainty
in. The flow was ``make -f flow/flow.mk LEVEL=<level> place`` at 4 threads.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Estimate
     - Area (um2)
     - Flops
     - SLVT share
   * - ``srp_tile``
     - 37,283
     - 24,000
     - 5,087.5
     - 5,798
     - 20.6%
   * - ``srp_cond``
     - 20,601
     - 19,000
     - 2,899.3
     - 3,179
     - 14.9%
   * - ``srp_top`` (own logic)
     - 5,608
     - 11,000
     - 730.5
     - 1,013
     - 23.4%

The tile is 55% over its estimate. The largest parts are the four lanes,
with 32 real 8x8 multiplies (four for each complex product, two channels a
lane), the ring of 64 accumulators and the eight phasor generators with their
quarter-wave tables. ``LANES`` stays at 4: two lanes would halve the
multipliers but take 32,768 cycles of steering, which the locked latency of
16,480 cycles does not allow, and the plan accepts no more than 4. So the tile
stays over its estimate, with every cell serving the function. The top's own
logic is half its estimate, because the divider resolves one bit a cycle and
the queues are small. All three stay well inside the 1.5 times of the planned
sizes in the locked limits.

Note that this record first gave 64 multiplies and about 15,000 generic cells
for them. Both were wrong. The lane RTL (``srp_tile_lane``) forms two complex
products a cycle with four 8x8 multiplies each, so four lanes hold 32, and
no per-unit report supported the 15,000. The split below was taken
later with ``scripts/unit_cells.tcl``, which synthesizes the tile as the flow
does (same Liberty, dont-use cells and abc script) but keeps each unit apart,
on the frozen RTL that R4 was built from.

.. list-table:: Tile cells by unit (standard cells, frozen RTL, ``unit_cells.tcl``)
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - lanes (4, 32 multiplies)
     - 13,840
     - 1,728.8
   * - phasor generators (8)
     - 9,416
     - 1,099.4
   * - ring of 64 accumulators
     - 6,529
     - 1,066.8
   * - beam (adder tree, squares)
     - 5,302
     - 688.7
   * - samples (current and preload)
     - 2,560
     - 448.0
   * - delay table collar
     - 602
     - 77.9
   * - configuration and staging
     - 425
     - 64.3
   * - sequencer
     - 345
     - 47.7
   * - the rest (pin registers, chains, slots)
     - 735
     - 120.0
   * - total with the units kept apart
     - 39,754
     - 5,341.7
   * - flat synthesis of the flow (frozen)
     - 37,316
     - 5,099.9

With the units kept apart the total is 2,438 cells (6.5%) and 241.8 um2
(4.7%) over the flat netlist. The split is a guide to where the cells are,
not a size. Keeping any one unit apart on its own already adds 1,154 (the
lanes) to 2,985 cells (the generators), because the generic netlist that abc
maps comes out differently. With only the collar apart, for example, it has
about 1,100 more gates, more of them AND and OR and fewer XOR. We have not
traced this further, so each unit's figure is good to about 2,000 cells. The
conditioner and the top's own logic are split the same way in the
specification (section "Floorplan", "Planned size").

Placement
---------

.. code-block:: text

   srp_tile  worst slack max 3.21    tns max 0.00   (before repair_timing -15.2, 10 endpoints)
   srp_cond  worst slack max 2.85    tns max 0.00   (before repair_timing -28.1, 7 endpoints)
   srp_top   worst slack max 57.90   tns max 0.00

The worst tile path runs from a lane's product register through the adder
tree (16 cells), and the worst conditioner path from the CORDIC's last sign
through the phasor table (24 to 27 cells). Both are met with little margin
before the clock tree, so they are the first to watch. The scan chains are
3 x 1,933 flops in the tile, 2 x 1,590 in the conditioner and 2 x 505 at the
top, with both reset synchronizer flops out of the chains.

What was wrong
--------------

The partitions were sized at 152 um tall, as the plan drew them, and the
tile came out 55% larger than planned. The top die then came out
483.68 x 163.08 um, about 3:1 against the required 5:2. The next run makes
the partitions taller and narrower at the same 52% starting utilization.

The top's own regions cannot start at 52%: the east region must hold the
power map (8.36 um wide) with its 10 um halo over the whole height of the
partitions, which alone is more area than all the top's cells need at 52%.
The floorplan check reports 25.9% for the two regions.

Not checked in this run: hold, routability, IR drop and the top grid's
design rules. The pictures below are drawn by ``make picture`` (cells as
grey density, macros blue, keep-outs yellow).

.. image:: pictures/srp_tile_first_place.png
.. image:: pictures/srp_cond_first_place.png
.. image:: pictures/srp_top_first_place.png
