Partition abstracts and budgets
===============================

``srp_top`` contains two hardened partitions, the conditioner ``srp_cond``
(placed once, as ``u_cond``) and the steering tile ``srp_tile`` (placed four
times, as ``u_tile0`` to ``u_tile3``). Each is routed on its own, and the top
sees it only through its abstract LEF and its timing views, which are
written from the partition's final database.

Outline and placement
---------------------

Both partitions have 612 rows of 0.27 um and a core margin of 1.08 um on
every side, so they are equally tall and their pins line up across the
channels. They stand in one row in R0 on the top's south band, at a step
rounded up to the top's 0.576 um partition grid, with channels of 6.25 to
6.34 um between them (run R14).

.. list-table::
   :header-rows: 1

   * - Partition
     - Die (um)
     - Core (um)
     - Lower left corner in ``srp_top`` (um)
   * - ``srp_cond``
     - 68.634 x 167.400
     - 66.474 x 165.240
     - ``u_cond`` at (11.520, 6.912)
   * - ``srp_tile``
     - 77.760 x 167.400
     - 75.600 x 165.240
     - ``u_tile0`` to ``u_tile3`` at x = 86.400, 170.496, 254.592 and
       338.688, y = 6.912

The die sizes follow from the floorplan settings of each level, and the
placements are those of the final top layout of run R14.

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
each side (run R14).

Layers and keep-outs
--------------------

Signals are routed on M2 to M6 and clocks from M4 up. M1 carries only the
cells' pins and the follow-pin rails. The supply pins are horizontal M6
straps, 0.288 um wide at a pitch of 5.4 um for each of ``VDD`` and ``VSS``
(31 of each), with M5 straps under them. The top joins every strap from its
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
latest with the late derate. Note that the memories are clocked 25 to 70 ps
ahead of their registers at FF and 50 to 115 ps at SS, which widens the
spread between the two figures.

.. include:: insertion_delays.inc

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
       (``ports.sdc``), ``input_pct = [0.0, 60.0]`` (sign-off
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
       ``input_pct = [0.0, 40.0]`` and ``output_pct = [0.0, 40.0]``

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
sides, as before R16, the input side paid the whole hold requirement in
buffers ahead of its port registers, about 30 ps at FF on each conditioner
input, which cost about 200 ps at SS on the configuration chain. The output
side paid nothing, although its path from a register through buffers leaves
most of its 356 ps unused.

So the hold delay now goes on the output side. Every chain output must not
change until 30 ps after the partition's mean clock arrival
(``set_output_delay -min -30``), which the output pads where its register
is early. With the 8 ps of uncertainty that the output check adds, the data
leaves the pin at least 38 ps after the launching level's mean, and at least
18 ps after the capturing level's mean once the 20 ps step between levels is
taken off. Every chain input therefore counts on 18 ps outside
(``set_input_delay -min 18``). The scan ports and the south controls keep 0,
because they come from the top's own ports or its reset pipeline, whose
budgets the top sets. The sign-off configuration of each partition allows a
``-min`` of up to 2.1% of the period (18.7 ps) at its inputs.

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
as a hold miss.

``tile_id`` is tied off at the top, to a different constant for each tile,
and ends at the enables of clock gates that are clocked some 150 ps ahead of
the registers that the budget counts from. Its setup paths are therefore
left out in ``func`` and ``bist``, and ``shift`` times them at 10 ns. The
conditioner drives bits 8 to 4 of ``bs_fail_out`` low, because those bits
belong to the tiles, and the top holds them at 0 by case analysis, because a
timing view cannot show a constant.

Each partition's timing views are written from a flow SDC in which
``test_mode``, ``scan_en`` and ``bist_mode`` are left free, so one view
covers all three modes, and without driving cells, because
``write_timing_model`` would count the clock port's driver into every arc.
The views also carry the kit's slew limit of 320 ps as their
``default_max_transition``, because every partition input meets a kit
buffer first and ``write_timing_model`` gives the pins no limit. Without it,
the top's repair cannot see the slew at a partition pin at the end of a long
wire, which in trial R14a reached 555 ps at a tile's scan input.
