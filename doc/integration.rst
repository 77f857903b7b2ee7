Integration notes
=================

Mackenzie-SRP is delivered as one hard block, ``srp_top``, which contains
its own hardened partitions (``srp_cond`` once and ``srp_tile`` four times).
The channelizer abuts the west edge and the event classifier lies east across
the die, so the block takes samples on the west edge and sends reports from
the east edge. Clock, reset and test controls enter on the south edge.

Views
-----

``make`` builds every view from the repository: the netlist, the GDS, an
abstract LEF and a Liberty timing model for each corner of every level, the
extracted parasitics and the SDC of each mode. Nothing built is committed.
Until the flow reaches the GDS, the partition views are written from the
placed databases, so their timing is an estimate.

Ports and timing
----------------

The ports, their protocol and every rule seen at them are in the interface
document ("Mackenzie-SRP interface"). The budgets that the integrating team
must meet outside the block are those of the specification:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Mode
   * - ``in_*`` inputs, ``test_mode``, ``scan_en``, ``bist_mode``
     - 355 ps input delay
     - ``func``, ``bist``
   * - ``in_ready``
     - 355 ps output delay
     - ``func``, ``bist``
   * - ``out_*`` outputs
     - 445 ps output delay
     - ``func``, ``bist``
   * - ``scan_in``, ``scan_out``
     - 222 ps input and output delay (25% of the period); the ports carry
       nothing in these modes
     - ``func``, ``bist``
   * - ``out_ready``
     - 445 ps input delay
     - ``func``, ``bist``
   * - every port
     - 40% of 10 ns
     - ``shift``

The scan ports are timed by the specification only in ``shift``. In
``func`` and ``bist`` ``scan_en`` is 0, so the scan flops ignore ``scan_in``,
and ``scan_out`` is not read, but both keep a bound: each runs straight to or
from a partition's scan port, which keeps 40% of the period inside, across up
to 420 um of the die, so 25% is left outside.

Budgets count from the mean clock arrival at the block's registers. Inputs
are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load.
``rst_n`` is asynchronous and only needs to stay low for 4 cycles of ``clk``.
``test_mode`` and ``bist_mode`` are static and may change only while
``rst_n`` is low.

Physical
--------

The die is a 5:2 rectangle with the long side west to east. Signals are
routed on M1 to M7, and M8 and M9 carry only power. The supply is fed from
bumps on M9 at a pitch of 40 um for each rail, and the static IR drop limit
of 3% a rail is shared as 2% at the top and 1% in each partition. Each
partition routes on M1 to M6 and has its power pins on M6, which the top
joins from its M7 and M8 straps.
