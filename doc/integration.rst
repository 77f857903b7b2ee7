Integration notes
=================

Mackenzie-SRP is delivered as one hard block, ``srp_top``, which contains
its own hardened partitions (``srp_cond`` once and ``srp_tile`` four times)
and is merged with them in its GDS. The block is built with two multiply
lanes a tile, and every figure below is from the two-lane layouts of run
R19, the release run of 2.0, whose final databases are identical to those of
the closure run R16, unless another run is named. The channelizer abuts the
west edge and the event classifier lies east across the die, so the block
takes samples on the west edge and sends reports from the east edge. Clock,
reset and test controls enter on the south edge.

Outline and layers
------------------

The die is 402.30 by 160.92 um (64,738 um2), exactly 5:2 with the long side
west to east, and the core lies 1.08 um inside it on every side. Signals are
routed on M2 to M7, and M8 and M9 carry only the supply. The abstract blocks
M1 to M9 from the south edge up to 160.08 um, which is the whole die but for
a 0.84 um strip along the north edge in which the layout has no shape. The
chip therefore reaches the block only at its pins, with signals on M4 and M5
at the die edge and the supply on M9 from above. The partitions and their
placement inside the block are described in "Partition abstracts and
budgets".

Pins
----

Every signal pin lies on the die edge, 0.192 um deep and 0.024 um wide, on a
track of its layer. The block has 70 signal pins on the west edge, 82 on the
east edge and 5 on the south edge. The pin order document ("Pin order")
gives each pin's edge, layer, position and order along its edge, generated
from the final layout, and is the reference for placing the channelizer's
and the classifier's pins.

.. list-table:: Pin spans in the final top layout of R19
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, from south to north or from west to east
     - Span along the edge (um)
   * - west
     - M4
     - ``scan_in[15:0]``, then ``in_valid``, ``in_ready``, ``in_config``,
       ``in_data``, ``in_channel``, ``in_bin``, ``in_window``
     - 11.0 to 24.0 for the scan inputs (0.864 um apart), 26.0 to 99.8 for
       the stream (1.392 um apart)
   * - east
     - M4
     - ``scan_out[15:0]``, then ``out_valid``, ``out_ready``, ``out_data``
     - 11.0 to 24.0 for the scan outputs (0.864 um apart), 26.0 to 113.4
       for the stream (1.344 um apart)
   * - south
     - M5
     - ``clk`` at the middle of the edge, then ``rst_n``, ``test_mode``,
       ``scan_en``, ``bist_mode``
     - 201.2 to 205.2 (1.008 um apart)

The scan ports take the lowest slots of their edges, because their nets run
along the south band to the partitions' scan pins. On the east edge the
report stream stands below the power map, which fills the north-east corner
from 117.8 um up, and its keep-out, which starts at 115.8 um.

Supply
------

The block's supply pins are its M9 straps, 20 for each rail. Each strap is
1.6 um wide and runs from 1.07 um to 160.08 um (``VDD``) or 159.85 um
(``VSS``) above the south edge. Each rail has a strap every 20 um, and
``VSS`` stands 3.6 um west of ``VDD`` in each pair. The centre lines run
from 15.24 to 395.24 um for ``VSS`` and from 18.84 to 398.84 um for ``VDD``,
so that the last pair stands over the power map in the north-east corner.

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
more M7 pairs, where the macro's obstructions leave those layers free. Each
partition takes its supply on 28 M6 pins a rail.

The specification allows a static IR drop of 3% of the supply on each rail
inside the block, shared as 2% in the top's grid and 1% inside a partition.
Sign-off computes it at TT (0.70 V) with the block drawing 111.0 mW on the
workload test, and it holds every one of the 20 M9 straps of a rail at the
nominal supply over its whole length. A partition's own run holds its 28 M6
pins a rail at the nominal supply in the same way. The drop in the chip's
bumps, package and grid down to the M9 straps is therefore not part of the
figures below. The specification sets no figure for that part, so the chip
must budget it on top of the block's 3% and feed every M9 strap along its
length.

.. list-table:: Static IR drop in R19's sign-off runs (% of 0.70 V)
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - Limit
   * - ``srp_top`` grid
     - 0.80
     - 0.85
     - 2
   * - ``srp_cond``
     - 0.75
     - 0.71
     - 1
   * - ``srp_tile``
     - 0.42
     - 0.53
     - 1

The top's worst drop is at the conditioner, reported at its centre
(50.5, 81.4 um) on ``VSS``. Adding each level's worst rail, as the project's
IR check does, a conditioner cell sees at most 1.60% and a tile cell 1.37%.

Clock
-----

There is one clock, ``clk``, on the south edge. It runs at 889 ps
(1.125 GHz) in ``func`` and ``bist`` and at 10 ns in ``shift``. The block's
SDC assumes 27 ps of setup and 8 ps of hold uncertainty at its pin. Inside,
a spine in the south band feeds the partitions' clock pins and the trees of
the top's own regions. The clock tree stage of R19 put every spine tap
between 476.6 and 493.3 ps at SS against a target of 491.5 ps, on
global-route parasitics. On the final layouts the mean clock arrival of the
levels differs by up to 46.7 ps at SS and 23.3 ps at FF (between the top's
registers and a tile's).

The chip's clock tree must treat ``clk`` as one sink with the block's
insertion delay, which the timing view gives in a comment on its ``clk``
pin. The view's arcs already contain that latency, so it must not be set
again as a clock latency in the chip's timing. The minimum is the earliest
register or memory clock pin with the early derate, and the maximum the
latest with the late derate.

.. list-table:: Insertion delay at the ``clk`` pin of ``srp_top`` in the R19 timing views (ps)
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - SS
     - 146.7
     - 450.1
   * - TT
     - 110.6
     - 330.9
   * - FF
     - 89.4
     - 260.8

The port budgets below count from another figure, the mean clock arrival at
the registers that the sign-off run measures in its own session. In R19 it is
439.3 ps at SS, 316.2 ps at TT and 244.7 ps at FF. The generated table below
gives every level's insertion delay from the timing views of the run it
names.

.. include:: insertion_delays.inc

For example, the SS view of R19 lets ``in_valid`` arrive up to 58.9 ps after
the clock edge at the block's pin and asks it to hold for 274.7 ps after it,
because the block's port registers are clocked some 460 ps after that edge
(462.6 ps on average in the same view). A chip register that drives the pin meets both only if the chip's tree
clocks the block's pin about the insertion delay ahead of that register.

Reset and test controls
-----------------------

``rst_n`` is active low and asynchronous at the pin, and a two-flop
synchronizer in the south band takes it in. It must stay low for at least four
periods of ``clk``, the specification's minimum reset length, which covers the
synchronizer with margin. The pin is bounded to one functional period
(889 ps) from the chip's driver and has no hold check. In R19 the bound is
met by 847.7 ps at SS. The ports close within 3 cycles of ``rst_n`` falling.
Counting as edge 0 the first edge of ``clk`` at which ``rst_n`` is sampled
high again, ``in_ready`` is high after edge 8 (interface specification,
"Reset"). The four-state reset check of R19, an RTL simulation in which
every register starts unknown, found the same edge 8 and no cycle with
``in_ready`` or ``out_valid`` unknown after reset had acted.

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
since case analysis holds the others. The delay tables must be written again
after a BIST run or a scan test ("BIST and scan").

Port budgets
------------

The ports, their protocol and every rule seen at them are in the interface
specification ("Mackenzie-SRP interface"). The budgets that the chip must
meet outside the block are those of the specification. They count from the
mean clock arrival at the block's registers, with a ``BUFx4_ASAP7_75t_R``
driver on every input and a 10 fF load on every output. What is left inside
is the period less the 27 ps setup uncertainty and the share outside.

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
inside, and leaves 25% of the period outside. The budget was set for the
wider four-lane die and is kept. In R19 the pins of the longest such net are
316 um apart. Hold is constrained with 0 outside at every port.

In R19's sign-off run of ``srp_top`` the worst setup path at SS in ``func``
and ``bist`` is a port path, from ``out_ready`` to ``out_data[2]``, with
+39.4 ps.

Views
-----

``make handoff`` collects the views of every level into ``build/handoff/``,
one folder a level, and fails if any view is missing or if the views are not
all of one layout. The netlists and SPEF files are those of each level's
sign-off run, which flat timing across the levels also reads, and the
check at the end of the target compares the two. ``MANIFEST.md5`` lists
the checksum of every delivered file (``md5sum -c MANIFEST.md5``), and
``RECORD`` gives the verdict of each level's sign-off run. The hand-off of
R19 records SIGNOFF PASS at all three levels, and every file matches its
checksum.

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
flat timing merges the SPEF files into one. In ``shift`` the SDC holds
``test_mode``, the clock gates' test enable, at 1. The kit gives the ICG's
CLK to GCLK fall arc the condition ``(ENA) + (!ENA * SE)``, and with SE held
at 1 OpenSTA passes no clock edge through the gate. The block's flat timing
therefore reads the sequential libraries without that condition, and a
chip's timing of ``shift`` must do the same, or the gated registers are
left unclocked. The kit has one extraction
corner, so the three SPEF files of a level hold the same parasitics (one
checksum a level in R19's hand-off).

The SDC sets its port budgets with ``at_mean_arrival``, which comes from the
sign-off command's SDC library (``sdc.tcl``) and measures the mean clock
arrival at the registers in the session. It returns a register clock pin
nearest that mean as the reference of every budget. A tool without the
procedure can give the same pins to ``-reference_pin``:

.. list-table:: Reference pins of the port budgets in R19's sign-off run of ``srp_top``
   :header-rows: 1

   * - Corner
     - Reference pin
   * - SS
     - ``out_data[7]$_DFFE_PP_/CLK``
   * - TT
     - ``u_report.queue_entry[3][21]$_DFFE_PP_/CLK``
   * - FF
     - ``u_report.queue_entry[2][33]$_DFFE_PP_/CLK``

The pins change with every layout, so they must be read again from the
effective SDC of the sign-off run that goes with the views.

Estimates
---------

ASAP7 gives its SRAMs (the ``fakeram`` macros) only a typical Liberty view
and no layout. The following therefore rest on typical figures and are
estimates:

- the memory paths inside every level at SS and FF, which use the typical
  delays with a derate of 10%, twice that of the cells (clock to output
  218 ps, 240 ps derated),
- the 50 ps hold required at every memory input, and the memories' clock,
  which the clock tree stage of R19 set 24.5 to 67.7 ps ahead of their
  registers at FF to meet it,
- the memories' power (2.5 mW for each ``fakeram_256x64``, 4.0 mW for each
  ``fakeram_256x128`` and 1.5 mW for the power map, as given to sign-off)
  and so the block's 111.0 mW and the IR drop near the memories,
- the GDS, in which the nine memories are empty cells that the chip must
  fill with the real layout.

The block's timing views have no arc through a memory, because every port
is registered next to its pin, but the slack inside each level that those
views stand for depends on the memory figures above.
