Mackenzie-SRP specification
===========================

Mackenzie-SRP is the steered-response-power source localizer of a distributed
acoustic sensing processor. It takes one window of spectrum (32 adjacent fiber
channels by 64 complex bins), tests it against 256 candidate sources (64
positions by 4 wave speeds) and reports the strongest one, with its position
refined between grid points. It runs on one clock, ``clk``, at 889 ps in ASAP7
at the slow corner (SS, 0.63 V, 100 C). Data enters on the west edge and
reports leave on the east edge, and the latency from a window's last sample
to its report is fixed.

What is seen at the ports, with the exact arithmetic, is in the interface
document ("Mackenzie-SRP interface"). This document describes how the block
is built: its levels, the units in each, the interfaces between partitions,
the schedule, the floorplan, the clocking and the budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - top
     - ``srp_top``
     - 1
     - ``fakeram7_256x32`` (power map)
   * - conditioner
     - ``srp_cond``
     - ``u_cond``
     - 4 x ``fakeram_256x64`` (corner turn)
   * - steering tile
     - ``srp_tile``
     - ``u_tile0`` to ``u_tile3``
     - ``fakeram_256x128`` (delay table)

The tile is hardened once and placed four times. Tile ``s`` owns wave speed
``s`` and positions 0 to 63, so its candidates are ``64 * s + p``. It learns
``s`` from its ``tile_id`` input, which the top ties off.

The number of multiply lanes in a tile is ``LANES`` in the package
``srp_pkg``. Each lane handles two channels a cycle, so a tile takes
``G = 16 / LANES`` cycles for one (candidate, bin), and a window takes
64 x 64 x ``G`` = 65,536 / ``LANES`` cycles. The requirements accept 2 to 4
lanes. Three lanes do not divide the 32 channels into whole groups, so the
design builds 2 or 4. We build two lanes, the count that brings the block
nearest its planned size of about 126,000 cells. A tile then handles four
channels a cycle, one (candidate, bin) takes 8 cycles and a window takes
32,768 cycles, against the 56,250 that the input rate of 20,000 windows a
second allows. Four lanes remain a buildable configuration of the same RTL,
model, testbench and flow (see "Four lanes" below).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Channels a cycle
     - ``G``, cycles a (candidate, bin)
     - Phasor generators
     - Window period (cycles)
     - Latency limit (cycles)
   * - 2 (the design)
     - 4
     - 8
     - 4
     - 32,768
     - 32,864
   * - 4
     - 8
     - 4
     - 8
     - 16,384
     - 16,480

The lane count is chosen when the design is built, by the make variable
``LANES``. The package defaults to two, which ``make`` builds in ``build/``
and signs off as ``srp_tile``, ``srp_cond`` and ``srp_top``. ``make
LANES=4`` defines ``SRP_LANES=4`` for every tool, builds in
``build/lanes4/`` and signs off as ``srp_tile-lanes4``, ``srp_cond-lanes4``
and ``srp_top-lanes4``. Nothing else in the RTL is set per build, and no
instance overrides a parameter.

Data flow
---------

The input stream is registered in a two-entry skid buffer in the top's west
region. A stream checker there enforces the window order of the interface
document and sends in-order samples of live windows to the conditioner. The
configuration decoder turns configuration packets into typed writes on the
``cf_`` chain, and the BIST controller sends March C- commands on the ``bi_``
chain. The reset synchronizer sits in the south band.

The conditioner rotates each sample by its channel's phase coefficient,
measures its angle with a pipelined CORDIC, looks up the unit phasor and
writes it into the corner-turn memory. The memory has two banks of two
``fakeram_256x64``. A word holds four consecutive bins of one channel, with
bin ``4m + i`` in bits ``16i + 15`` to ``16i`` (I in the upper byte). Even
channels go to the first macro of a bank and odd channels to the second, and
the address of channel ``ch`` and bins ``4m`` to ``4m + 3`` is
``16 * (ch >> 1) + m``. The writer gathers four samples and
writes one word every four cycles. A window is written into one bank while
the other is steered, and the banks swap at each complete window.

The steering sequencer in the conditioner reads a bank bin by bin. Each read
gives both macros of the bank at one address, and the broadcast word keeps the
bin that is needed, for one channel pair. One bin is 16 words. The tiles sit
in a row from west to east and every tile registers its west inputs next to
its pins and forwards that register east through buffers only. So the
broadcast, the configuration writes and the BIST commands move one tile a
cycle, and tile ``s`` runs ``s`` cycles after tile 0.

Each tile keeps the current bin's 32 samples and preloads the next bin in a
second register. Each cycle it takes one channel group of ``2 * LANES``
channels. A row of its delay table holds eight 16-bit delays of one
candidate, so it serves two cycles, its first half in the first and its
second half in the next (at four lanes a row serves one cycle). One phasor
generator a channel of the group turns delay and bin into cosine and sine,
and ``LANES`` lanes of two complex multipliers form the products. An adder
tree and an accumulation over the ``G`` groups give ``beam(c, b)``, whose
power is added into the candidate's accumulator. The loop order is bin, then
candidate, then channel group, so the 64 accumulators form a ring that
advances once per candidate and needs no read multiplexer.

During the last bin each tile's 64 final powers are rounded to 32 bits and
leave on the power return chain (``pw_``), which carries one result a cycle.
The chain has two registers in each tile, so the four tiles use four
different slots without holding any result back. In the top's east region the
results are written to the power map at their candidate index, in the order
192, 128, 64, 0, 193, 129 and so on, and the peak search keeps the running
maximum. After the last result the two neighbours of the peak are read back,
the parabolic offset is computed by a fixed-latency divider, and the report
formatter queues the window report.

Partition interfaces
--------------------

Every partition input is captured in a register next to its pin, and every
partition output comes from a register through buffers only. So every path
between partitions runs from register to register across one channel. West
ports end in ``_in`` and east ports in ``_out``. The static controls
(``test_mode``, ``scan_en``, ``bist_mode``) and ``tile_id`` are the
exception, because case analysis and scan need them unregistered.

Common ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - clock, pin at the middle of the south edge
   * - ``rst``
     - in
     - 1
     - south
     - synchronous reset, active high, from the top's reset pipeline
   * - ``test_mode``
     - in
     - 1
     - south
     - static, test enable of every clock gate
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``bist_mode``
     - in
     - 1
     - south
     - static, selects the BIST commands at every memory collar

Chain ports
~~~~~~~~~~~

The chains have the same fields at every partition that carries them.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``bc_valid``
     - 1
     - broadcast word present
   * - ``bc_pair``
     - 4
     - channel pair of the word (channels ``2 * pair`` and ``2 * pair + 1``)
   * - ``bc_data``
     - 32
     - even channel in 15:0, odd channel in 31:16, each I in the upper byte
       and Q in the lower byte
   * - ``bc_start``
     - 1
     - one-cycle pulse that starts the steering of a window
   * - ``cf_valid``
     - 1
     - configuration write present
   * - ``cf_kind``
     - 2
     - 0 phase coefficient, 1 bin base, 2 delay word
   * - ``cf_index``
     - 12
     - coefficient: channel in 4:0; delay word: wave speed in 11:10, position
       in 9:4, channel pair in 3:0
   * - ``cf_data``
     - 32
     - coefficient {kI, kQ}; bin base in 15:0; delay word {odd, even}
   * - ``bi_valid``
     - 1
     - BIST command present
   * - ``bi_write``
     - 1
     - 1 write, 0 read and compare
   * - ``bi_addr``
     - 8
     - word address
   * - ``bi_value``
     - 1
     - background, the word is all ones when 1
   * - ``bs_fail``
     - 9
     - sticky fail bits, in the order of the BIST status report
   * - ``pw_valid``
     - 1
     - result present
   * - ``pw_candidate``
     - 8
     - candidate index ``64 * s + p``
   * - ``pw_power``
     - 32
     - ``P[c]`` of the interface document

A port name is the field name with ``_in`` or ``_out`` added, for example
``bc_data_in`` and ``bc_data_out``. The data fields of a chain have no
meaning while its valid bit is low.

``srp_cond``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - common ports
     -
     -
     - south
     -
   * - ``smp_valid_in``
     - in
     - 1
     - west
     - sample present (in order, of a live window)
   * - ``smp_data_in``
     - in
     - 32
     - west
     - I in 31:16, Q in 15:0
   * - ``smp_channel_in``, ``smp_bin_in``
     - in
     - 5, 6
     - west
     - sample tags
   * - ``smp_last_in``
     - in
     - 1
     - west
     - high with the last sample of a complete window
   * - ``cf_*_in``
     - in
     -
     - west
     - configuration chain
   * - ``bi_*_in``
     - in
     -
     - west
     - BIST commands
   * - ``scan_in``
     - in
     - 2
     - west
     - scan chain inputs
   * - ``bc_*_out``
     - out
     -
     - east
     - broadcast
   * - ``cf_*_out``, ``bi_*_out``
     - out
     -
     - east
     - the chains, forwarded
   * - ``bs_fail_out``
     - out
     - 9
     - east
     - own fail bits in 3:0, zero elsewhere
   * - ``scan_out``
     - out
     - 2
     - east
     - scan chain outputs

The conditioner takes phase coefficients (``cf_kind`` 0) and forwards every
configuration write unchanged.

``srp_tile``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - common ports
     -
     -
     - south
     -
   * - ``tile_id``
     - in
     - 2
     - south
     - wave speed of this tile, tied off at the top
   * - ``bc_*_in``, ``cf_*_in``, ``bi_*_in``, ``bs_fail_in``, ``pw_*_in``
     - in
     -
     - west
     - chains from the west neighbour
   * - ``scan_in``
     - in
     - 3
     - west
     - scan chain inputs
   * - ``bc_*_out``, ``cf_*_out``, ``bi_*_out``, ``bs_fail_out``, ``pw_*_out``
     - out
     -
     - east
     - chains to the east neighbour
   * - ``scan_out``
     - out
     - 3
     - east
     - scan chain outputs

``bs_fail_out`` is the registered ``bs_fail_in`` with the tile's own fail bit
ORed into bit ``4 + tile_id``. The top ties tile 0's ``pw_*_in`` to zero and
feeds its ``bs_fail_in`` from the conditioner. Tile 3's ``cf_*_out`` are not
used.

Steering schedule
-----------------

Cycles are counted at each tile's west pins, so tile ``s`` sees the same
sequence ``s`` cycles after tile 0. Let ``S`` be the cycle in which
``bc_start_in`` is high. A bin takes ``64 * G`` cycles, 512 at two lanes
(256 at four).

.. list-table::
   :header-rows: 1

   * - Cycles
     - At the tile's west pins
   * - ``S - 16`` to ``S - 1``
     - the 16 words of bin 0, one a cycle, pairs 0 to 15
   * - ``S``
     - ``bc_start_in`` high
   * - ``S + 64G * (b - 1) + 16`` to ``S + 64G * (b - 1) + 31``
     - the 16 words of bin ``b``, for ``b`` = 1 to 63
   * - ``S + 4,096G``
     - earliest ``bc_start_in`` of the next window (32,768 cycles at two
       lanes, 16,384 at four)

A valid word is written into slot ``bc_pair_in`` of the preload register. The
tile copies the preload register into the current register in cycle ``S`` and
in every ``64G``-th cycle after it, 63 more times, and the ``b``-th copy holds
bin ``b``. In cycle ``S + 64G * b + G * p + g`` the tile steers position
``p`` of bin ``b`` with channel group ``g`` (``g`` = 0 to ``G - 1``), which is
channels ``2 * LANES * g`` to ``2 * LANES * g + 2 * LANES - 1``. A new
``bc_start_in`` may come exactly ``4,096G`` cycles after the previous one,
and the tile then starts the next window with no gap.

The delay table row ``4 * p + r`` holds the delay of channel ``8r + j`` in
bits ``16j + 15`` to ``16j``, at every lane count. A delay word for channel
pair ``q`` goes to row ``4 * p + (q >> 2)``, bits ``32 * (q mod 4) + 31`` to
``32 * (q mod 4)``. Groups ``2r`` and ``2r + 1`` share row ``4 * p + r``.
The sequencer requests that row in both of their cycles, the read-data
register at the macro pins takes it each time, and a half select behind the
register gives the generators delays 0 to 3 for the even group and 4 to 7
for the odd one. Reading the row twice keeps the read path and the delay
table's timing as they are at four lanes, where group ``g`` is the whole of
row ``4 * p + g``.

The power return chain has two registers in each tile, one at the west pins
and the output register at the east pins, so a result takes two cycles to
cross a tile. The tile puts its own result for position ``p`` on
``pw_*_out`` in cycle ``S + R + G * p``, 15 cycles after its last group of
the last bin was steered, so ``R = 64G * 63 + G + 14`` (32,278 at two
lanes, 16,146 at four). With ``S_0`` the start at tile 0, tile ``s`` starts at
``S_0 + s`` and puts its own result out at ``S_0 + R + G * p + s``, while a
result from an earlier tile ``j`` leaves tile ``s`` at
``S_0 + R + G * p + 2s - j``. At tile 3 the results of position ``p`` leave
at offsets 3, 4, 5 and 6 for tiles 3, 2, 1 and 0. Two results could meet
only if ``G`` times a difference of positions lay between 1 and 3, which
never happens at ``G`` = 8 (or 4). Each run of four results is then followed
by four empty cycles, and at four lanes the chain is busy in every cycle.
Candidate 63 is the last of a window. The output register takes the tile's
own result in its slot and the west register otherwise, and an RTL assertion
checks that the west register is empty in every slot that the tile takes.

Conditioner schedule
--------------------

The conditioner starts steering a fixed number of cycles after the last
sample of a window arrives on ``smp_last_in``: ``bc_start_out`` is high 39
cycles after the cycle in which ``smp_last_in`` is at the pins. That number
covers its pipeline up to the last corner-turn write, so the first read of a
bank always comes after its last write, whatever gaps the input had. The 39
cycles are the same at every lane count, and only the bin slot of the read
schedule follows ``LANES``. A bin has ``64G`` cycles, and bin 0 is read 32
cycles ahead of bin 1's slot. The top makes sure that the last samples of
two windows are at least one window period (``4,096G`` cycles) apart, so a
window's steering never starts before the previous one ends. An RTL
assertion in the conditioner checks that no macro is read and written in one
cycle.

Memory collars
--------------

Every macro stands behind the collar ``srp_ram_collar``. Its address, write
data and controls come from a register next to the macro pins, and the D
input of that register selects the BIST command when ``bist_mode`` is high.
The read data goes straight to the owner's first register. In BIST a read is
compared with the background word one cycle after the macro has clocked it,
and a mismatch sets a sticky fail bit. The collar instances are named
``u_ram_*`` and their macro ``g_ram.u_macro``, so the power map is
``u_ram_map.g_ram.u_macro`` and a tile's delay table
``u_ram_delay.g_ram.u_macro``.

Numerics
--------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Reason
   * - input sample
     - 16-bit signed I and Q
     - interface
   * - phase coefficient
     - 16-bit signed I and Q, identity (32767, 0)
     - full-range coefficient, rounded
   * - rotated sample
     - 33-bit signed I and Q
     - exact product of two 16-bit complex values
   * - CORDIC vector
     - 35-bit signed
     - the CORDIC gain of 1.65 on a magnitude below 2^32
   * - conditioned sample, phasor
     - 8-bit signed I and Q in [-127, 127]
     - symmetric table, so -128 never appears
   * - phase
     - 16-bit, a turn is 65,536
     - wraps by design
   * - product (one channel)
     - 17-bit signed
     - 2 x 127 x 127 < 2^15
   * - beam (32 channels)
     - 21-bit signed
     - 32 x 32,258 < 2^20
   * - beam power
     - 41-bit unsigned
     - sum of two squares
   * - accumulated power
     - 47-bit unsigned
     - 64 bins of growth
   * - power map entry
     - 32-bit unsigned
     - rounded, then saturated

These follow the rules of the reference documents. Registers are sized for
growth ("Fixed vs floating point representation", section "Fixed-point
representation introduction", and the thread "about negative in numeric_std
package"), the most negative code never appears, and coefficients are scaled
to full range and rounded ("Fixed-point representation of an FIR
coefficient").

Reset
-----

``rst_n`` goes through a two-flop synchronizer in the south band. The
synchronized reset closes ``in_ready`` and ``out_valid`` at once and then runs
through a fixed number of pipeline registers into the top's logic and into
each partition's ``rst`` pin, where it is registered again. On release the
ports open one cycle after the last of these registers has released, which
the interface document gives as edge 8. The minimum reset length of 4 cycles
covers the synchronizer (a pulse of two cycles always reaches its output)
with margin, and every register behind it then sees at least one cycle of
reset. No handshake outside the block is cleared, because both ports are
closed before the logic behind them is reset.

Clocks and modes
----------------

There is one clock, named ``clk`` at the port ``clk`` in every mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Period
     - What is timed
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
     - 889 ps
     - the data path and the functional memory paths
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 1
     - 889 ps
     - BIST command and compare paths at speed
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - 10 ns
     - scan shift

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``srp_clock_gate``,
with ``test_mode`` on the test enable.

Clock tree and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off applies 5% of OCV to the clock paths, late on the launch side and
early on the capture side, so every path across a level boundary pays about
10% of the insertion delay below the point where launch and capture clocks
part. The same 5% sets the largest skew allowed at the port registers (44.5
ps at 889 ps). A tree's spread of arrivals grows with its insertion delay, at
roughly 15% of it in our trees, so both limits ask for short trees. We aim at
about 300 ps at SS inside each partition. A path from one partition to the
next then loses about 0.1 x (300 + 2 x 60) = 42 ps to OCV below the top's
spine, which leaves most of the channel's 178 ps share for wire and skew.

Each partition's tree is built by the flow in five stages of buffers from
its clock pin, so that every register sees the same number of stages
whatever its clock gate:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Where
   * - root
     - ``BUFx24``
     - at the middle of the registers, which the wire from the clock pin
       reaches
   * - gate
     - the clock gates (``ICGx1``)
     - in a bank beside the root
   * - group
     - ``BUFx24``, one a gate, and one for the ungated registers on the root
     - beside its gate
   * - mid
     - ``BUFx24``, one for each cluster of up to 16 leaves
     - at its cluster's centre
   * - leaf
     - ``BUFx16f``, one for each cluster of up to 28 registers
     - at its cluster's centre

The clusters come from halving each group across its longer side until they
are small enough. A group of 32 registers then reaches them up to 65 ps
before the large groups, over its shorter wires, so it gets one delay buffer
in front of its group buffer for each 30 ps of the gap. The memories take
their clocks higher on the tree than their interface registers, as described
under "Budgets".

The port registers get branches of their own. Port budgets count from the
mean arrival at all registers, and sign-off times each corner in a session
of its own. An input path then meets hold at FF without buffers only when
its register is clocked about 20 ps before that corner's mean, while the port
skew limit holds every port register within 44.5 ps of the mean. The
branches of the tree do not keep one ratio between SS and FF, because a
clock gate's delay falls more from SS to FF than a buffer's and a wire's
delay not at all. In R8 the tile's port registers, balanced at SS, came
15 ps after the mean at FF, and each input took four hold buffers that
missed setup at SS. Every leaf that clocks a port register is therefore
moved to a port tap of its edge, a ``BUFx24`` beside the root. Each tap takes
``BUFx4`` delay buffers while its registers come more than 37 ps before the
mean at FF or more than 35 ps before it at SS, and the last one is then sized
to bring them nearest 25 ps before the mean at FF without passing 35 ps at
SS. The 35 ps leave 9 ps of the skew limit for the difference between the
tree's estimate and sign-off, which found the conditioner's east port
registers 49.4 ps before the mean at SS where the estimate gave 38.1 ps
(R9). Leaves behind a clock gate stay in their groups, since the tap would
bypass the gate. A trial with each tap at the middle of its leaves drew the
trunk out to both edges, and the conditioner's registers then spread 21 ps
further at FF after extraction.

The conditioner's west tap cannot reach the 25 ps at FF. Its leaf takes
about 70 ps at both corners, mostly wire, which does not slow down at SS as
the rest of the tree does, so its registers come after the mean at FF while
they are well before it at SS. Its inputs therefore take about three hold
buffers each (459 in R19).

.. list-table:: Port taps after the clock tree stage in R19 (placement parasitics, ps from the mean)
   :header-rows: 1

   * - Level
     - Tap
     - Registers
     - Delay buffers
     - SS
     - FF
   * - ``srp_tile``
     - west
     - 150
     - 2
     - -32.4
     - -12.4
   * - ``srp_tile``
     - east
     - 58
     - 3
     - -29.5
     - -16.2
   * - ``srp_cond``
     - west
     - 103
     - 1
     - -23.8
     - +4.0
   * - ``srp_cond``
     - east
     - 52
     - 2
     - -21.6
     - -7.7

In R19 the timing views put a partition's latest register about 300 ps after
its clock pin at SS and 180 ps at FF (292.0 and 175.0 ps in the tile, 306.5
and 187.9 ps in the conditioner), against 364 ps at SS for the tile in R4.
The partition note ("Partition abstracts and budgets", section "Clock")
gives every level's figures.

At the top, the spine in the south band carries the clock from the south pin
to each partition's clock pin and to the top's own regions. The top's
registers are balanced to the partitions' port registers, with which they
exchange data, so the top's insertion delay is the spine's delay to a
partition pin plus the partition's own. In R19 the top's sign-off put the
mean clock arrival at its registers 439.3 ps after the ``clk`` pin at SS,
and its SS view put the latest register at 450.1 ps.

Floorplan
---------

Planned size
~~~~~~~~~~~~

The planned size of each level is its synthesized netlist, in standard cells
at SS from the flow's synthesis report. The first two-lane synthesis (R15)
gave the figures below, and R16 and R19 synthesized the same RTL to the same
figures.

.. list-table:: Synthesis at two lanes (R15 to R19)
   :header-rows: 1

   * - Level
     - Standard cells
     - Cell area (um2)
     - Macros
     - Macro area (um2)
   * - ``srp_tile``
     - 26,067
     - 3,686.8
     - one ``fakeram_256x128`` (delay table)
     - 1,404.5
   * - ``srp_cond``
     - 21,167
     - 2,946.7
     - four ``fakeram_256x64`` (corner turn)
     - 2,809.0
   * - ``srp_top``, own logic
     - 5,645
     - 732.3
     - one ``fakeram7_256x32`` (power map)
     - 351.1
   * - block, with the tile four times
     - 131,080
     - 18,426.1
     - nine
     - 8,778.0

That is 4% above the requirements' estimate of about 126,000 cells as
placed. With the lane count the only size that the design leaves free, the
planned size of the block is this synthesis. The synthesis report also
counts the macros and the top's five partition instances as cells, which
gives the 26,068, 21,171 and 5,651 cells (131,094 in all) quoted for R15.

The split by unit below comes from ``make unit-cells``
(``scripts/unit_cells.tcl``) on the frozen RTL, in R16's build (R19 synthesized the same netlists). It
synthesizes a level as the flow does (same Liberty at SS, dont-use cells and
abc script) but keeps each unit apart so that every unit gets its own
statistics. The totals then come out 5.5% (tile), 5.8% (conditioner) and
1.8% (top) above the flat netlists, because abc maps the netlist differently
once the units are kept apart. On the four-lane tile, keeping a single unit
apart moved the total by 1,154 to 2,985 cells, so a unit's figure is good to
about 2,000 cells and the flat figures above are the sizes. The ring of 64
accumulators is now the largest unit of the tile.

.. list-table:: Two-lane levels by unit (``make unit-cells``, in R16's build)
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Area (um2)
   * - ``srp_tile``
     - ring of 64 accumulators
     - 6,580
     - 1,070.9
   * -
     - lanes (2, with 16 multiplies)
     - 6,912
     - 866.6
   * -
     - beam (adder tree and squares)
     - 4,579
     - 594.5
   * -
     - phasor generators (4)
     - 4,708
     - 548.9
   * -
     - samples (current and preload registers)
     - 2,510
     - 422.8
   * -
     - delay table collar
     - 602
     - 77.9
   * -
     - configuration and delay staging
     - 425
     - 64.3
   * -
     - sequencer
     - 360
     - 50.0
   * -
     - the rest (pin registers, chains, return slot, half-row select)
     - 813
     - 131.0
   * -
     - total with the units apart
     - 27,489
     - 3,827.0
   * - ``srp_cond``
     - CORDIC and phasor table
     - 8,448
     - 1,205.2
   * -
     - rotation
     - 8,402
     - 1,051.2
   * -
     - phase coefficients
     - 2,921
     - 493.1
   * -
     - corner-turn collars (4)
     - 1,288
     - 164.5
   * -
     - steering sequencer
     - 851
     - 140.9
   * -
     - corner-turn writer
     - 226
     - 29.2
   * -
     - the rest
     - 266
     - 40.7
   * -
     - total with the units apart
     - 22,402
     - 3,124.7
   * - ``srp_top``, own logic
     - peak search and divider
     - 2,722
     - 335.9
   * -
     - report formatter and queue
     - 1,620
     - 215.6
   * -
     - input buffer
     - 413
     - 58.7
   * -
     - stream checker
     - 388
     - 54.4
   * -
     - configuration decoder
     - 209
     - 28.5
   * -
     - power map collar
     - 192
     - 25.0
   * -
     - BIST controller
     - 110
     - 16.1
   * -
     - south band registers
     - 71
     - 11.7
   * -
     - reset synchronizer and pipeline
     - 17
     - 2.9
   * -
     - the rest
     - 4
     - 0.2
   * -
     - total with the units apart
     - 5,746
     - 748.9

RTL freeze
~~~~~~~~~~

The two-lane RTL is frozen at the RTL of commit ``8eb297f``, which R15, R16 and
R19 built, with the synthesis above and the outline below (a tile of
67.176 x 152.82 um, a conditioner of 75.654 x 152.82 um and a die of
402.30 x 160.92 um). An RTL change from here on needs a reason from a
report, a review finding or a failing test. Neither run showed a long path
or a structural miss in the RTL.

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The die is a 5:2 rectangle with the long side west to east, and it is sized
bottom up. Each partition's core starts at 52% utilization (its synthesized
cells and macros over its core area), and every partition is as tall as the
die allows above a south band of 5.83 um. The partitions stand in a row in the
order of the data flow, with plain channels of about 6 um between them.

.. code-block:: text

    north
    +------+--------+-------+-------+-------+-------+------+
    | top  | cond   | tile0 | tile1 | tile2 | tile3 | top  |
    | west |        |       |       |       |       | east |
    +------+--------+-------+-------+-------+-------+------+
    |        top south band (clock spine, reset, test)     |
    +------------------------------------------------------+
    south

.. figure:: ../runs/pictures/srp_top_final.png

   The two-lane block after routing (run R19), north up: the conditioner and
   the four tiles outlined in dark red between the top's west and east
   regions, the memories in blue and the power map in purple in the
   north-east corner, the keep-outs in yellow, the partitions' cells in grey
   and the top's own cells in green.

The outline is derived the same way at every lane count. Each partition's
core and each of the top's two regions start at 52% of what they hold,
every partition has the height of the tallest core that the 5:2 die allows
above the south band, and the die is exactly 2.5 times as wide as it is tall
to the 0.054 um site grid. The channels between the partitions are plain and
take whatever width the outline leaves, at most 12 um. The east region is
exactly as wide as the power map, so the map's 10 um keep-out on its pin
side lies wholly in the channel beside tile 3, where the top places no cells
anyway. That channel is therefore 10 um wide plus half the partition grid,
and the other five share the rest. The east region holds the map and the
logic below it.

The band is 5.832 um tall (21.6 rows), so that the partitions stand on the
0.576 um grid above it. Its horizontal tracks at the east end need that
height: a band of 17 rows, which its cells alone would allow, made global
placement diverge.

The flow works the outline out from the synthesized netlists and the
partitions' abstracts (``flow/scripts/floorplan.tcl`` and the top's level
file). Only the partitions' row count is set by hand, for each lane count in
``flow/levels/outline.tcl``: it is the smallest for which the five channels
west of the east region come out at least 6 um wide. At two lanes the
synthesis above gives these sizes.

.. list-table:: Two-lane outline (synthesis of R15 to R19)
   :header-rows: 1

   * - Region
     - Cells and macros (um2)
     - Core (um)
     - Die (um)
   * - ``srp_tile``
     - 3,686.8 + 1,404.5
     - 65.016 x 150.66 (1,204 sites, 558 rows)
     - 67.176 x 152.82
   * - ``srp_cond``
     - 2,946.7 + 4 x 702.2
     - 73.494 x 150.66 (1,361 sites, 558 rows)
     - 75.654 x 152.82
   * - top regions
     - 732.3 + 351.1 (power map)
     - 13.633 wide over 152.82 um: east 8.37, west 5.26
     -
   * - top
     - the above, the channels and the band
     - 588 rows, 7,410 sites
     - 402.30 x 160.92 (64,738 um2)

The flow plans channels of 6.372 um, and 10.288 um beside the east region.
With 556 rows they would be 5.9 um. Placed on the partition grid, R19's top
has channels of 6.14 to 6.55 um and 10.03 um beside the east region, top
regions of 5.24 um (west) and 8.37 um (east) that start at 52.1%, and a die
aspect ratio of exactly 2.5, as the floorplan check reports. The
conditioner's four macros no longer fit three in a column above its east
pins in a 150 um core, so bank 0's even macro stands on the south edge (see
below).

Every register that captures an input port or drives an output port is
placed next to its pin before global placement and held there through it, so
each path across a channel is register to register with wire only. The
registers are found by query (through repeaters from the pin, or through
one gate whose only load is the register). A register that both captures an
input and drives an output, as in the conditioner's configuration chain,
stays at its input pin, and its output crosses the partition through
buffers. The floorplan check fails when any of them is more than 10 um from
its pin. In R19 the farthest stood 5.7 um from its pin among the tile's 196,
5.5 um among the conditioner's 145 and 4.1 um among the top's 67.

Each macro stands flush with an edge of its core, its pins (all on its west
edge, on M4) facing the logic that uses them, with a 10 um halo on the pin
side. The tile's delay table stands in the north-east corner, so the phasor
generators pack against its read-data pins. The conditioner's bank 1 stands
along the north edge, its odd macro in the north-east corner and its even
macro west of it across a 14 um channel for the corner column's keep-out and
the collars. Bank 0's odd macro stands below the corner on the east edge and
its even macro on the south edge, under bank 1's even one and west of the
south pins. Every macro then lies on an edge, and the east edge stays clear
above the east pins. The power map stands in the north-east corner of the
top's east region. The peak search, the divider and the report formatter
then fill the region below it, next to tile 3's power return pins at the
foot of its east edge and to the report pins. With the power map on the band
(R8), its halo faced those pins, and the peak search was placed in the band
under tile 3, some 250 um of wire from the report formatter. Partition pins
are in fixed slots for every chain field, the same on the west and east
edges, so each ``_in`` pin faces its neighbour's ``_out`` pin straight
across the channel. The partitions' scan pins stand at the foot of their
west and east edges, just above the south band, and the top's ``scan_in``
and ``scan_out`` ports take the lowest slots of the west and east edges.
Each scan net then runs along the band, whose rows hold its repeaters, since
no cell of the top can stand over a partition or in a channel.

Budgets
-------

The clock period is 889 ps with 27 ps of setup uncertainty, so a register to
register path inside a level has 862 ps less the register's own clock to
output and setup. The locked port budgets of the top are 355 ps outside the
block on the west stream (input delay on ``in_*``, output delay on
``in_ready``) and 445 ps on the east stream. That leaves 507 ps inside the
block for an input path on the west side and 417 ps for an output path on the
east side, so both ends of each stream are registered right at the pins.

Flat timing counts the top's port budgets from the mean clock arrival at
every level's registers, and most of those are partition registers. That
mean lies some 20 to 30 ps after the top's own registers (30.6 ps at SS in
R19), because the top is balanced to the partitions' port registers, which
the port taps clock early. The top's own sign-off counts from its own mean,
so it gives an input path that much more than flat timing does. The top's
flow constraints therefore take the difference off every input budget.
Before the tree the flow estimates it from the partitions' timing views,
which give the mean arrival and count of all registers and of the port
registers, with the top's registers level with the port registers::

    margin = sum over partitions of n * (mean - port mean) / (all registers)

Once the tree is built, the clock tree stage measures it from the arrival at
each partition's clock pin and the top's own registers, keeps it in the
database and prints both figures. The ECO measures it once more on the
route stage's extraction and repairs against that figure, because the top's
own tree comes out earlier after extraction than on the estimate. In R19
the margin was 27.0 ps from the views, 15.3 ps on the tree and 25.3 ps
extracted. An output gains the same difference in flat timing and needs no
margin.

A partition gives 40% of the period to the logic inside it on each side of a
channel, so its port constraints are 60% (533 ps) outside. A path from a
register in one partition to a register in the next then has 356 ps inside
the two partitions together and 178 ps (20%) for the channel wire, the clock
skew between levels and OCV. With a register at every pin and buffers only
behind it, the inside part is a short wire and the budget is ample. In
``shift`` every port has 40% of the 10 ns period. Hold at the partition
boundaries has budgets of its own, derived in the partition note
("Partition abstracts and budgets", section "Hold budgets").

The fakerams have only a typical timing view, so they are derated by 10% in
sign-off. Their clock to output is 218 ps (240 ps derated) and they need
50 ps of hold on every input. The functional memory paths run from a register
right at the macro pins and end in a register at the read-data pins, so they
keep more than 50 ps of setup slack even with the BIST multiplexers in front
of the input registers. Each macro is clocked ahead of its interface
registers, which the write side's setup slack of about 400 ps allows, so
the hold requirement is met without some 900 hold buffers. The macro's
clock lead has a window at each corner. The write side's hold gives its
lower edge, and the read side's hold, at the capture registers next to the
read-data pins, its upper edge. Because the macro's one view gives the same
clock to output at every corner while the registers' clocks slow down at SS,
the write side binds at FF and the read side at SS. The clock tree stage
sets each macro's clock where the worst hold slack of the two sides, taken
over SS and FF, is level. It counts the read side 40 ps short at SS and
25 ps short at FF, because the extracted clock of a far macro came that much
earlier than the stage's estimate (R15). In R19 this put the leads at 24.5
to 67.7 ps at FF and 50.0 to 113.7 ps at SS, figures that rest on the
macros' typical view and are estimates.

Latency
-------

The latency from the transfer of a window's last sample to its report must be
the same for every window and at most 65,536 / ``LANES`` + 96 cycles, so the
96 cycles beyond steering are what the design may spend on conditioning, the
broadcast, the return chain and the report. The rows below follow the
schedule above, and only the steering row depends on the lane count. The
last row is an estimate, and the figure that counts is the one that the
testbench prints. It is the same for every window, 79 cycles beyond
steering and seven under the plan at both lane counts.

.. list-table::
   :header-rows: 1

   * - Step after the last sample is transferred
     - Two lanes
     - Four lanes
   * - skid buffer and stream checker to the conditioner's pins
     - 3
     - 3
   * - conditioner pipeline to the last corner-turn write, steering start,
       bin 0 reads and words, up to ``bc_start`` at tile 0's pins
     - 39
     - 39
   * - steering in tile 0, up to its last result on the return chain
       (``R + 63G = 4,096G + 14``)
     - 32,782
     - 16,398
   * - three hops of two cycles to tile 3's east pins
     - 6
     - 6
   * - power-map write, neighbour reads, divide and report
     - 24
     - 24
   * - total
     - 32,854
     - 16,470
   * - measured by the testbench
     - 32,847 (R19)
     - 16,463 (R14)
   * - limit
     - 32,864
     - 16,480

Four lanes
----------

``make LANES=4`` builds the same RTL with four lanes a tile, which was the
design of release 1.1 (commit ``851bc12``). Its last whole sign-off, run
R14, passed at every level and met flat timing in every mode. Its frozen
synthesis (the netlists of R4) has 37,316 standard cells (5,099.9 um2) in
the tile, 20,994 (2,930.2 um2) in the conditioner and 5,602 (730.5 um2) in
the top's own logic, so 175,860 cells with the four tiles. Almost all of the
difference from two lanes lies in the tile's lanes (13,840 cells) and phasor
generators (9,416 cells), which halve at two lanes.

The four-lane outline of R14 predates the outline rule above. Its die is
435.888 x 175.50 um (76,498 um2, 2.484 to 1), every partition core has 612
rows of 0.27 um (a tile of 77.76 x 167.40 um and a conditioner of
68.63 x 167.40 um), and the top's regions start at 38.5%. Under the present
rule, a floorplan of the four-lane top on release 1.1's partition abstracts
gave a die of 438.750 x 175.500 um at exactly 5:2, channels of 6.8 um and
regions at 52.0% (R15). Run R18 took the four-lane configuration through
the release flow to detailed routing at every level, with that die, its
regions at 52.0% and no overflow, but no sign-off run. CI runs the
four-lane lock, design and testbench.
