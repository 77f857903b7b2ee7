R9: port taps at both corners, the top's east region, and the ECO on input paths
==================================================================================

R8 left three misses with a cause in the flow rather than the design: the
top's west-east nets (-165.9 ps), the tile's input paths (-15.0 ps), and the
conditioner's port register skew (66.9 ps against 44.5 ps). R9 is a series
of trials in a separate checkout, each judged at the tree, at global route
or after the route stage's extraction, with one sign-off timing run of the
conditioner. The flow of commit 274067e, which they led to, is then built
from a clean checkout as R10 (``r10_clean_signoff.rst``).

Top: the power map and the peak search
--------------------------------------

In R8 the worst path ran from the peak search's result registers, placed in
the south band under tile 3, to the report formatter's queue above the
power map:

.. code-block:: text

     1   54.5540    0.0122    0.0281    0.7836 ^ wire1722/Y (BUFx16f_ASAP7_75t_R)
     1    8.4811    0.0470    0.3928    1.1764 ^ wire1721/Y (BUFx16f_ASAP7_75t_R)
    ...
                                       -0.1659   slack (VIOLATED)

Tile 3's power return pins sit at the foot of its east edge (4 to 24 um up
the tile), and the power map stood on the band right beside them, with its
10 um halo over the channel. The peak search, which reads those pins, could
not stand next to them, so global placement put it in the band under tile 3
and the report formatter above the halo, about 250 um of wire apart. The
global router then laid that wire on M2 and M3.

The power map now stands in the north-east corner, and the report pins
(26 to 126 um) and scan outputs (11 to 24 um) below it. The peak search,
divider and report formatter fill the region between tile 3's pins and the
report pins. The top's global route is also resistance-aware, which takes
long nets to the upper layers. Judged on R8's partition views:

.. list-table:: Top, setup at SS (flow SDC, ps)
   :header-rows: 1

   * - Trial
     - Global route, before repair
     - Global route, after repair
     - Extracted after detailed routing
   * - R8
     - -227.0
     - -83.0
     - -165.9 (hold +19.9 at FF)
   * - R8's tree, resistance-aware global route only
     - -52.3
     - not run
     - not run
   * - power map in the north-east corner and resistance-aware (R9a)
     - +13.8
     - +6.3
     - +2.8 (hold +5.7 at FF), no overflow, no router violation

The floorplan check of R9a's placement passes every item but the regions'
starting utilization (38.5%, unchanged). Port registers stood at most 4.0 um
from their pins.

Partitions: the port registers at both corners
----------------------------------------------

Sign-off times each corner in a session of its own and counts the port
budgets from the register nearest that corner's mean arrival (the effective
SDC of R8's tile names ``u_samples.g_pair[15].word[3]`` at SS and
``u_ring.ring[0][587]`` at FF). R8's tree balanced the port registers at SS
only. Measured on R8's extraction, midway between early and late, they lay
11 to 23 ps before the mean at SS and 4 to 16 ps before it at FF, which
with 5% derates on each side and the route stage's 25 ps of hold margin took
four hold buffers on each tile input, and the fifth buffer of the path
missed setup.

.. list-table:: Trials on the partitions (flow extraction after the route stage unless noted, ps)
   :header-rows: 1

   * - Trial
     - Port taps
     - Tile setup / hold
     - Conditioner setup / hold
     - Outcome
   * - R9b
     - one a side at the middle of its leaves, 25 ps before the mean at FF, at most 42 at SS
     - -30.8 / +20.1 at global route after repair
     - not judged
     - stopped: the route stage read the SDC before any parasitics and took a
       port register 37 ps early at SS for the reference
   * - R9c
     - as R9b, SDC read again on the parasitics
     - -2.6 / +11.1; the ECO's repair reached +13.3 by one swap and then
       stopped on STA-0340 (below)
     - +4.9 / -18.3
     - the taps drew the conditioner's trunk to both edges, and its
       registers spread 77.7 ps at FF against 56.9 ps in R8; the ECO left 21
       router markers and was dropped
   * - R9d
     - beside the root
     - -1.3 / +3.5, after the ECO +15.6 / +7.9 (13 cells, no marker)
     - -18.7 / +5.8; sign-off: -19.5 ps setup at ``bi_valid_in``, port skew
       49.4 ps at SS (7 of 148 port registers)
     - conditioner's ECO stopped on GRT-0703 (below)

The conditioner's east port registers came 49.4 ps before the mean at SS in
sign-off where the tree's estimate had given 38.1 ps, so the taps now stop
35 ps before the mean at SS.

SDC and parasitics
------------------

The SDC picks its reference register when it is read. The route, ECO and
finish stages read it before any parasitics, and in R9b the route stage
took ``bc_data_out[10]``, a port register 37 ps early at SS, for the
reference. Its repair then missed 30.8 ps on ``bc_data_out[19]``. On the
tree stage's database the same output met setup by 89.3 ps once the SDC was
read again on the placement estimate. Every stage now
reads the SDC again once its parasitics are in.

ECO
---

Timing repair on the routed database stopped with GRT-0703 ("No segment was
found in the routing that connects to the pin position") on both R8
partitions and on R9d's conditioner, each time at the first move of setup
repair on an input path. That move takes a hold buffer off the path, and
the merged net's global route from the database misses the other net's
pins. A trial that held every port's net and port buffers fixed still
stopped on R8's tile. Without buffer removal the repair of R9d's conditioner
swapped 83 cells to faster threshold voltages and added two hold buffers.
It routed the swapped cells' nets and 441 nets near them again, and one
corner spacing marker on M2 dropped the change. A swap in place keeps every
pin shape, so swapped cells no longer count as moved. The same ECO then
routed 158 nets and 20 nearby nets with no marker from the router's checker:

.. list-table:: R9d conditioner, ECO on the route stage's database (flow extraction, ps)
   :header-rows: 1

   * - 
     - Setup at SS
     - Hold at FF
   * - before
     - -18.72
     - +5.80
   * - after
     - +9.91
     - +7.35

The ECO stage also named a via's routing level ``level``, the variable that
holds the level's name, and the SDC read after its extraction then looked
for ``constraints/1/flow.sdc`` (STA-0340, R9c's tile).

Not run
-------

Sign-off DRC on an ECO result, and sign-off timing of R9's tile and top: R10
rebuilds every level from the flow that these trials led to.
