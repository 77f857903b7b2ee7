R6: the top's clock, scan repeaters, upper grid and regions
===========================================================

R4 left the top with four misses of its own: 24.6 ps of setup on the west
inputs, 50.6 ps of port register skew, 2.49% of static drop on ``VSS`` at
the power map, and in flat timing 20.5 ps of setup on a scan input and
1.7 ps of hold on a west input. This pass changes only the top, on R4's
partition views and sign-off runs, with the partitions' port registers held
next to their pins as the flow now places them.

.. list-table::
   :header-rows: 1

   * - Run
     - What it tried
     - Outcome
   * - R6a
     - new floorplan, grid, spine and scan repeaters
     - whole top, signed off in part (below); the committed state
   * - R6b
     - R6a, every net repeated each 100 um at placement, inputs held 15 ps
       longer in the flow SDC
     - -167.6 ps at SS after finishing (flow SDC) on other west-east nets,
       not signed off, dropped
   * - R6c
     - R6b's tree routed with 70% of M2 and M3 held back
     - global route still overflowing after 50 extra iterations, stopped
   * - R6d
     - R6a's tree routed with 50% of M2 and M3 held back
     - global route ended with an overflow of 1 in three places at the east
       end of the band (GRT-0116)

Clock
-----

Every port path at the top pays the 5% derates on the whole insertion
delay, once late on the reference register and once early on the capturing
one. In R4 the top's registers sat at about 600 ps, balanced to the
partitions' latest registers, and the regions were not level after routing:
the reference register stood in the east region at 618 ps (late) and the
capturing register of ``in_bin[5]`` in the west region at 508 ps (early),
110 ps apart on a path with 355 ps outside.

The top talks to the partitions' port registers, so those are what its own
registers must meet. A partition's port registers arrive at its pin
arrival plus its port register insertion. The view gives the latest
register (``max_clock_tree_path``), and the partition's sign-off run lists
its port registers and every register's arrival, so the port registers' mean
lies that far before the latest (R4's views and sign-off runs):

.. list-table::
   :header-rows: 1

   * - Partition
     - Latest register, SS / FF (ps)
     - Port registers, SS / FF (ps)
   * - ``srp_cond``
     - 342.6 / 195.5
     - 337.9 / 190.5
   * - ``srp_tile``
     - 364.5 / 201.1
     - 360.4 / 197.7

With the partitions' pins at 180 to 210 ps at SS, the top should reach
about 545 ps at SS. ``clock_spine.tcl`` now

- drives the spine with BUFx24 every 110 um and routes every clock on M5 to
  M7, so that its west-east wires take M6 (M7 is vertical in the kit),
- groups the top's registers in the band by the partition above them and in
  the west and east regions in slabs of 42 um, with a tap at each group's
  centre and a drop buffer in the band for the taps up a region,
- gives the registers that drive the power map a group of their own, since
  the memory's clock buffer later climbs their tree and its wire slowed the
  whole band group under tile 3 by 36 ps in a routed trial before R6a,
- balances the taps on global-route parasitics, which ran 15 to 35 ps late
  against extraction but evenly, where placement estimates had left the
  regions 50 ps apart, and trims the last delay buffer of each tap by size.

In R6a the balance also took a buffer off a tap that came out late. On R6b's
placement that left the estimator's parasitics inconsistent (EST-0104), so
the committed script only adds buffers and stops the first round a buffer
short; R6b's taps then lay within 13 ps of the target. The spine stops when a
partition's sign-off run is missing or of another GDS than the one in the
build, and it did so on a copy of the tile's run whose GDS digest had been
altered.

The groups after routing (R6a, extracted, SS) lie at 532 to 561 ps, against
542 to 558 ps for the partitions' port registers, and the 42 registers in
front of the power map at 620 ps on purpose.

.. code-block:: text

   clock_tap_band_u_cond   136 registers  slow 546.0  fast 300.8
   clock_tap_west_0        138 registers  slow 538.2  fast 299.7
   clock_tap_east_2        324 registers  slow 552.5  fast 325.6
   u_cond  pin slow 204.4 + 337.9 = 542.3
   u_tile3 pin slow 194.3 + 360.4 = 554.7

``clock_levels.tcl`` (flat, over R4's partition runs):

.. list-table::
   :header-rows: 1

   * - Run
     - Top mean, SS / FF (ps)
     - Partition means, SS / FF (ps)
     - Between levels, SS / FF (ps)
   * - R4
     - 607.5 / 288.9
     - 527.2 to 567.7 / 250.9 to 268.9
     - 80.3 / 38.0
   * - R6a
     - 550.9 / 275.5
     - 509.1 to 552.1 / 248.9 to 274.5
     - 42.9 / 26.6

Scan repeaters and long nets
----------------------------

``scan_in[14]`` reached tile 3 over BUFx2 and BUFx3 repeaters of 130 ps
each. The top's ``place_level_hook`` now makes every repeater on a scan net
between a port and a partition a BUFx12 (58 in R6a). At the top, by the tile's view, the path went from
-13.2 ps (R4) to +92.9 ps (R6a), and it is no longer the worst path in flat
timing.

The flat hold miss at ``u_input.spare_beat[4]`` came from the reference of
the input budgets. In flat timing the budgets count from the register
nearest the mean of all levels, a tile register at 263.7 ps at FF, while
the top alone counts from its own, which R4's clock reached 20 to 31 ps
after the tiles' registers at FF, because it was balanced to their latest
registers. An input path that met hold at the top by 4.4 ps so missed by
1.7 ps flat. With the top's registers on the partitions' port registers,
R6a meets flat hold at FF by 3.7 ps, the worst now inside the conditioner,
and the top's worst input hold at FF is +21.5 ps. A flow margin of 15 ps on
the inputs (R6b) was not needed and was dropped.

R6a misses setup on long west-east nets that the global router laid on M2
and M3 (46 and 36 ohm/um), for example a 254 um net from the band under
tile 3 to the top of the east region, with 87 um on M2 and 170 um on M3 and
411 ps of wire; the same nets break the slew limit (1.33 ns on 15 pins).
Repeating every net each 100 um at placement (R6b) made other such nets
worse, and holding M2 and M3 back from the global router (R6c, R6d) ran out
of horizontal tracks at the east end of the 21-row band. These nets still
need their own repair, on upper layers, before the band can stay this
thin.

Power grid
----------

The ir check feeds each supply over its M9 straps. In R4 the nearest
``VSS`` strap stood 26 um west of the power map, and the drop rose from
3.3 mV under that strap to 10.6 mV beside the power map and 17.4 mV at its
pin, half along M8 and half in its own few vias. The grid now has M8 every
10 um and M9 every 20 um, both twice as dense as before (they carry nothing
else), with the M9 pairs laid so that one ``VDD`` and one ``VSS`` strap stand
over the power map. Over the power map, whose obstructions end at M4, three
more M5 pairs join the core grid's two, and two M7 pairs take the current
up to M8. The M6-M7 and M8-M9 vias keep their cut pitches of 0.078 and
0.114 um.

.. list-table::
   :header-rows: 1

   * - Run
     - ``VDD`` worst
     - ``VSS`` worst
     - At the power map
   * - R4
     - 1.47%, at ``u_tile1``
     - 2.49% (17.4 mV), at the power map
     - 2.49%
   * - R6a
     - 0.82% (5.76 mV), at ``u_tile3``
     - 0.82% (5.71 mV), at ``u_tile3``
     - 0.25% ``VDD``, 0.27% ``VSS``

.. image:: pictures/srp_top_ir_vss.png

The picture (``scripts/ir_picture.py`` from the ir check's
``VSS.voltage.csv``) shows the worst drop under each square micron of the
top's own cells, R4 above and R6 below, from white through yellow to red at
the top's 2% (14 mV). The partitions appear only at their supply pins.

Regions
-------

The top's regions started at 23.5% against 52%. They now hold what they
need: the west region 4 um (206 um2 of cells in R4), the east region the
power map and the 4 um of its 10 um halo that the 6 um channel does not
already cover, and a band of 21 rows. A band of 17 rows, which the band's
cells would fill to 7%, made global placement diverge (GPL-0305). The die is
435.888 by 175.50 um (76,498 um2, 2.484 to 1), under the 79,702 um2 goal.

R6d shows that the band's height is set by its horizontal tracks at the
east end, where the west-east nets converge on the east region, rather than
by its cells.

The floorplan check now reads 38.5% at the start. It cannot reach 52%,
because the east region must be as wide as the power map and the rest of its
halo over the full height of the partitions: the two regions would have to
be 12.4 um wide together for 52%, and the east region alone is 12.36 um.

Results
-------

R6a is the top in the build, and its sign-off run had the checks slack,
clocks, ir, electrical, routing and grid. Flat timing and the clock levels
read that run with R4's partition runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R6a
   * - setup at SS, ``func`` and ``bist`` (sign-off)
     - -24.6 ps, ``in_bin[5]``, 11 endpoints
     - -44.5 ps, long west-east nets, 29 endpoints
   * - ``in_bin[5]`` to ``u_input.after_penultimate``
     - -24.6 ps
     - +45.5 ps
   * - hold at FF (sign-off)
     - +4.4 ps
     - +4.0 ps
   * - port register skew at SS (limit 44.5 ps)
     - 50.6 ps
     - 15.5 ps
   * - static drop, worst rail (top's share 2%)
     - 2.49%
     - 0.82%
   * - slew (limit 320 ps)
     - met
     - 1.33 ns on 15 pins of the long nets
   * - flat setup at SS, ``func`` and ``bist``
     - -20.5 ps, ``scan_in[14]``
     - -44.5 ps, the long nets
   * - flat hold at FF, ``func`` and ``bist``
     - -1.7 ps
     - +3.7 ps
   * - flat, ``shift``
     - met
     - met (hold +4.0 ps at FF)
   * - regions at the start
     - 23.5%
     - 38.5%

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   slew/func/SS: 15 pins over; worst _9453_/A1 1.329 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.044464 ns, result_power[4]$_DFFE_PP_/QN to u_report.queue_entry[3][4]$_DFFE_PP_/D
   FAIL  ir           nothing fails under the pending row srp_top:ir: remove the row
   FAIL  clocks       nothing fails under the pending row srp_top:clocks: remove the row

The ir and clocks checks fail only on their pending rows, which must go. The
slack row stays open with a new cause, and the slew limit is a new miss of
the same nets.

Not run here: the ECO stage (the route was copied as ``5_eco.odb``), and
the sign-off checks other than slack, clocks, ir, electrical, routing and
grid, so the top's whole verdict (and its levels check) is still R4's.
R6b to R6d were not signed off. The partitions' new clock trees
were not in these runs. After R6 the views stage writes the mean arrival at
the port registers into each partition's timing view
(``port_register_mean``), and the spine reads it there, so the top's clock
stage no longer needs the partitions' sign-off runs.
