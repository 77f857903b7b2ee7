BIST and scan
=============

All nine SRAMs are tested at speed by one March C- controller in the top's
west region, and every flip-flop but the two of the reset synchronizer sits
on one of 16 scan chains. The port behaviour of both is in the interface
document ("Mackenzie-SRP interface", sections "Memory BIST" and "Scan"). This
note describes how they are built and gives the figures of the current
layouts.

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
in the interface document (section "Reports"). The bits map to the instances
as follows.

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

The testbench measured the same 2,826 cycles (``FIGURE bist_cycles``, run
``test=bist`` of the top's sign-off run on the R14 layout), against the
specification's limit of 12,000. The figure is set by the RTL alone and does
not change with the layout. The same run planted a fault (bit 0 of word 77
stuck) in three sets of macro models, and each report named exactly those
macros (``fault_bits`` is a hexadecimal mask):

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

The ``bist`` mode is timed at 889 ps with ``bist_mode`` high. The top's
sign-off run on the R14 layout meets setup in ``bist`` as in ``func``, by
44.0 ps at SS.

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

.. list-table:: Chains of R14, every one shifted by ``scan_shift.py`` on the final netlists
   :header-rows: 1

   * - Top port bits
     - Passes
     - Flops a chain
     - At ``scan_out``
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - the top's own logic, chains 0 and 1
     - 505, 506
     - inverted, as sent
   * - ``scan_in[3:2]``, ``scan_out[3:2]``
     - ``u_cond``, its chains 0 and 1
     - 1,589, 1,590
     - inverted, as sent
   * - ``scan_in[4 + 3s + 2 : 4 + 3s]``, same bits of ``scan_out``
     - ``u_tile<s>``, its chains 0 to 2
     - 1,932, 1,933, 1,933
     - as sent, inverted, inverted

That is 16 chains and 27,382 flops, the longest 1,933 against the
specification's limit of 3,000. ``SDFHx1`` has only an inverted output, and
the next flop's SI takes it directly, so the data inverts at every flop. A
bit shifted in leaves ``scan_out`` after as many cycles as the chain has
flops, inverted when that number is odd.

Within a level, the stitching sorts the scan flops from south to north and
gives each chain a band of equal count. A chain then runs through its band
from west to east in columns 4 um wide, counted from the level's origin, up
the even columns and down the odd ones.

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
     - up to 100 MHz, 1,933 cycles to load the longest chain
   * - capture
     - 1
     - 0
     - 0
     - one cycle

A load shifts as many cycles as the longest chain, with each shorter chain's
pattern padded at its front. Unload overlaps the next load. The ``shift``
mode is timed at 10 ns with 40% of the period outside the block on every
port. In R14 the flat timing across the levels meets hold in ``shift`` by
13.3 ps at FF.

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
