Partition abstracts and budgets
===============================

``srp_top`` contains two hardened partitions, the conditioner ``srp_cond``
(placed once, as ``u_cond``) and the steering tile ``srp_tile`` (placed four
times, as ``u_tile0`` to ``u_tile3``). Each is routed on its own, and the
top sees it only through its abstract LEF and its timing views, which are
written from the partition's final database. The figures below are those of
the two-lane block, from run R19 (release 2.0, whose final databases are
identical to those of the closure run R16) unless another run is named.

Outline and placement
---------------------

Both partitions have 558 rows of 0.27 um and a core margin of 1.08 um on
every side, so they are equally tall and their pins line up across the
channels. They stand in one row in R0 on the top's south band, at a step
rounded to the top's 0.576 um partition grid. The channels between them are
6.14 to 6.55 um wide, and the one between tile 3 and the top's east region,
which holds the power map's keep-out, is 10.03 um.

.. list-table::
   :header-rows: 1

   * - Partition
     - Die (um)
     - Core (um)
     - Lower left corner in ``srp_top`` (um)
   * - ``srp_cond``
     - 75.654 x 152.820
     - 73.494 x 150.660
     - ``u_cond`` at (12.672, 6.912)
   * - ``srp_tile``
     - 67.176 x 152.820
     - 65.016 x 150.660
     - ``u_tile0`` to ``u_tile3`` at x = 94.464, 168.192, 241.920 and
       315.648, y = 6.912

The die sizes follow from the outline rule of the specification, and the
placements are those of the final top layout. At four lanes (run R14) both
partitions have 612 rows, the conditioner's die is 68.634 x 167.400 um and
the tile's 77.760 x 167.400 um.

Pins
----

Every signal pin lies on the die edge, 0.192 um deep and 0.024 um wide, on a
routing track of its layer. The pin order document ("Pin order") lists each
one with its position, as read from the final layouts.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Arrangement
   * - west
     - M4
     - chain inputs (``*_in``), ``scan_in``, and in ``srp_cond`` the
       samples from the top (``smp_*``)
     - fixed slots 0.192 um apart from 4.044 to 32.460 um, scan slots
       lowest
   * - east
     - M4
     - chain outputs (``*_out``), ``scan_out``
     - the same slots as the west edge, so that every ``_in`` pin faces its
       neighbour's ``_out`` pin straight across the channel
   * - south
     - M5
     - ``clk``, ``rst``, ``test_mode``, ``scan_en``, ``bist_mode``, and in
       ``srp_tile`` ``tile_id``
     - ``clk`` at the middle of the edge, the others east of it, 1.008 um
       apart

The chain fields take the slots from south to north in the order ``scan``,
``pw``, ``bs_fail``, ``bc``, ``bi`` and ``cf``. A field that a partition
lacks on an edge leaves its slots to the partition's other ports of that
edge. The conditioner has 105 west and 107 east pins, and the tile 149 on
each side.

Layers and keep-outs
--------------------

Signals are routed on M2 to M6 and clocks from M4 up. M1 carries only the
cells' pins and the follow-pin rails. The supply pins are horizontal M6
straps, 0.288 um wide at a pitch of 5.4 um for each of ``VDD`` and ``VSS``
(28 of each), with M5 straps under them. The top joins every strap from its
own M7 straps, which run across the partitions.

The abstract marks M1 to M6 as blocked over the whole die, so the top routes
over a partition only on M7, with its supply on M8 and M9. The top places
no cell over a partition, and placement blockages keep its cells out of
every channel, so the channels carry only wires. The repeaters on nets that
cross the die therefore stand in the south band and in the top's west and
east regions.

Clock
-----

``clk`` enters at the middle of the south edge and drives the partition's
own tree. The top's clock spine has a tap under each partition's clock pin
and balances the arrival at that pin against the partition's insertion
delay, so that the partition's registers are clocked with the top's.

The timing views carry the insertion delay in a comment on the ``clk`` pin,
taken from the ``min_clock_tree_path`` and ``max_clock_tree_path`` of
``write_timing_model``. The two groups themselves are removed from the
views, because their arcs already contain the partition's clock latency,
and OpenSTA would apply it a second time at the top. The table below is
generated from the views of the named run. The minimum is the earliest
register or memory clock pin with the early derate, and the maximum is the
latest with the late derate. Note that the memories are clocked 24.5 to
67.7 ps ahead of their registers at FF and 50.0 to 113.7 ps at SS, which
widens the spread between the two figures. Those leads rest on the
memories' typical-only view and are estimates.

.. include:: insertion_delays.inc

In R19 the SS views put the latest register 292.0 ps after the clock pin in
the tile and 306.5 ps in the conditioner. The same comment gives the mean
arrival at all registers and at the port registers, from which the top's
flow estimates its flat input margin (specification, "Budgets").

.. list-table:: Mean clock arrival in the views of R19 (ps after the ``clk`` pin)
   :header-rows: 1

   * - Level
     - Registers
     - All registers, SS
     - Port registers, SS
     - All registers, FF
     - Port registers, FF
   * - ``srp_cond``
     - 3,180
     - 295.3
     - 285.9
     - 176.4
     - 191.0
   * - ``srp_tile``
     - 5,400
     - 279.1
     - 248.3
     - 164.9
     - 149.8

The conditioner's port registers come after its mean at FF, because the
leaf of its west port registers is mostly wire and does not speed up from
SS to FF as the rest of the tree does (specification, "Clock tree and
insertion delay").

Budgets
-------

Every partition port is registered next to its pin, and every output comes
from a register through buffers only. A path from one partition to the next
therefore shares the 889 ps period as 40% inside each of the two partitions
(356 ps) and 20% in the channel (178 ps) for the wire, the clock skew between
levels and OCV. Each partition's SDC states the 60% outside as its port
delay, counted from the mean clock arrival at its registers
(``at_mean_arrival clk`` in ``ports.sdc``), and the sign-off configuration
checks that figure. The 27 ps setup uncertainty comes out of the share
inside. Hold has budgets of its own, derived in the next section.

.. list-table::
   :header-rows: 1

   * - Port group
     - Modes
     - Inside (ps)
     - Channel (ps)
     - Outside (ps)
     - Stated by
   * - west inputs (``*_in``, ``smp_*``)
     - ``func``, ``bist``
     - 356
     - 178
     - 356 in the neighbour, 533 in the SDC
     - ``set port_budget 533`` (``func.sdc``, ``bist.sdc``),
       ``set_input_delay {*}$outside -max $port_budget $inputs``
       (``ports.sdc``), ``input_pct = [2.1, 60.0]`` (sign-off
       configuration)
   * - east outputs (``*_out``)
     - ``func``, ``bist``
     - 356
     - 178
     - 356 in the neighbour, 533 in the SDC
     - ``set_output_delay {*}$outside -max $port_budget $outputs``
       (``ports.sdc``), ``output_pct = [0.0, 60.0]``
   * - ``rst``
     - ``func``, ``bist``
     - 356
     -
     - 533, the top's reset pipeline register and its wire
     - as the west inputs
   * - ``test_mode``, ``scan_en``, ``bist_mode``
     - ``func``, ``bist``
     - not timed
     -
     -
     - ``set_case_analysis`` in ``func.sdc`` and ``bist.sdc``
   * - ``tile_id`` (``srp_tile``)
     - ``func``, ``bist``
     - setup not timed, hold with 0 outside
     -
     -
     - ``set_false_path -setup -from [get_ports tile_id]``
   * - ``scan_in``, ``scan_out``
     - ``func``, ``bist``
     - 356
     -
     - 533, the wire across the top and the top's own port budget
     - as the west inputs and east outputs, although the ports carry
       nothing with ``scan_en`` low
   * - every port
     - ``shift``
     - 6,000
     -
     - 4,000 (40% of 10 ns)
     - ``set port_budget 4000`` (``shift.sdc``),
       ``input_pct = [0.2, 40.0]`` and ``output_pct = [0.0, 40.0]``

Hold budgets
------------

Every chain crosses one boundary from a register in one level to a register
in the next, so the hold check of the whole path is shared between the two
sides. The flat hold requirement is that the data leaves the launching
register no earlier than the capturing register's clock plus its hold time
and the 8 ps of hold uncertainty. We budget it at FF, where hold binds, from
three figures:

- The fastest path out of a partition is a register's clock to output and
  one buffer to the pin. SDFHx1's CLK to QN is about 42 ps at FF with a few
  fF of load, and its port registers arrive within about 20 ps of the
  partition's mean (the clock check of sign-off holds them to 44.5 ps).
- The channel wire only adds delay, so its shortest route counts as 0.
- The capturing level's mean clock arrival can be later than the launching
  level's. In R15 the largest such step at FF was 15.2 ps, from tile 2 to
  tile 3, then 9.4 ps from tile 1 to tile 2 and 7.0 ps from the top to the
  conditioner. We allow 20 ps.

An output's natural earliest change is therefore about 42 - 20 = 22 ps after
its mean plus a buffer, while an input register needs its data no earlier
than its own clock plus its hold time and 8 ps. With a budget of 0 on both
sides, as in R15, the input side paid the whole hold requirement in
buffers ahead of its port registers, about 30 ps at FF on each conditioner
input, which cost about 200 ps at SS on the configuration chain. The output
side paid nothing, although its path from a register through buffers leaves
most of its 356 ps unused.

So the hold delay goes on the output side. Every chain output must not
change until 30 ps after the partition's mean clock arrival
(``set_output_delay -min -30``), which the output pads where its register
is early. With the 8 ps of uncertainty that the output check adds, the data
leaves the pin at least 38 ps after the launching level's mean, and at least
18 ps after the capturing level's mean once the 20 ps step between levels is
taken off. Every chain input therefore counts on 18 ps outside
(``set_input_delay -min 18``). The scan ports and the south controls keep 0,
because they come from the top's own ports or its reset pipeline, whose
budgets the top sets. Both budgets stand in ``ports.sdc`` of each partition
and apply in every mode. The sign-off configuration of each partition
allows a ``-min`` of up to 2.1% of the period (18.7 ps) at its inputs in
``func`` and ``bist``, and 0.2% of 10 ns (20 ps) in ``shift``.

.. list-table::
   :header-rows: 1

   * - Port group
     - Hold budget outside
     - Side that pads
   * - chain outputs (``bc_``, ``cf_``, ``bi_``, ``bs_``, ``pw_``)
     - no change before 30 ps after the mean
     - output
   * - chain inputs (``bc_``, ``cf_``, ``bi_``, ``bs_``, ``pw_``, ``smp_``)
     - data from 18 ps after the mean
     - input, for the rest
   * - ``scan_in``, ``scan_out``, ``rst``, ``test_mode``, ``scan_en``,
       ``bist_mode``, ``tile_id``
     - 0
     - input

The top times the boundaries against the partitions' views, and flat
timing checks both sides together, so a level step above 20 ps shows there
as a hold miss. In R19 the largest step at FF was 9.7 ps, from tile 2 to
tile 3. No chain output needed a hold buffer for its budget. The inputs
took 292 hold buffers in the tile and 459 in the conditioner, about three
on each conditioner input, because its west port registers are clocked
late at FF (see "Clock"). R15 had 480 and 585.

``tile_id`` is tied off at the top, to a different constant for each tile,
and ends at the enables of clock gates that are clocked some 150 ps ahead of
the registers that the budget counts from. Its setup paths are therefore
left out in ``func`` and ``bist``, and ``shift`` times them at 10 ns. The
conditioner drives bits 8 to 4 of ``bs_fail_out`` low, because those bits
belong to the tiles, and the top holds them at 0 by case analysis, because a
timing view cannot show a constant.

Boundary timing as built
------------------------

The table below is written from the partitions' SS and FF timing views by
``make budgets RUN=R19``, and gives what each port needs from the top as
built. Every figure counts from the clock edge at the partition's ``clk``
pin and holds the partition's own insertion delay, so an input with a setup
of -84 ps may arrive up to 84 ps after that edge. The setup is the latest of
the port's bits and edges, the hold and the SS clock to output the largest,
and the FF clock to output the smallest. The static controls (and ``tile_id``)
have a hold arc only, because the flow SDC leaves out their setup paths at
889 ps, which ``shift`` times at 10 ns.

.. include:: budgets.inc

Results
-------

Each level's whole sign-off run of R19 ended SIGNOFF PASS. Setup and hold
are the worst over ``func``, ``bist`` and ``shift``, with extracted
parasitics and 5% OCV, and the port skew is the largest distance of a port
register from its level's mean clock arrival, against the specification's
44.5 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold at SS (ps)
     - Port skew (ps)
   * - ``srp_tile``
     - +27.7
     - +8.6
     - +43.6
     - 40.4
   * - ``srp_cond``
     - +14.9
     - +8.7
     - +25.9
     - 25.7
   * - ``srp_top``
     - +39.4
     - +7.9
     - +37.6
     - 16.0

The top's figures are timed against the partitions' abstracts and views,
so they are estimates, and its hold at FF ends at the power map's write
data, whose requirement comes from the macro's typical-only view. Flat timing
across the levels, on every level's netlist and parasitics, met setup by
8.8 ps at SS and hold by 7.9 ps at FF (again at the power map's write data,
an estimate) and by 37.7 ps at SS, in ``func`` and ``bist``. In ``shift``
it met hold by 7.9 ps at FF. The tile's port skew is the thinnest margin
and was left as it is ("Design review", "Review of the two-lane first
pass", G4).

Views
-----

Each partition is handed over as these files, written from the final
database of R19 and its whole sign-off run:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.lef``
     - abstract, from ``write_abstract_lef -bloat_occupied_layers``
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - timing views of the three corners, from ``write_timing_model``
   * - ``<level>.v``
     - gate netlist of the sign-off run
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - parasitics of the sign-off run, the same in all three, since the kit
       has one extraction corner
   * - ``sdc/func.sdc``, ``bist.sdc``, ``shift.sdc``
     - constraints of each mode, with the ``clocks.sdc`` and ``ports.sdc``
       that they read

The timing views are written from a flow SDC in which ``test_mode``,
``scan_en`` and ``bist_mode`` are left free, so one view covers all three
modes, and without driving cells, because ``write_timing_model`` would
count the clock port's driver into every arc. The views also carry the
kit's slew limit of 320 ps as their ``default_max_transition``, because
every partition input meets a kit buffer first and ``write_timing_model``
gives the pins no limit. Without it, the top's repair cannot see the slew
at a partition pin at the end of a long wire, which in trial R14a reached
555 ps at a tile's scan input.

The views have no arc through a memory, because every port is registered
next to its pin. The slack inside each partition that they stand for
still rests on the memories' typical-only view, derated by 10%, so the
memory paths inside are estimates.
