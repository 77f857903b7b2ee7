R3: 5:2 outline, clock trees and the first routed tile
======================================================

Outline
-------

R1 left the top die at 483.68 x 163.08 um. The partitions are now 612 rows
(165.24 um) tall at the same 52% starting utilization, which makes the tile
core 75.60 um and the conditioner core 66.47 um wide. The top die is
446.58 x 178.47 um (2.502 to 1). ``scripts/check_floorplan.tcl`` passes on the
placed tile and conditioner. On the top it reports the aspect ratio as met,
channels of 6.25 to 6.34 um, both chains ending at their ports, and the one
known miss:

.. code-block:: text

   utilization at the start: 23.5%
   FAIL starting utilization 23.5%, planned 52%
   die aspect ratio: 2.502

Placement at SS in ``func``: tile +20.2 ps, conditioner +21.6 ps, top
+32.2 ps.

Clock trees and routing
-----------------------

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Router violations
   * - tile, clock tree
     - +11.5
     - +7.9
     -
   * - tile, routed
     - +24.3
     - +0.8
     - 0
   * - conditioner, clock tree
     - +10.4
     - +7.6
     -
   * - conditioner, routed (first attempt)
     -
     -
     - 2, route stopped
   * - conditioner, routed (second attempt)
     - +12.8
     - +2.7
     - 0

The flow's figures use the parasitics of the routed database. The
conditioner's first detailed route ended with two violations that it could
not clear in its stubborn-tile iterations. A second attempt, after the clock
tree was rebuilt with the committed flow, routed with no violation; its
finish stage and a sign-off run are still to come. The top has not gone past
placement.

First sign-off run of the tile
------------------------------

``signoff run signoff/srp_tile.toml`` on the routed tile and its GDS passed 22
checks, among them drc, lvs, routing, equiv, clocks, power and ir:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  slack        48 of 54 items passed
     fail setup/func/SS: -0.43598 ns, tile_id[1] to u_config.g_word[2].u_word_gate.u_icg/ENA
   FAIL  gatesim      0 of 22 items passed
     BENCH FAIL cycle 0: unexpected report 9effe0bbbd614890
   FAIL  rtl          5 of 6 items passed
     fail registers: 222 of 5746 registers' next states differ from the RTL
   figures: power_mw=26.916 ir_drop_pct=0.428 clock_skew_ns=0.0563 hold_slack_ns=0.000769

The figures: power 26.9 mW on the workload, static drop 0.43% (the partition's
share is 1%), clock skew 56 ps, hold +0.8 ps at FF, no router or DRC marker
(12,303 markers in rules that stock blocks also break are not judged).

Causes and what follows:

- **slack, crossings, electrical.** ``tile_id`` had the partition's port
  budget, and its paths to the configuration clock gates' enables missed by
  up to 436 ps. It is tied off at the top and never changes, so its setup
  paths are now left out in ``func`` and ``bist`` and it is listed as a static
  crossing. Its two ports still need port buffers.
- **gatesim.** Gate-level runs start every register at random, and the
  testbench took the random ``out_valid`` during the power-on reset as a
  report. The testbench now starts its port monitors at the first release.
- **rtl.** 103 registers of the final netlist carry names of the phasor
  table's outputs and find no RTL partner, and the random runs then show 222
  registers of the ring and its neighbours differing. Not diagnosed yet.

Each of these stands in ``signoff/pending`` with its figure. Not run: a second
whole run after the fixes, and any whole run of the conditioner or the top.

.. image:: pictures/srp_tile_final.png
