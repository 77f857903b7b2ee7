R4: every level to GDS and a whole sign-off run of each
========================================================

All three levels were rebuilt from the RTL with the committed flow, the
partitions first and the top against their final views, and ``signoff run``
ran in full on each (``--record``, all modes at SS, TT and FF). The runs took
10 minutes for each partition and 15 for the top on 7 or 8 jobs.

Changes that led up to the runs
-------------------------------

- **RTL checks.** The conditioner's first gate-level runs from random starts
  failed at the first clock edge on an RTL assertion of the tile:

  .. code-block:: text

     [0] %Error: srp_tile.sv:301: Assertion failed in srp_tb.dut.u_tile1.slot_free

  The four RTL assertions now wait for a first reset (``checks_armed``), since
  the power-on state need not keep them. ``--only gatesim`` of the
  conditioner then passed 22 of 22 before the rebuild.
- **Top clock tree.** The top's ``flow.sdc`` gives ideal latencies until the
  tree exists, and a latency on a partition's clock pin kept that pin ideal
  after the tree. Repair at the tree stage then saw -244 ps on paths that had
  -38 ps. The spine now removes them first.
- **Top scan ports.** The scan ports stood mid-edge, so their nets crossed the
  partitions, where no repeater can stand, and their 330 ps slews missed by up
  to 280 ps. They now take the lowest slots of the west and east edges, next
  to the partitions' scan pins above the south band. Outside ``shift`` they
  carry nothing and have 25% of the period outside (222 ps), what a path from
  the die's edge to a partition's scan port leaves after 40% inside the
  partition and about 220 ps of wire.
- **Sign-off configurations.** The conditioner lists its constant fail-map
  bits 8:4 under ``[[allow]]``. The tile lists the phasor output registers and
  the power ring under ``[[retimed]]``: synthesis maps both as memories, moves
  the phasor registers into the quarter-wave tables' read ports and names the
  ring's flops by bank and flattened bit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``srp_tile``
     - ``srp_cond``
     - ``srp_top``
   * - verdict
     - FAIL (pending rows to remove), open: electrical
     - FAIL: slack, clocks; open: mutants
     - FAIL: slack, clocks, ir, levels
   * - setup WNS at SS
     - +28.4 ps
     - -14.2 ps, 16 endpoints
     - -24.6 ps, 11 endpoints
   * - hold WNS at FF
     - +5.2 ps
     - +3.7 ps
     - +4.4 ps
   * - port register skew at SS (limit 44.5 ps)
     - 35.0 ps
     - 61.4 ps
     - 50.6 ps
   * - power on the workload
     - 26.9 mW
     - 25.4 mW
     - 141.0 mW with the partitions
   * - static IR drop, worst rail
     - 0.40%
     - 0.31%
     - 2.49% (top share 2%)
   * - DRC, router markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - mutants, all and control
     - 93%, 80%
     - 80%, 90%
     - 90%, 95%
   * - cells placed, synthesized
     - 41,969, 37,316
     - 24,676, 20,994
     - 6,601, 5,602

The tool's own lines for each miss:

.. code-block:: text

   srp_tile  fail slew/func/FF: 14 pins over; worst _62294_/A1 0.3283 ns (at most 0.32)
   srp_cond  fail setup/func/SS: -0.014233 ns (at least 0), cf_data_in[12] to cf_data_out[12]$_DFF_P_/D
   srp_cond  fail port_skew/func/SS/clk: 0.061426 ns (at most 0.04445), smp_bin_q[0]$_DFF_P_/CLK at 0.3636, mean 0.3022
   srp_top   fail setup/func/SS: -0.024597 ns (at least 0), in_bin[5] to u_input.after_penultimate$_SDFF_PP0_/D
   srp_top   fail port_skew/func/SS/clk: 0.050613 ns (at most 0.04445), u_peak.map_read[19]$_DFF_P_/CLK at 0.621, mean 0.5704
   srp_top   fail drop/VSS: 2.4927 % (at most 2), 17.4 mV at u_ram_map.g_ram.u_macro (441.32, 30.576)
   srp_top   fail levels: build/signoff/srp_tile/report.json says FAIL

Diagnosis
---------

- **Tile slew.** One repair buffer (``place1883``, BUFx10) drives 106 loads,
  and 14 of them see 328 ps at FF against 320. The ECO stage is the place for
  it.
- **Tile gate-level BIST runs.** In the whole run, the two BIST fault runs
  that plant a fault in a tile's macro failed at gate level, because the
  flattened netlist names that macro ``u_u_ram_delay`` and the runs selected
  it by the path ``u_tile2.u_ram_delay``. The runs now name ``tile1`` and
  ``tile2`` alone, and ``--only gatesim`` then passed 22 of 22.
- **Conditioner port skew.** The tree builder puts three delay buffers
  (``delaybuf_5`` to ``delaybuf_7``) in front of the ungated registers to match
  the branches behind the clock gates, and overshoots: the input registers at
  the south-west corner arrive at 388 ps and the gated registers at 310 ps.
  Hold repair then strings nine buffers on each ``smp_bin_in`` input.
- **Conditioner setup.** ``cf_data_in`` reaches its output register across
  the partition within the 40% inside the budget gives it, and misses by
  14 ps.
- **Top setup and port skew.** The top's clock reaches its registers after
  about 600 ps, behind the partitions' insertion delay, so the 5% derates
  alone part the reference register and the west region's registers by
  60 ps on every port path. The west region's registers also sit 110 ps
  before the reference at SS.
- **Top IR drop.** The power map at the east edge is the farthest load from
  the M9 supply pins.

A second whole run of the tile, on the same layout after the pending rows
were brought up to date and the fault runs renamed, ended open on the slew
limit alone:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN srp_tile (not signed off): 27 passed; open: electrical

A second whole run of the top on its R4 layout ended with slack, clocks, ir
and levels open, as listed, and record failing: the conditioner's sign-off
folder had been emptied before it ran, so the top counted no power for the
conditioner (115.6 mW against the recorded 141.0 mW). The conditioner's run
was then made again on its R4 layout and ended open on its listed misses:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF OPEN srp_cond (not signed off): ... open: slack, clocks, mutants

Flat timing and the project's checks
------------------------------------

The first flat session read each partition's SPEF with ``read_spef -path``.
OpenSTA 3.1 keeps one set of parasitics a corner and each such read replaced
the one before, so only the last tile carried parasitics (192,783 of about
200,000 drivers unannotated). The session now reads one SPEF a corner merged
from every level's (``scripts/checks/merge_spef.py``), which leaves only the
tree's dummy loads and the 86 nets on tile 3's unconnected east outputs
unannotated, and it fails if any other driver lacks parasitics.

With every level's parasitics, flat timing reads:

.. code-block:: text

   func   slow  setup      -20.5 ps  FAIL at u_tile3/bc_pair_out[2]$_DFF_P_/SI
   func   slow  hold         1.8 ps  met at u_report.error_detail[3]$_DFFE_PP_/D
   func   fast  setup      186.1 ps  met at u_report.error_detail[22]$_DFFE_PP_/D
   func   fast  hold        -1.7 ps  FAIL at u_input.spare_beat[4]$_DFF_P_/D
   shift  fast  hold         4.4 ps  met at u_peak.map_read[24]$_DFF_P_/SI

``bist`` reads as ``func``. The setup miss is ``scan_in[14]``, whose net
crosses the top to tile 3 in three repeater stages of about 130 ps each: the
top's own run, which times the tile by its view, passes it. The hold miss is
an input register of the top's west region.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock across levels (``clock_levels.tcl``)
     - passed: level means 527 to 608 ps at SS (80 ps apart), 251 to 289 ps
       at FF
   * - SRAM paths in ``func`` at SS (``sram_paths.tcl``)
     - passed: worst tile 225 ps, conditioner 301 ps, power map 390 ps
   * - IR drop added across the levels (``ir_sum.py``)
     - passed: 2.89% (tile 0.40% on the top's 2.49%)
   * - SLVT share (``floorplan_figures.tcl``)
     - passed: 18.1%, 13.2%, 16.5%, 17.5% in all
   * - floorplan (``check_floorplan.tcl``)
     - tile and conditioner passed; top fails its 23.5% start (pending)
   * - four-state reset (``four_state.py``)
     - passed
   * - scan shift of each final netlist (``scan_shift.py``)
     - passed: tile 5,798 flops on 3 chains, conditioner 3,179 on 2, top
       27,382 on 16

The parasitics check of the flat session was seen to fail once, on a session
that read the partitions' SPEFs the old way (156,201 drivers without
parasitics).

Not run here: the ECO stage, and a second whole run of the conditioner or
the top after the changes to the pending rows and the bench's fault names. The steps of
``make signoff`` were run one at a time (each level's flow, each sign-off
run, each of the project's checks); the target was not run as one command.
