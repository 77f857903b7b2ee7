Integration notes
=================

Mackenzie-SRP is delivered as one hard block, ``srp_top``, which contains
its own hardened partitions (``srp_cond`` once and ``srp_tile`` four times)
and is merged with them in its GDS. The channelizer abuts the west edge and
the event classifier lies east across the die, so the block takes samples on
the west edge and sends reports from the east edge. Clock, reset and test
controls enter on the south edge.

Outline and layers
------------------

The die is 435.888 by 175.50 um (2.484 to 1, from run R6 on), a 5:2 rectangle with
the long side west to east, and the core lies 1.08 um inside it on every side. Signals are routed
on M2 to M7, and M8 and M9 carry only the supply. The abstract marks M1 to
M9 as blocked over the whole die, so the chip reaches the block only at its
pins: signals on M4 and M5 at the die edge, and the supply on M9 from above.
The partitions and their placement inside the block are described in the
partition note ("Partition abstracts and budgets").

Pins
----

Every signal pin lies on the die edge, 0.192 um deep and 0.024 um wide, on a
track of its layer. The pin order document ("Pin order") gives each pin's
edge, layer, position and order along its edge, generated from the final
layout, and is the reference for placing the channelizer's and the
classifier's pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, from south to north or from west to east
     - Span along the edge in run R10 (um)
   * - west
     - M4
     - ``scan_in[15:0]``, then ``in_valid``, ``in_ready``, ``in_config``,
       ``in_data``, ``in_channel``, ``in_bin``, ``in_window``
     - 11 to 24 for the scan inputs, 26 to 100 for the stream
   * - east
     - M4
     - ``scan_out[15:0]``, then ``out_valid``, ``out_ready``, ``out_data``
     - 11 to 24 for the scan outputs, 26 to 126 for the stream
   * - south
     - M5
     - ``clk`` at the middle of the edge, then ``rst_n``, ``test_mode``,
       ``scan_en``, ``bist_mode`` 1.008 um apart
     - 218.0 to 222.0

The scan ports take the lowest slots of their edges, because their nets run
along the south band to the partitions' scan pins. On the east edge the
report stream stands below the power map and its halo, which fill the
north-east corner from about 130 um up.

Supply
------

The block's supply pins are its M9 straps, which run the full height of the
die. Each strap is 1.6 um wide, and each rail has a strap every 20 um, with
``VDD`` and ``VSS`` in pairs 3.6 um apart, laid so that one pair stands over
the power map in the north-east corner. The pin order document gives the
first and last strap of each rail.

Below M9 the block's grid is, from the top's level settings and the power
grid script:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch for each rail (um)
     - Joins
   * - M9
     - vertical
     - 1.6
     - 20, ``VDD`` and ``VSS`` 3.6 apart
     - supply pins, to M8 with a cut pitch of 0.114 um
   * - M8
     - horizontal
     - 1.6
     - 10, ``VDD`` and ``VSS`` 3.2 apart
     - to M7
   * - M7
     - vertical
     - 0.544
     - 10.8
     - to M6, with a cut pitch of 0.078 um, in the top's regions and on
       every partition's M6 supply pins
   * - M6, M5
     - horizontal, vertical
     - 0.288, 0.12
     - 5.4
     - standard-cell rails on M1 and M2

Over the power map the grid has three more M5 pairs, 1.35 um apart, and two
more M7 pairs, where the macro's obstructions leave those layers free.

The specification allows a static IR drop of 3% of the supply on each rail
inside the block, shared as 2% in the top's grid and 1% inside a partition.
Sign-off measures it with the M9 straps held at the nominal supply over
their whole length, so the drop in the chip's bumps, package and grid down to
those straps is not part of it. The specification sets no figure for that
part, and it must be budgeted by the chip on top of the block's 3%. In run R4
the top's grid dropped 2.49% on ``VSS`` at the power map, over its 2%. With
the grid above, the top's worst drop was 0.79% in run R14, and 1.57% with the
conditioner's own drop added.

Clock
-----

There is one clock, ``clk``, on the south edge. It runs at 889 ps
(1.125 GHz) in ``func`` and ``bist`` and at 10 ns in ``shift``. The block's
SDC assumes 27 ps of setup and 8 ps of hold uncertainty at its pin. Inside,
a spine in the south band feeds the partitions' clock pins and the trees of
the top's own regions, balanced to within 10 ps at SS.

The chip's clock tree must treat ``clk`` as one sink with the block's
insertion delay, which the timing view gives in a comment on its ``clk``
pin. The view's arcs already contain that latency, so it must not be set
again as a clock latency in the chip's timing. The table is generated from
the timing views of the named run. Its minimum is the earliest register or
memory clock pin with the early derate, and its maximum the latest with the
late derate.

.. include:: insertion_delays.inc

For example, the SS view of run R14 lets ``in_valid`` arrive up to 114 ps
after the clock edge at the block's pin and asks it to hold for 287 ps after
it, because the block's registers are clocked some 440 ps after that edge.
A chip register that drives the pin meets both only if the chip's tree
clocks the block's pin about the insertion delay ahead of that register.

Reset and test controls
-----------------------

``rst_n`` is active low and asynchronous at the pin, and a two-flop
synchronizer in the south band takes it in. It must stay low for at least 4
cycles of ``clk``, the specification's minimum reset length, which covers the
synchronizer with margin. The pin is bounded to one functional period
(889 ps) from the chip's driver and has no hold check. The ports close
within 3 cycles of ``rst_n`` falling. Counting as edge 0 the first edge of
``clk`` at which ``rst_n`` is sampled high again, ``in_ready`` is high after
edge 8 (interface document, section "Reset").

``test_mode``, ``scan_en`` and ``bist_mode`` are static in normal operation
and are held by case analysis in each timing mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - Period
   * - ``func``
     - 0
     - 0
     - 0
     - 889 ps
   * - ``bist``
     - 0
     - 0
     - 1
     - 889 ps
   * - ``shift``
     - 1
     - 1
     - free
     - 10 ns

``test_mode`` and ``bist_mode`` may change only while ``rst_n`` is low. With
``bist_mode`` high the block runs March C- on its nine memories after reset
and sends one status report on ``out_data``. ``scan_en`` switches between
shift and capture only during scan test, with ``test_mode`` high. The SDC
gives the three controls the west stream's input budget, although their pins
are on the south edge, and only ``bist_mode`` in ``shift`` is timed by it,
since case analysis holds the others.

Port budgets
------------

The ports, their protocol and every rule seen at them are in the interface
document ("Mackenzie-SRP interface"). The budgets that the chip must meet
outside the block are those of the specification. They count from the mean
clock arrival at the block's registers, with a ``BUFx4_ASAP7_75t_R`` driver
on every input and a 10 fF load on every output. What is left inside is the
period less the 27 ps setup uncertainty and the share outside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block (ps)
     - Inside (ps)
     - Mode
   * - ``in_*`` inputs, ``test_mode``, ``scan_en``, ``bist_mode``
     - 355 input delay
     - 507
     - ``func``, ``bist``
   * - ``in_ready``
     - 355 output delay
     - 507
     - ``func``, ``bist``
   * - ``out_*`` outputs
     - 445 output delay
     - 417
     - ``func``, ``bist``
   * - ``out_ready``
     - 445 input delay
     - 417
     - ``func``, ``bist``
   * - ``scan_in``, ``scan_out``
     - 222 input and output delay
     - 640, for the wire across the die and the partition's share
     - ``func``, ``bist``
   * - every port
     - 4,000 (40% of 10 ns)
     - 5,973
     - ``shift``

The scan ports carry nothing in ``func`` and ``bist``, since ``scan_en`` is
0 and ``scan_out`` is not read, but they keep a bound there. Each runs
straight to or from a partition's scan port, which keeps 40% of the period
inside, across up to 420 um of the die, so 25% of the period is left
outside. Hold is constrained with 0 outside at every port.

Views
-----

``make handoff`` collects the views of every level into ``build/handoff/``,
one folder a level, and fails if any view is missing or if the views are not
all of one layout. The netlists and SPEF files are those of each level's
sign-off run, which flat timing across the levels also reads, and the
check at the end of the target compares the two. ``MANIFEST.md5`` lists
the checksum of every delivered file (``md5sum -c MANIFEST.md5``), and
``RECORD`` gives the verdict of each level's sign-off run.

.. list-table::
   :header-rows: 1

   * - Corner
     - Conditions
     - Used for
     - Views of each level
   * - SS
     - 0.63 V, 100 C
     - setup, in ``func``, ``bist`` and ``shift``
     - ``<level>_SS.lib``, ``<level>_SS.spef``
   * - FF
     - 0.77 V, 0 C (as the kit's Liberty gives it)
     - hold, in every mode
     - ``<level>_FF.lib``, ``<level>_FF.spef``
   * - TT
     - 0.70 V, 25 C
     - power and static IR drop
     - ``<level>_TT.lib``, ``<level>_TT.spef``

Every level also has its abstract (``<level>.lef``), its gate netlist
(``<level>.v``) and the SDC of each mode (``sdc/func.sdc``, ``bist.sdc``,
``shift.sdc``, with the ``clocks.sdc`` and ``ports.sdc`` that they read).
``srp_top`` has the GDS (``srp_top.gds``), in which the partitions' layouts
are merged.

For the chip's own timing the block is ``srp_top.lef`` with
``srp_top_<corner>.lib``. For timing across the block's levels, read the
three netlists, link ``srp_top``, and annotate each level's SPEF on its
instances. OpenSTA keeps one set of parasitics a corner, so the block's own
flat timing merges the SPEF files into one. The kit has one extraction
corner, so the three SPEF files of a level hold the same parasitics (they
were identical in run R4).

The SDC sets its port budgets with ``at_mean_arrival``, which comes from the
sign-off command's SDC library (``sdc.tcl``) and measures the mean clock
arrival at the registers in the session. A tool without that procedure needs
the offsets that it returns in the block's own sessions.

Estimates
---------

ASAP7 gives its SRAMs (the ``fakeram`` macros) only a typical Liberty view
and no layout. The following therefore rest on typical figures and are
estimates:

- the memory paths inside every level at SS and FF, which use the typical
  delays with a derate of 10%, twice that of the cells (clock to output
  218 ps, 240 ps derated),
- the 50 ps hold required at every memory input, and the memories' clock,
  which runs 25 to 70 ps ahead of their registers at FF to meet it,
- the memories' power (2.5 mW for each ``fakeram_256x64``, 4.0 mW for each
  ``fakeram_256x128`` and 1.5 mW for the power map, as given to sign-off)
  and so the block's power and IR drop near the memories,
- the GDS, in which the nine memories are empty cells that the chip must
  fill with the real layout.

The block's timing views have no arc through a memory, because every port
is registered next to its pin, but the slack inside each level that those
views stand for depends on the memory figures above.
