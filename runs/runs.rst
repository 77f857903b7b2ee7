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
   * - R3
     - ``srp_tile``
     - placement, 5:2 outline
     - +20.2
     - 0
     - not judged
     - not routed
     - not routed
     - 5,683
   * - R3
     - ``srp_cond``
     - placement, 5:2 outline
     - +21.6
     - 0
     - not judged
     - not routed
     - not routed
     - 3,254
   * - R3
     - ``srp_top``
     - placement, 5:2 outline
     - +32.2
     - 0
     - not judged
     - not routed
     - not routed
     - 1,042
   * - R3
     - ``srp_cond``
     - clock tree; detailed route stopped
     - +10.4
     - 0
     - +7.6 (FF)
     - 0
     - 2
     - 3,531
   * - R3
     - ``srp_cond``
     - routed, second attempt
     - +12.8
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 3,552
   * - R3
     - ``srp_tile``
     - GDS, whole sign-off run
     - -436 (sign-off, from ``tile_id``); +24.3 (flow)
     - -7,937 (sign-off)
     - +0.8 (FF)
     - 0
     - 0
     - 6,058
   * - R4
     - ``srp_tile``
     - GDS, whole sign-off run
     - +28.4
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 6,045
   * - R4
     - ``srp_cond``
     - GDS, whole sign-off run
     - -14.2
     - -99.7
     - +3.7 (FF)
     - 0
     - 0
     - 3,565
   * - R4
     - ``srp_top``
     - assembled GDS, whole sign-off run
     - -24.6
     - -161.7
     - +4.4 (FF)
     - 0
     - 0
     - 929
   * - R5
     - ``srp_tile``
     - routed with the trimmed tree; ECO route stopped
     - +23.1 (flow)
     - 0
     - +1.4 (FF)
     - 0
     - 169 after the ECO
     -
   * - R5
     - ``srp_cond``
     - routed with the trimmed tree; ECO route stopped
     - +0.0 (flow)
     - 0
     - -0.4 (FF)
     - 0
     - about 790 after the ECO
     -
   * - R6a
     - ``srp_top``
     - assembled GDS on R4's views, sign-off slack, clocks, ir, electrical, routing, grid
     - -44.5
     -
     - +4.0 (FF)
     - 0
     - 0
     -
   * - R7
     - ``srp_tile``
     - GDS with the five-stage tree, ECO, whole sign-off run
     - +30.2 (flow)
     - 0
     - +7.4 (FF, flow)
     - 0
     - 37 routing markers after the ECO
     -
   * - R7
     - ``srp_cond``
     - GDS with the five-stage tree, ECO, whole sign-off run
     - +11.7
     - 0
     - +6.5 (FF, flow)
     - 0
     - 203 routing markers after the ECO
     -
   * - R8
     - ``srp_tile``
     - GDS, ECO dropped (GRT-0703), whole sign-off run
     - -15.0
     - -19.6
     - -0.5 (FF)
     - 0
     - 0
     - 6,300
   * - R8
     - ``srp_cond``
     - GDS, ECO dropped (GRT-0703), whole sign-off run
     - +19.3
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 3,757
   * - R9a
     - ``srp_top``
     - detailed route on R8's partition views, flow extraction (trial)
     - +2.8
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 1,027
   * - R9d
     - ``srp_tile``
     - ECO and finish, flow extraction (trial)
     - +15.6
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 6,357
   * - R9d
     - ``srp_cond``
     - route, sign-off timing run only (trial)
     - -19.5
     - -299.3
     - +5.8 (FF)
     - 0
     - 0
     - 3,838
   * - R10
     - ``srp_tile``
     - make signoff, whole sign-off run
     - -0.5
     - -0.5
     - +8.0 (FF)
     - 0
     - 14 deck markers where the ECO had routed
     - 6,313
   * - R10
     - ``srp_cond``
     - make signoff, whole sign-off run
     - +9.9
     - 0
     - +14.6 (FF)
     - 0
     - 2 deck markers where the ECO had routed
     - 3,764
   * - R10
     - ``srp_top``
     - make signoff, whole sign-off run
     - +14.9
     - 0
     - +13.3 (FF)
     - 0
     - 10 deck markers where the tile's and the top's ECO had routed
     - 959
   * - R11
     - ``srp_tile``
     - make signoff, whole sign-off run
     - +8.9
     - 0
     - +9.4 (FF)
     - 0
     - 2 deck markers where the ECO had routed
     - 6,313
   * - R11
     - ``srp_cond``
     - make signoff, whole sign-off run, all checks pass
     - +9.1
     - 0
     - +14.6 (FF)
     - 0
     - 0
     - 3,764
   * - R11
     - ``srp_top``
     - make signoff, whole sign-off run
     - +25.9
     - 0
     - +13.9 (FF)
     - 0
     - 2 deck markers where the tile's ECO had routed
     - 960
   * - R12
     - ``srp_tile``
     - make signoff, SIGNOFF PASS
     - +8.9
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 6,312
   * - R12
     - ``srp_cond``
     - make signoff, SIGNOFF PASS
     - +9.1
     - 0
     - +14.6 (FF)
     - 0
     - 0
     - 3,764
   * - R12
     - ``srp_top``
     - make signoff, fails only on its stale DRC row
     - +8.7
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 953
   * - R13
     - ``srp_tile``
     - make signoff on the release commit, SIGNOFF PASS
     - +8.9
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 6,312
   * - R13
     - ``srp_cond``
     - make signoff on the release commit, SIGNOFF PASS
     - +9.1
     - 0
     - +14.6 (FF)
     - 0
     - 0
     - 3,764
   * - R13
     - ``srp_top``
     - make signoff on the release commit, SIGNOFF PASS
     - +8.7
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 953
   * - R14a
     - ``srp_top``
     - trial on R13's partitions: 25 ps flow margin on the inputs; routed,
       own sign-off groups and flat timing (setup -90.9 ps at a tile's scan
       input, clock slew 63.6 ps at TT)
     - +40.2
     - 0
     - +9.3 (FF)
     - not read
     - not run
     - 950
   * - R14b
     - ``srp_top``
     - trial: the power map's drivers clocked by slab, from the clock tree
       on (clock slew 40.6 ps at TT)
     - +36.4
     - 0
     - +9.8 (FF)
     - not read
     - not run
     - 949
   * - R14c
     - ``srp_top``
     - trial: partition views with the kit's slew limit, from the floorplan
       on; flat timing passed (setup +16.6 ps, hold +3.5 ps)
     - +44.0
     - 0
     - +8.7 (FF)
     - 0
     - not run
     - 945
   * - R14
     - ``srp_tile``
     - make signoff on release 1.1, SIGNOFF PASS; flat timing met
     - +8.9
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 6,312
   * - R14
     - ``srp_cond``
     - make signoff on release 1.1, SIGNOFF PASS; flat timing met
     - +9.1
     - 0
     - +14.6 (FF)
     - 0
     - 0
     - 3,764
   * - R14
     - ``srp_top``
     - make signoff on release 1.1, SIGNOFF PASS; flat timing met
     - +44.0
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 945
   * - R15a
     - ``srp_cond``
     - two lanes, global route; stopped at the route gate
     - -44.7 (global route)
     - -351.9
     - +3.6 (FF)
     - 0
     - not routed
     - not kept
   * - R15b
     - ``srp_tile``
     - two lanes, global route after the hold repair; overflow (GRT-0232), twice (figures of the first)
     - -15.3 (global route)
     - -160.9
     - +0.6 (FF)
     - 166 gcells in the second
     - not routed
     - not kept
   * - R15c
     - ``srp_cond``
     - two lanes, detailed route; 54 to 119 violations after 33 iterations, stopped
     - not kept
     - not kept
     - not kept
     - 0
     - 54
     - not kept
   * - R15
     - ``srp_tile``
     - two lanes, first full pass, SIGNOFF PASS
     - +9.6
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 4,877
   * - R15
     - ``srp_cond``
     - two lanes, first full pass, SIGNOFF FAIL (hold at SS)
     - +10.1
     - 0
     - -8.9 (SS)
     - 0
     - 0
     - 3,852
   * - R15
     - ``srp_top``
     - two lanes, first full pass, SIGNOFF FAIL (levels)
     - +49.8
     - 0
     - +19.7 (FF)
     - 0
     - 0
     - 977
   * - R16a
     - ``srp_tile``
     - two lanes, detailed route and ECO (flow extraction); the second route of the marked nets in the ECO's own session stopped (DRT-0218), the ECO dropped
     - +27.7
     - 0
     - -2.5 (FF)
     - 0
     - 0
     - not kept
   * - R16
     - ``srp_tile``
     - two lanes, hold closure, SIGNOFF PASS
     - +27.7
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 4,458
   * - R16
     - ``srp_cond``
     - two lanes, hold closure, SIGNOFF PASS
     - +14.9
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 3,496
   * - R16a
     - ``srp_top``
     - two lanes, first ECO dropped for a checker marker; SIGNOFF FAIL on one slew (327 ps against 320)
     - +27.7
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 953
   * - R16b
     - ``srp_top``
     - two lanes, slew fixed by a swap in the ECO; SIGNOFF PASS, flat setup -2.6 ps on ``out_ready``
     - +28.0
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 953
   * - R16
     - ``srp_top``
     - two lanes, ECO against the extracted flat margin, SIGNOFF PASS
     - +39.4
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 953
   * - R17
     - ``srp_tile``
     - first clean ``make signoff`` at two lanes, SIGNOFF PASS, layout identical to R16
     - +27.7
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 4,458
   * - R17
     - ``srp_cond``
     - first clean ``make signoff`` at two lanes, SIGNOFF PASS, layout identical to R16
     - +14.9
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 3,496
   * - R17
     - ``srp_top``
     - first clean ``make signoff`` at two lanes, SIGNOFF PASS, flat timing met, layout identical to R16
     - +39.4
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 953
   * - R18
     - ``srp_tile``
     - four lanes on the release flow, global route (flow estimate, after repair)
     - +8.0
     - 0
     - +10.0 (FF)
     - 0
     - not judged
     - not taken
   * - R18
     - ``srp_cond``
     - four lanes on the release flow, global route (flow estimate, after repair)
     - -7.6
     - -8.7
     - +11.6 (FF)
     - 0
     - not judged
     - not taken
   * - R18
     - ``srp_top``
     - four lanes on the release flow, global route (flow estimate, after repair)
     - +14.8
     - 0
     - +13.3 (FF)
     - 0
     - not judged
     - not taken
   * - R19
     - ``srp_tile``
     - release 2.0 on the final flow, ``make signoff RUN=R19``, SIGNOFF PASS, layout identical to R17
     - +27.7
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 4,458
   * - R19
     - ``srp_cond``
     - release 2.0 on the final flow, SIGNOFF PASS, layout identical to R17
     - +14.9
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 3,496
   * - R19
     - ``srp_top``
     - release 2.0 on the final flow, SIGNOFF PASS, flat timing met, hand-off check passed
     - +39.4
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 953
   * - R20
     - ``srp_tile``
     - ``make signoff RUN=R20`` on the mended flat check, SIGNOFF PASS, figures as R19
     - +27.7
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 4,458
   * - R20
     - ``srp_cond``
     - SIGNOFF PASS, figures as R19
     - +14.9
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 3,496
   * - R20
     - ``srp_top``
     - SIGNOFF PASS, flat timing met with every register clocked in ``shift``, hand-off check passed
     - +39.4
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 953

Records
-------

- ``r1_first_placement.rst``: first synthesis and placement of every level,
  cell counts against the estimates, and the choice of ``LANES``.
- ``r2_mutants.rst``: first mutant runs of every level and the tests they
  led to.
- ``r3_tile_signoff.rst``: the 5:2 outline, the clock trees, and the first
  routed tile with its first whole sign-off run.
- ``r4_first_full_signoff.rst``: every level rebuilt to GDS with a whole
  sign-off run of each, the first flat timing across the levels and the
  project's checks on the final layouts.
- ``r5_second_pass.rst``: the trim of the ungated registers' delay chain,
  the partitions routed again and the first ECO attempts, which did not
  route clean.
- ``r6_top_closure.rst``: the top's spine balanced to the partitions' port
  registers, its scan repeaters, its grid over the power map and its
  regions, on R4's partition views.
- ``r7_partition_clock_trees.rst``: the partitions' five-stage clock trees,
  the port registers held at their pins, the incremental ECO and its spacing
  markers, and the R8 layouts that the sign-off runs judged.
- ``r9_port_taps_and_east_region.rst``: trials on the top's east region, the
  partitions' port taps at both corners, the SDC read on the parasitics and
  the ECO on input paths, which led to the flow of R10.
- ``r10_clean_signoff.rst``: ``make signoff`` from clean checkouts (R10 to
  R13), the ECO's routes that sign-off found and its fixes, and the
  partitions' first SIGNOFF PASS.
- ``r14_flat_timing.rst``: the top's inputs against flat timing's later
  reference, the power map's clock groups and the partition views' slew
  limit (trials R14a to R14c), and R14.
- ``r15_two_lane_first_pass.rst``: the first full pass of the two-lane
  configuration, its derived outline, the three stops on the way (R15a to
  R15c) and their fixes.
- ``r16_two_lane_closure.rst``: the two-lane hold misses by class, the
  memory clock windows, the boundary hold budgets, the scan order by clock
  net, the ECO's routes in sessions of their own, and R16.
- ``r17_release.rst``: the first ``make signoff`` of the two-lane default
  from a clean clone, its time line and verdicts, and its layouts against
  R16's.
- ``r18_four_lanes.rst``: the four-lane configuration on the release flow
  through global routing, and the power grid's repair of row pieces that no
  strap reaches.
- ``r19_release.rst``: the release run of 2.0 on the final flow, with the
  lock compared, its time line and verdicts, and its layouts against R17's.
- ``r20_flat_shift.rst``: the clock gates that flat timing in ``shift`` left
  closed, the mended check before and after, and R20.
