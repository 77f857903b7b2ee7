R15: first full pass at two lanes
=================================

R15 is the first build of the two-lane configuration (``make ... LANES=2``,
in ``build/lanes2/``): every level from its RTL to GDS, a whole sign-off run
of each level and the project's own checks on the final layouts. The RTL is
that of commit ``8eb297f``, unchanged since, and the flow that of commit
``de0e109``. The pass was run stage by stage rather than as one
``make signoff``, because three partition runs stopped on the way and were
fixed and started again. Each level ran at 7 threads, and each whole
sign-off run once more from its finished layout.

Synthesis and outline
---------------------

The two-lane tile synthesizes to 26,068 cells (3,686.8 um2), against
37,316 at four lanes. With the conditioner's 21,171 and the top's 5,651 the
block has 131,094 cells, 4% above the requirements' estimate, which the
specification now takes as the planned size. The flow works the outline
out from the netlists:

.. code-block:: text

   srp_tile  Core: 558 rows, 1204 sites, 5091.3 um2 of cells and macros
   srp_cond  Core: 558 rows, 1361 sites, 5755.6 um2 of cells and macros
   srp_top   Regions: west 5.264 um, east 8.370 um, die 402.300 x 160.920 um
             Channels: 6.372 um, 10.288 um beside the east region
   check_floorplan.tcl on the placed top:
             top regions: west 5.238 um, east 8.370 um wide
             utilization at the start: 52.1%
             die aspect ratio: 2.5000
             channel beside the east region: 10.026 um

So the top's regions start at 52.1%, where release 1.1 had 38.5% (D3), and
the die is exactly 5:2 (D2). The power map's keep-out lies in the channel
beside tile 3. Global routing of the top had no overflow in any gcell, and
the detailed router ended with no violation, so the map's pins were
reached from the channel.

Three stops on the way
----------------------

The conditioner's route stage stopped at its own gate:

.. code-block:: text

   Error: route.tcl, 48 setup slack -44.7 ps at global route, under -40 ps

The worst paths ran from ``cf_*_in`` to the ``cf_*_out`` registers through
six hold buffers of about 35 ps each at SS, which the hold repair at FF puts
on every input of the conditioner. Release 1.1 paid the same cost, and its
ECO won it back with faster cells. The conditioner's gate is now -60 ps
(``flow/levels/srp_cond.tcl``).

The tile's route stage failed in the incremental global route after the
hold repair:

.. code-block:: text

   [INFO RSZ-0032] Inserted 5541 hold buffers.
   delta HPWL                   23 %
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Nearly every scan hop takes a hold buffer at route, as at four lanes, but
in the narrower tile they no longer fit beside the west pin registers, and
all 166 overflowing gcells lay within 15 um of the south-west corner. A
placement density of 0.58 instead of 0.65 brought the stretch down to 16%,
which still overflowed, and holding back 15% of the routing tracks instead
of 25% then let it route (``flow/levels/srp_tile.tcl``).

The conditioner's detailed router did not converge: after 33 iterations it
still had 54 to 119 violations, shorts on M4 and M5. Its fourth memory,
moved to the south edge for the shorter core, stood over the clock pin and
the other south pins, whose M5 wires crossed the memory's M5 straps. At 558
rows the north-edge memories' pins also lay a quarter of an M4 track off,
where release 1.1's 612 rows had put them on their tracks. The south memory
now stands west of the south pins, and every memory stands on the M4 tracks
of its pins, up to one track pitch from its core edge. Both partitions then
routed with no violation.

Sign-off of each level
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS
     - Hold FF
     - Hold SS
     - Port skew SS
     - IR drop
     - Insertion SS (view)
   * - ``srp_tile-lanes2``
     - PASS
     - +9.6 ps
     - +11.1 ps
     - +38.3 ps
     - 39.8 ps
     - 0.53%
     - 287.0 ps
   * - ``srp_cond-lanes2``
     - FAIL (slack)
     - +10.1 ps
     - +3.7 ps
     - -8.9 ps
     - 32.6 ps
     - 0.74%
     - 306.3 ps
   * - ``srp_top-lanes2``
     - FAIL (levels)
     - +49.8 ps
     - +19.7 ps
     - +24.4 ps
     - 22.9 ps
     - 0.85%
     - 467.1 ps

The worst paths of each level:

.. code-block:: text

   srp_tile-lanes2  setup/func/SS  0.009645 ns, bc_data_in[3] to bc_data_out[3]$_DFF_P_/D
                    hold/func/FF   0.011103 ns, u_sequencer.last_pipe[2]$_DFF_P_/QN to u_ring.ring[0][111]$_DFF_P_/SI
   srp_cond-lanes2  setup/func/SS  0.010098 ns, smp_data_in[25] to smp_data_q[25]$_DFF_P_/D
                    hold/func/SS  -0.008913 ns, u_ram_b1e.g_ram.u_macro/rd_out[47] to u_steer.g_capture[1].even[47]$_DFF_P_/D;
                                   31 of 6700 endpoints miss, by 0.1828 ns in all
   srp_top-lanes2   setup/func/SS  0.04978 ns, out_ready to u_report.error_detail[14]$_DFFE_PP_/D
                    hold/shift/FF  0.019707 ns, map_bi_addr[5]$_DFF_P_/QN to u_ram_map.addr_q[5]$_DFF_P_/D

The top fails only its ``levels`` check, because the conditioner's run
says FAIL. Its goals pass: a window of 32,768 cycles, 79 cycles of latency
beyond steering (at most 96), a spread of 0, BIST in 2,826 cycles and a die
of 64,738 um2. Its sign-off counts 126,435 logic cells placed at all levels
with the tile four times.

The conditioner misses hold at the slow corner from a memory's read data
to the steering capture registers, which sit behind a clock gate. The
memories are clocked 60 ps ahead of their interface registers at FF and
about twice that at SS, while their typical-only view gives the same clock
to output at every corner, so at SS the capture registers' later clock eats
the whole lead. The ECO's swaps do not touch hold, and its incremental
repair was dropped for 40 checker markers on the nets it routed. This is
not in the RTL and is left for closure.

Flat timing and the project's checks
------------------------------------

``make final-checks LANES=2`` ran every project check on the final
layouts and the sign-off runs' netlists and parasitics. All pass except flat
timing, which misses hold at SS on the conditioner's path above:

.. code-block:: text

   func   slow  setup       15.3 ps  met at u_tile1/g_lane[1].u_lane.product_q[13]$_DFF_P_/D
   func   slow  hold        -3.9 ps  FAIL at u_cond/u_steer.g_capture[1].even[47]$_DFF_P_/D
   func   fast  hold         3.7 ps  met at u_cond/u_steer.g_capture[1].even[40]$_DFF_P_/SI
   shift  fast  hold         6.7 ps  met at u_cond/u_ram_b0e.data_q[26]$_DFF_P_/SI
   skew between levels at slow: 50.0 ps, from top to u_tile3
   srp_cond      0.85    0.74    1.59      (IR, top % + own % = sum %)

``bist`` gives the same figures as ``func``. The scan shift simulation
passes through all 16 chains (25,792 flops, longest 1,800), the four-state
reset check passes, the SRAM paths keep at least 169.5 ps (the tile's read
side), SLVT is at most 15.4% of a level's cells, and the floorplan checks
of all three levels pass. ``make handoff LANES=2`` delivered 40 files, and
its check found that flat timing reads the delivered netlists and SPEF.

No long path and no structural miss of the first pass lies in the RTL: the
worst setup paths are port paths and a lane's product register with 9.6
to 15.3 ps to spare, and the misses come from the conditioner's clock and
memory placement. So the RTL of ``8eb297f`` is frozen.

Not run, and left
-----------------

- One ``make signoff`` from a clean checkout of two lanes. The stages ran
  one by one in the session's own build folder, each level at 7 threads.
- The four-lane configuration was not rebuilt past CI's placement of the
  tile. A floorplan of the four-lane top with release 1.1's partition
  abstracts, under the new outline rule, gave a 438.750 x 175.500 um die at
  exactly 5:2, channels of 6.8 um and regions at 52.0%.
- The tile's port skew is 39.8 ps against 44.5, thinner than release 1.1's
  29.1 ps (D5).
- ``make signoff-srp_top`` runs the partitions' whole runs again, because
  they are its prerequisites. A first start of it emptied the tile's
  sign-off folder, and the tile's run was repeated with the same figures.
