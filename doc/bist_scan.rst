BIST and scan
=============

All nine SRAMs are tested at speed by one March C- controller in the top's
west region, and every flip-flop but the two of the reset synchronizer sits
on one of 16 scan chains. The port behaviour of both is in the interface
specification ("Mackenzie-SRP interface", sections "Memory BIST" and
"Scan"). This note describes how they are built and gives the figures of the
two-lane layouts of run R19, the release run of 2.0, whose final databases
are identical to those of the closure run R16.

Memory BIST
-----------

Running a test
~~~~~~~~~~~~~~

``bist_mode`` is set high while ``rst_n`` is low, with ``test_mode`` and
``scan_en`` low. The controller starts by itself once the reset pipeline has
released, and it runs once. While ``bist_mode`` is high ``in_ready`` stays
low, so no sample or configuration packet is taken. To go back to normal
operation, ``bist_mode`` is lowered during a reset. A run leaves test
backgrounds in the delay tables, so they must be written again before the
next window.

Commands
~~~~~~~~

The controller sends one command a cycle (valid, write or read, address,
background bit) down the ``bi_`` chain, the same register chain that carries
the broadcast. A command moves one partition a cycle, so it reaches the
conditioner first and the power map at the east end last. Every compare is
made next to its own macro, so these delays do not matter.

.. list-table::
   :header-rows: 1

   * - Element
     - Operations at each address
     - Addresses
     - Cycles
   * - M0
     - write 0
     - 0 to 255
     - 256
   * - M1
     - read 0, write 1
     - 0 to 255
     - 512
   * - M2
     - read 1, write 0
     - 0 to 255
     - 512
   * - M3
     - read 0, write 1
     - 255 to 0
     - 512
   * - M4
     - read 1, write 0
     - 255 to 0
     - 512
   * - M5
     - read 0
     - 0 to 255
     - 256
   * - settle
     - none
     -
     - 256

A background of 0 is the all-zero word and 1 the all-one word, at every
width. All nine macros have 256 words, so they run the same commands in
step. The settle element gives the last compares and the ``bs_fail`` chain
time to reach the east region before the status report is asked for. It is
far longer than the few register stages of those chains need.

Each macro receives the 2,560 operations (1,280 writes and 1,280 reads) in
as many consecutive cycles, one register stage later for each partition that
the command has passed. Counted in edges of ``clk`` from the release (see
"Cycle count"), a macro clocks its operations at these edges:

.. list-table:: Operations at each macro, from a simulation of the frozen RTL
   :header-rows: 1

   * - Macros
     - Operations
     - First
     - Last
   * - ``u_cond.u_ram_b0e``, ``u_ram_b0o``, ``u_ram_b1e``, ``u_ram_b1o``
     - 2,560 each
     - 11
     - 2,570
   * - ``u_tile<s>.u_ram_delay``
     - 2,560
     - 12 + s
     - 2,571 + s
   * - ``u_ram_map``
     - 2,560
     - 16
     - 2,575

The power map's last read is compared at edge 2,576, some 250 cycles before
the status request.

Compare and verdict
~~~~~~~~~~~~~~~~~~~

With ``bist_mode`` high, the collar (``srp_ram_collar``) puts the command
into the register in front of its macro. One cycle after the macro has
clocked a read, the collar compares the whole read word with the background
and sets a sticky fail bit on any difference. Each macro's verdict is its own
bit: 1 if any read of any word differed in any bit, 0 if every read matched.
A fault in one macro never sets another macro's bit. The fail bits travel
east on the ``bs_fail`` chain, each partition ORing its own bits in, and the
power map's bit is added in the east region.

Status report
~~~~~~~~~~~~~

The top sends exactly one BIST status report (kind 11) per run. Its format is
in the interface specification (section "Reports"). The bits map to the
instances as follows.

.. list-table::
   :header-rows: 1

   * - Bit
     - Macro
     - Instance
   * - 0
     - corner turn, first bank, even channels
     - ``u_cond.u_ram_b0e``
   * - 1
     - corner turn, first bank, odd channels
     - ``u_cond.u_ram_b0o``
   * - 2
     - corner turn, second bank, even channels
     - ``u_cond.u_ram_b1e``
   * - 3
     - corner turn, second bank, odd channels
     - ``u_cond.u_ram_b1o``
   * - 4 to 7
     - delay table of wave speed 0 to 3
     - ``u_tile0.u_ram_delay`` to ``u_tile3.u_ram_delay``
   * - 8
     - power map
     - ``u_ram_map``

No window or error report can meet the status report, because nothing is
taken at the west port during a run. If ``out_ready`` is low when the report
is due, it waits on ``out_data`` with ``out_valid`` high until it is taken.

Cycle count
~~~~~~~~~~~

Counted from edge 0 of the release (the first rising edge at which ``rst_n``
is sampled high), the controller starts once the reset pipeline has
released:

.. code-block:: text

   first command registered       edge 8
   last of 2,560 operations       edge 2,567
   status request, after settle   edge 2,823
   south band register            edge 2,824
   out_valid register             edge 2,825
   out_valid first sampled high   edge 2,826

The testbench measured the same 2,826 cycles (``FIGURE bist_cycles``, test
``test=bist`` of the top's sign-off run of R19), against the specification's
limit of 12,000. The gate-level simulation of R19's final netlist in the same
run gave 2,826 as well. The figure is set by the RTL alone and changes
neither with the layout nor with the lane count. The same run planted a
fault (bit 0 of word 77 stuck) in three sets of macro models, and each
report named exactly those macros (``fault_bits`` is a hexadecimal mask):

.. list-table::
   :header-rows: 1

   * - Run
     - Faulty macros
     - Fail bits reported
   * - ``test=bist``
     - none
     - 0x000
   * - ``test=bist_fault``, ``fault_bit=6``
     - ``tile2``
     - 0x040
   * - ``test=bist_fault``, ``fault_bits=26``, stuck at 0
     - ``tile1``, ``uramb0o``, ``uramb1e``
     - 0x026
   * - ``test=bist_fault``, ``fault_bits=109``
     - ``uramb0e``, ``uramb1o``, ``urammap``
     - 0x109

The bench passes a fault run only if the report's fail bits equal the mask,
and each of the three runs passed, in RTL and at gate level.

Timing at speed
~~~~~~~~~~~~~~~

The ``bist`` mode is timed at 889 ps with ``bist_mode`` high. Every level of
R19 meets it with the same figures as ``func``, because the worst paths of
both modes are the same:

.. list-table:: ``bist`` mode in R19's sign-off runs (ps)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Hold at SS
   * - ``srp_top``
     - +39.4
     - +7.9
     - +37.6
   * - ``srp_cond``
     - +14.9
     - +8.7
     - +25.9
   * - ``srp_tile``
     - +27.7
     - +8.6
     - +43.6
   * - flat, across the levels
     - +8.8
     - +7.9
     - +37.7

The paths through the memories are estimates, because the macros have only
a typical timing view. Timed in ``bist`` at SS on each level's final layout
and sign-off parasitics, the tightest path out of every macro is the read
word into its collar's compare and fail bit:

.. list-table:: Setup slack of the memory paths in ``bist`` at SS, R19 (ps, estimates)
   :header-rows: 1

   * - Macro
     - Into the macro
     - Out of the macro
   * - ``u_ram_b0e``, ``u_ram_b0o``, ``u_ram_b1e``, ``u_ram_b1o``
     - 410.3, 443.0, 340.9, 358.2
     - 292.0, 243.7, 290.5, 227.9
   * - ``u_ram_delay`` (each tile)
     - 514.7
     - 176.6
   * - ``u_ram_map``
     - 321.5
     - 325.4

Scan
----

Scan flops and clocks
~~~~~~~~~~~~~~~~~~~~~

The floorplan stage replaces every flop by ``SDFHx1`` with its SE pin on
``scan_en``. The two flops of the reset synchronizer (``u_reset.u_sync``)
stay plain and are on no chain. Every clock gate has ``test_mode`` on its
test enable, so every gated register is clocked while ``test_mode`` is high.
Every reset in the block is synchronous and SE selects the scan input ahead
of it, so ``rst_n`` has no effect on the shift.

Chains
~~~~~~

Each partition's chains are stitched by its own place stage, so a top chain
passes either the top's own logic or exactly one partition chain. The top's
net from ``scan_in`` runs along the south band to the partition's scan pin
at the foot of its west edge, and from the pin at the foot of its east edge
on to ``scan_out``, with repeaters only.

.. list-table:: Chains of R19, every one shifted in simulation of the final netlists
   :header-rows: 1

   * - Top port bits
     - Passes
     - Flops a chain
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - the top's own logic, chains 0 and 1
     - 506, 506
   * - ``scan_in[3:2]``, ``scan_out[3:2]``
     - ``u_cond``, its chains 0 and 1
     - 1,590, 1,590
   * - ``scan_in[4 + 3s + 2 : 4 + 3s]``, same bits of ``scan_out``
     - ``u_tile<s>``, its chains 0 to 2
     - 1,800, 1,800, 1,800

That is 16 chains and 25,792 flops, the longest 1,800 against the
specification's limit of 3,000. ``SDFHx1`` has only an inverted output, and
the next flop's SI takes it directly, so the data inverts at every flop. A
bit shifted in leaves ``scan_out`` after as many cycles as the chain has
flops, inverted when that number is odd. Every chain of R19 has an even
length, so every bit leaves as it was sent.

Within a level, the stitching sorts the scan flops from south to north after
global placement and gives each chain a band of equal count. In its band a
chain runs through the flops of one clock net (a clock gate's output or the
ungated clock) after another, each from west to east in columns 4 um wide,
counted from the level's origin, up the even columns and down the odd ones.
A hop between two clock nets crosses two branches of the tree and takes hold
buffers at FF, so the chains keep such hops few. R19 has 888 hold buffers on
scan hops in each tile, 90 in the conditioner and 113 in the top.

The lengths and the order change with every placement. The place stage
(``flow/scripts/scan_stitch.tcl``) writes each chain's length and its first
and last flop into ``build/<level>/reports/scan_chains.txt``, and
``scripts/checks/scan_shift.py`` measures the lengths on a netlist and
checks that 128 bits pass every chain unchanged apart from the inversion.

Shift and capture
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - Clock
   * - shift
     - 1
     - 1
     - 0
     - up to 100 MHz, 1,800 cycles to load the longest chain
   * - capture
     - 1
     - 0
     - 0
     - one cycle

A load shifts as many cycles as the longest chain, with each shorter chain's
pattern padded at its front. Unload overlaps the next load. The ``shift``
mode is timed at 10 ns with 40% of the period outside the block on every
port. Setup has ample room at that period. Hold is the same as in ``func``
at every level, because the worst hold path at each corner is the same in
both modes, a functional path into a flop's D input or into a memory, and
no scan hop comes closer:

.. list-table:: ``shift`` mode in R20 (ps)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Hold at SS
   * - ``srp_top``
     - +4,853.7
     - +7.9
     - +37.6
   * - ``srp_cond``
     - +5,482.6
     - +8.7
     - +25.9
   * - ``srp_tile``
     - +5,112.4
     - +8.6
     - +43.6
   * - flat, across the levels
     - +847.7
     - +7.9
     - +37.7

The figures of each level are from its sign-off run, and the top's setup is
that of its clock group (the ``rst_n`` bound has +847.7 ps in every mode).
The flat setup figure is that bound. Flat timing clocks every register in
``shift``, the gated ones too, because it reads the kit's clock gates
without the arc condition that stops the clock while their test enable is
high. Its worst hold at FF is at a data input of the power map
(``u_ram_map.g_ram.u_macro/wd_in[22]``), as in ``func``, and so rests on the
memory's typical hold figure. The scan hops between the levels have
+27.0 ps at FF into a partition's ``scan_in`` and +109.6 ps out of a
partition's ``scan_out``.

Limits of the scan test
~~~~~~~~~~~~~~~~~~~~~~~

- The macros have no bypass. Their input registers are scan flops, so the
  macros are read and written with whatever passes those registers during a
  shift, and the registers behind the read data capture the macro's output.
  The delay tables must be written again after a scan test, and the logic
  right behind a macro is tested only as far as the macro's output can be
  predicted.
- The capture cycle (``test_mode`` 1, ``scan_en`` 0) is not a timed mode. Its
  paths are the functional ones, which ``func`` times for hold and setup at
  889 ps, so a capture at the shift clock is covered but one at speed is
  not.
- No pattern generation or fault coverage figure exists for the chains. Only
  the shift itself has been checked.
