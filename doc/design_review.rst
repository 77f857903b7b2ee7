Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the floorplan,
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. A second reading of the plan added three cases (S1 to
S3). Each row below gives the failing case, the fix that went into the
specification and the testbench run or flow run that covers it. Runs named
``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tile ``s`` runs ``s`` cycles after tile 0 and results move one tile a
       cycle, so tile 0's result for position ``p`` reaches tile ``s`` in the
       cycle in which tile ``s`` inserts its own. Three results in four are
       lost.
     - serious
     - The return chain has two registers in each tile (west pins and east
       pins), so a result from tile ``j`` reaches tile ``s`` ``2(s - j)``
       cycles later, after the slot of tile ``s``. The four results of a
       position leave tile 3 at offsets 3 to 6. A hold of ``s`` cycles, as
       first planned, collides on this chain and is not used.
     - RTL assertion in ``srp_tile`` that the west input is empty in every
       inserted slot; ``test=tiles`` and ``test=workload`` with known,
       different powers in the four tiles, checked against the model.
   * - R2
     - A window arriving right after another waits about 14,300 cycles for
       steering, so its latency is about 30,800 cycles against 16,456.
     - serious
     - The last sample of the next window is held until its steering can
       follow the previous one without a gap.
     - ``test=workload`` (back-to-back windows) prints the latency of every
       window, and the locked goal holds the spread to zero.
   * - R3
     - With a conditioner depth of 24 cycles, four writes of channel 31 fall
       inside the 16 reads of bin 0 on a single-port macro.
     - serious
     - Steering starts a fixed number of cycles after the last sample, once
       its word is written.
     - ``test=gaps`` (last sample after a burst and after long gaps) and the
       RTL assertion in ``srp_cond`` that no macro is read and written in one
       cycle.
   * - R4
     - The platform's fakeram models OR each write into the old word, so March
       C- fails on all nine macros and every second window is wrong.
     - serious
     - Every simulation uses the project's own overwriting models of the three
       fakerams.
     - ``test=bist`` passes, ``test=bist_fault`` reports exactly the planted
       macro, and every run with two or more windows checks both reports.
   * - R5
     - With ``out_ready`` low for five window periods, report 5 is produced on
       schedule and the four-entry queue overflows.
     - serious
     - A window's first sample is taken only while fewer than three windows
       are outstanding.
     - ``test=backpressure``: every window reported once and in order, and
       the input seen held.
   * - R6
     - An error one cycle before a window report is due goes out first, so the
       latency spread becomes one cycle.
     - serious
     - Window reports leave in their fixed cycle, and an error report waits in
       its own register.
     - ``test=errors`` puts an error a few cycles before a report is due; the
       zero-spread goal.
   * - R7
     - At the plan's widths the row of partitions needs about 410 um on a
       373 um die, because the 52% sizing counted the band and channels.
     - serious
     - The die is sized bottom up, with 52% in each partition's core and in
       the top's regions.
     - The CI floorplan check of each level's utilization.
   * - R8
     - ``in_ready`` stays high for the synchronizer and pipeline cycles after
       ``rst_n`` falls, so samples are taken into logic that is being reset.
     - minor
     - Both ports close from the synchronized reset before the logic behind
       them is reset (see S2).
     - ``test=reset``: reset in mid-traffic, at the minimum length, and a
       beat in the first cycle after reset.
   * - R9
     - The fakerams need 50 ps of hold on every input at every corner, more
       than a flop's clock-to-output at the fast corner.
     - minor
     - Each macro is clocked about 60 ps ahead of its interface registers.
     - Fast-corner hold in sign-off at every level and in the flat timing
       script.
   * - R10
     - With equal maxima at candidates 1 and 64, candidate 64 arrives first
       and a strictly-greater test keeps it.
     - minor
     - The running maximum is also replaced on equal power with a lower index.
     - ``test=tiles`` with equal maxima in two tiles.
   * - R11
     - The latency table left out the slot delay and the register stages at
       the tile edges.
     - minor
     - One register stage a tile hop, and the table rebuilt.
     - The latency figure of every run.
   * - S1
     - The last sample of window 5 is lost. Channel 0, bin 0 of window 6 then
       abandons window 5, and a literal reading drops it and waits for
       another (0, 0), so window 6 is lost without any report.
     - serious
     - An offending sample that is itself (0, 0) starts the next window.
     - ``test=errors``, with a window whose last sample is missing followed by
       a complete window.
   * - S2
     - ``rst_n`` is asynchronous, and forcing ``in_ready`` and ``out_valid``
       low from it directly can change them inside a neighbour's setup window.
     - serious
     - Both ports come from registers closed by the synchronized reset, and
       the logic behind them is reset at least a cycle later.
     - ``test=reset`` checks the port timing of the interface document;
       sign-off timing and crossings.
   * - S3
     - Writing only word 1 of row 9 and then a whole row 12 either writes row
       12 with a stale word or loses the change to row 9.
     - serious
     - A row is written once all four of its words have arrived, in any
       order, and a word for another row discards the staged words.
     - ``test=config`` with a partial row followed by a whole row in another
       word order.

Two points were raised without a failing case and are settled in the
specification. A configuration packet inside a window is a sequence error
checked before the configuration hold, so the stream cannot deadlock. The
delay tables must be written again after a BIST run.

Review of the first full pass
-----------------------------

The layouts and sign-off runs of R4 and R5 were read against the same
requirements. Each finding below came with the report lines that show it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top's registers see about 600 ps of clock and the partitions 310
       to 423 ps, so the 5% derates take about 10% of the insertion from
       every port path: the top's -24.6 ps and 50.6 ps of port skew.
     - serious
     - Each partition's tree is built in five stages from a root at the
       middle of its registers, with the clock gates in a bank beside it
       (specification, "Clock tree and insertion delay").
     - R14: latest register 302.9 ps (tile) and 295.0 ps (conditioner) at
       SS in the timing views, against 364.5 ps in R4, and the top at
       440.3 ps (``doc/insertion_delays.inc``). ``clock_levels.tcl`` in the
       final checks (41.1 ps between levels at SS in R10).
   * - C2
     - The tree builder put ``delaybuf`` chains in front of the ungated
       registers, which the clock stage then trimmed.
     - serious
     - The ungated registers have a group buffer on the trunk like any
       gate's group, so the groups balance by construction. Only groups with
       few registers get up to three delay buffers. The trim is gone.
     - ``reports/4_cts_groups.txt`` of R7 and R8.
   * - C3
     - In the conditioner the ``cf_data_in`` path ran across the partition to
       the ``cf_data_out`` register (-14.2 ps), and late port registers took
       up to nine hold buffers on each input.
     - serious
     - Port registers are found by query and held next to their pins through
       global placement. Every leaf that clocks them moves to a port tap of
       its edge beside the root, balanced at both corners (specification,
       "Clock tree and insertion delay"). The floorplan check fails a port
       register more than 10 um from its pin, and was seen to fail on the
       R4 placement (107.5 um).
     - ``scripts/check_floorplan.tcl`` (5.7 um at most in R10). Sign-off
       port skew 29.1 ps (tile) and 43.1 ps (conditioner) in R11, against
       66.9 ps in R8, and both partitions meet setup and hold
       (run record "R10 to R12").
   * - C4
     - After repairing one slew buffer and four hold buffers, the ECO stage's
       detailed route rerouted the whole die and ended with 169 or about 790
       violations.
     - serious
     - The ECO stage repairs incrementally and keeps every clean route.
     - On R5's routed conditioner, a pass with no router marker. On R7 and
       R10 the ECO's routes left spacing violations that sign-off found and
       the router's checker in the ECO's session did not. Setup misses are
       now mended first by swaps in place, which need no routing: on R11's
       conditioner 53 swaps met setup and every sign-off check passed. The
       ECO checks any routes of its own in a session of its own and falls
       back to its swaps, which on R12's tile dropped 9 hold buffers with 11
       markers and kept 39 swaps; the tile then passed sign-off. GRT-0703 came from removing hold buffers,
       which the ECO no longer does (run record "R9").
   * - C5
     - One repair buffer drove 106 loads, 0.328 ns of slew against 0.32 at
       FF.
     - serious
     - Every repair keeps a 20% slew and capacitance margin and a fanout
       limit of 24.
     - Sign-off ``electrical`` of the tile passes in R8.
   * - C6
     - The top's grid dropped 2.49% on ``VSS`` at the power map, against the
       top's 2%.
     - serious
     - The grid at the power map is designed from the IR map.
     - Sign-off ``ir`` of the top: 0.79% in R8, 0.27% at the power map in
       R6a (run record "R6").
   * - C7
     - ``scan_in[14]`` crossed the die in three repeater stages of 130 ps
       (-20.5 ps in flat ``func``), and flat hold missed by 1.7 ps at
       ``u_input.spare_beat[4]``.
     - serious
     - Repeaters sized for the 420 um run at the top.
     - ``scripts/checks/flat_timing.tcl``; ``scan_in[14]`` met by 92.9 ps
       at the top in R6a. Flat timing met every mode in R10 (setup +4.6 ps,
       hold +9.4 ps). In R13 it missed setup by 10.5 ps from ``out_ready``,
       because flat timing counts the top's input budgets from a later
       mean, and the top's flow now gives its inputs 25 ps for it. R14
       meets every mode (setup +16.6 ps, hold +3.5 ps,
       run record "R14").
   * - C8
     - The conditioner's mutants were caught 24 of 30.
     - serious
     - New samples in the ``config`` and ``reset`` cases catch four of the
       six survivors. The other two cannot be seen at the ports under the
       interface's rules (run record "R2").
     - Sign-off ``mutants``: 28 of 30 and 18 of 20.
   * - C9
     - The first placement record said that the lanes hold 64 real 8x8
       multiplies. ``srp_tile_lane.sv`` has 32.
     - minor
     - The record is corrected, and the cells by unit come from
       ``scripts/unit_cells.tcl``.
     - ``make unit-cells``.
   * - C10
     - The top's own regions start at 23.5% against 52%.
     - minor
     - One sizing attempt of the regions and the band within the die-area
       goal.
     - ``scripts/check_floorplan.tcl`` on the top: 38.5%, open in
       ``signoff/pending`` with its cause.
   * - C11
     - The conditioner's sign-off folder was emptied before the top's run,
       so the top counted no power for it.
     - serious
     - ``make signoff`` runs the top's whole run only after the partitions'
       runs have ended and their reports exist, and every partial run of the
       Makefile has a folder of its own. Whole runs of the tile, partial runs
       with their own folder and early runs were each seen to leave the
       conditioner's folder alone. The one command that empties it is a
       whole run of the conditioner itself, so a run of it that was started
       and stopped is the likely cause.
     - ``make signoff``; in R8 the top's run followed the partitions' and
       read their folders whole.
   * - C12
     - ``make signoff`` had never run as one command.
     - serious
     - Each closure pass ends with one whole ``make signoff`` from a clean
       checkout.
     - R10 to R14, each from a fresh clone with an empty ``build/``
       (run records "R10 to R12" and "R14"). R13
       and R14 end SIGNOFF PASS at every level, and R14, on release 1.1,
       also meets flat timing.

Review of release 1.1
---------------------

Release 1.1 (four lanes, run R14) was read whole: the README, the
specification, the constraints of every level, the top's level file, the
floorplan check, the run records and the pending list. These findings led to
the two-lane configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The specification said that the latency leaves no room for fewer
       lanes. The requirements bound the latency by 65,536 / ``LANES`` + 96
       cycles, so two lanes are allowed, and four lanes put the block at
       175,860 cells against about 126,000.
     - serious
     - ``LANES`` is chosen at build time. Two lanes, the count nearest the
       planned size, become the design, and four lanes stay a working
       configuration. The latency and window goals follow the requirements'
       rule.
     - The bench of both configurations (``FIGURE lanes``) and the sign-off
       goals ``latency_beyond_steering_cycles`` and
       ``window_beyond_steering_cycles``: 79 and 0 at two lanes (R15) and at
       four (CI).
   * - D2
     - The die is 435.888 x 175.50 um, 2.484 to 1, and the floorplan check
       allowed 1% around 2.5.
     - minor
     - The die width is 2.5 times its height to the 0.054 um site grid, and
       the check allows only what the grid forces.
     - ``scripts/check_floorplan.tcl`` on the top: 402.30 x 160.92 um, 2.5000
       (R15).
   * - D3
     - The top's own regions start at 38.5% against 52%, because the east
       region held the power map and the part of its halo that the 6 um
       channel did not cover.
     - serious
     - Both regions are sized to 52% of what they hold. The power map's
       pin-side keep-out lies in the channel beside tile 3, where the top
       places no cells, and the channels take the width that the 5:2
       outline leaves.
     - ``scripts/check_floorplan.tcl`` on the top: 52.1% (R15). The top's
       global route had no overflowed gcell and its detailed route no
       violation.
   * - D4
     - The top's flow took a fixed 25 ps from every input budget, derived
       from one run's offset between the flat mean and the top's own mean.
       A new tile moves that offset.
     - minor
     - The flow derives the margin from the partitions' clock arrivals and
       prints it.
     - The top's placement and clock tree logs: 26.3 ps from the views and
       25.2 ps on the tree (R15).
   * - D5
     - The tile's hold (+3.5 ps) and the conditioner's port skew (43.1 ps
       against 44.5) pass with little to spare.
     - watch
     - The repair margins at placement and global route stay as they are
       for the two-lane tile.
     - Each level's whole sign-off run. In R15 the tile's hold is +11.1 ps
       and its port skew 39.8 ps, the conditioner's port skew 32.6 ps.
   * - D6
     - The README picture, grey density at 400 x 161 pixels, does not show
       where the partitions, the power map and its channel are.
     - minor
     - The picture draws the partitions' outlines and the macros.
     - ``make picture``, the README picture (R15, and R19 for release 2.0).
   * - D7
     - A level whose lock copy differs from the lock fails its verdict.
     - minor
     - The lock is copied before any whole run.
     - Sign-off ``lock`` at every level, passed in R15 and CI.

Review of the two-lane change
-----------------------------

The changed specification was reviewed against the requirements before the
RTL changed, with concrete cases at two lanes: back-to-back windows,
back-pressure and errors at the new window length, the return chain's
slots, the delay-table row shared by two cycles, the latency table, and the
tile's width and the outline against 5:2 and 52%. The cases that held are
the corner-turn banks (the last read of a bank comes 951 cycles before its
earliest rewrite at two lanes, 439 at four), the configuration hold (a
packet reaches tile 3 some 85 cycles after its last steering cycle), the
return chain, the row and half of every group, the widths of the adder tree
and the accumulators, and the BIST length.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - At two lanes the east region is about 11.1 um wide, so 2.7 um of the
       power map's 10 um keep-out lie in the region and 6 um in the
       channel. The keep-out ends 1.3 um short, on the side that carries
       the map's pins on M4.
     - serious
     - The east region is as wide as the power map, and the channel beside
       it holds the whole keep-out (10.0 um, within the 12 um limit).
     - ``scripts/check_floorplan.tcl`` on the top (R15), and the top's routes
       with no overflow and no violation.
   * - E2
     - The latency table did not follow the schedule. ``bc_start`` is high at
       tile 0's pins 39 cycles after ``smp_last_in`` reaches the
       conditioner, with no further hop, and the last result leaves tile 0
       at ``S + 4,096G + 14``. The table booked 41, 1 and ``4,096G + 16``.
     - minor
     - The rows follow the schedule: 3, 39, ``4,096G + 14``, 6 and 24, which
       gives 32,854 and 16,470 cycles.
     - ``latency_cycles`` in every run of the testbench: 32,847 and 16,463,
       seven under the table's totals at both lane counts.
   * - E3
     - The interface allowed 2 to 4 lanes, but three lanes give groups of
       5.33 cycles and a window of 21,845.3 cycles.
     - minor
     - The interface and the specification allow 2 or 4.
     - Synthesis and the testbench at both lane counts.

Review of the two-lane first pass
---------------------------------

The first full pass at two lanes (R15) was read at its README, its record,
its three layout pictures, the level files of the tile and the conditioner,
the clock tree, route and ECO scripts, the conditioner's port constraints
and the pending list. The rows below are what R16 changed for each finding.
The release run of 2.0 (R19) gave the same layouts and every figure again.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``u_ram_b1e`` read data misses hold by 8.9 ps at SS on 31 capture
       registers behind their clock gate. The clock tree stage held each
       memory 60 ps ahead of its registers at FF, while the lead roughly
       doubles at SS and the memory's one view keeps its clock to output.
       The extracted clock of that far memory came 38 ps earlier at SS than
       the stage's estimate.
     - serious
     - The clock tree stage sets each memory's clock where the worst hold
       slack of its write side and of its read side, over SS and FF, is
       level, with the read side counted 40 ps (SS) and 25 ps (FF) short
       for the estimate. It prints each memory's lead and window edges at
       both corners and stops where a side stays under the hold margin.
     - ``4_cts_memories.txt`` of each level, the conditioner's whole run
       (hold +25.9 ps at SS) and flat hold at SS (+37.7 ps) in R16.
   * - G2
     - Every partition input had a hold budget of 0 outside, so the
       conditioner's inputs took about 30 ps of hold buffers at FF, about
       200 ps at SS, and the route gate was loosened to -60 ps.
     - serious
     - Chain outputs hold 30 ps past their mean and chain inputs count on
       18 ps, derived under "Hold budgets" in the partition budgets. The
       conditioner's route gate is back at -40 ps.
     - Hold buffers by class before and after (inputs: tile 480 to 292,
       conditioner 585 to 459), each level's whole run and flat hold
       (+7.9 ps at FF) in R16.
   * - G3
     - The route stage repaired hold with 15 ps beyond the level's margin
       and put a buffer on nearly every scan hop (5,059 of 8,054 hold
       buffers in R15's tile).
     - moderate
     - The extra margin is 8 ps, the most that extracted hold fell below
       the global-route estimate on R15's levels away from the memories.
       The chains run through one clock net after another, since hops
       between clock branches were what needed the buffers.
     - Hold buffers by class in the R16 record (scan hops: tile 5,059 to
       888, conditioner 4,265 to 90) and the tile's routing, with no
       overflow (R16), and flat hold in ``shift`` with every register
       clocked (+7.9 ps at FF, +27.0 ps at the hops into a partition, R20).
   * - G4
     - The tile's port skew is 39.8 ps against 44.5, where four lanes had
       29.1 ps.
     - watch
     - None in R16. In the conditioner the leaf of the west port registers
       takes 70.6 ps at FF and 72.2 ps at SS, a wire delay that does not
       slow down at SS as the rest of the tree does, so the port registers
       cannot stand at the mean at both corners. The tile's port taps were
       left as they are.
     - The tile's whole run: 40.4 ps in R16.
   * - G5
     - The boundary cases of the two-lane review were not in the bench: a
       configuration packet one cycle before and at the end of its hold,
       and a last sample one cycle before and on the window period.
     - serious
     - ``test=boundary`` checks each transfer to the cycle at both lane
       counts, and every report against the model.
     - ``test=boundary`` in the bench of both lane counts, in CI.
   * - G6
     - The clock tree stage and the views' estimate repeated one loop for
       the flat input margin.
     - minor
     - One procedure (``flat_offset``) serves both.
     - The top's clock tree log, which prints both figures: 27.0 ps from
       the views and 15.3 ps on the tree (R16). The ECO repeats the call
       with extracted parasitics (25.3 ps).
