BIST and scan
=============

Memory BIST
-----------

All nine SRAMs are tested by one March C- controller in the top's west
region. It runs once after reset when ``bist_mode`` is high, and sends one
command a cycle (write or read, address, background bit) down the same
register chain as the broadcast. The command moves one partition a cycle,
so it reaches the conditioner first and the power map at the east end last.
Every compare is local to its macro, so these different delays do not
matter.

.. list-table::
   :header-rows: 1

   * - Element
     - Operations
     - Addresses
   * - M0
     - write 0
     - 0 to 255
   * - M1
     - read 0, write 1
     - 0 to 255
   * - M2
     - read 1, write 0
     - 0 to 255
   * - M3
     - read 0, write 1
     - 255 to 0
   * - M4
     - read 1, write 0
     - 255 to 0
   * - M5
     - read 0
     - 0 to 255

A background of 0 is the all-zero word and 1 the all-one word, at every width.
Each collar (``srp_ram_collar``) puts the command into the register in front
of its macro, compares the read data one cycle after the macro has clocked
the read, and keeps a sticky fail bit. The fail bits travel east on the
``bs_fail`` chain, each partition ORing its own bits in, and the top sends one
BIST status report on ``out_data`` once the last compare has reached it.

.. list-table:: Fail bits of the status report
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

The 2,560 operations take 2,560 cycles. With the reset pipeline, a settling
time of 256 cycles and the output registers, the status report comes 2,826
cycles after the reset release (testbench run ``test=bist``), against the
limit of 12,000. The testbench also plants a stuck bit in one or several
models (runs ``test=bist_fault``) and checks that exactly those macros are
reported. A BIST run leaves test backgrounds in the delay tables, so they
must be written again before use.

Scan
----

Every flip-flop but the two of the reset synchronizer is an ``SDFHx1`` scan
flop, with its SE pin on ``scan_en``. Clock gates have ``test_mode`` on their
test enable, so every gated register shifts with ``test_mode`` high. The
chains are stitched by placement, each through a band of its level from the
``scan_in`` pin on the west edge to the ``scan_out`` pin on the east edge, and
they enter and leave a partition only at its own scan ports.

.. list-table::
   :header-rows: 1

   * - Top chains
     - Partition chains
     - Flops a chain
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - the top's own logic
     - 505, 506
   * - ``scan_in[3:2]``, ``scan_out[3:2]``
     - ``u_cond`` chains 0 and 1
     - about 1,590
   * - ``scan_in[4+3s+2 : 4+3s]``, same bits of ``scan_out``
     - ``u_tile<s>`` chains 0 to 2
     - about 1,933

The figures are those of run R1. ``SDFHx1`` has only an inverted output, and
the next flop's SI takes that output directly, so the data inverts at every
flop along a chain: a bit shifted in arrives at ``scan_out`` inverted once for
every flop of the chain. Shift runs at 100 MHz with ``test_mode`` and
``scan_en`` high, and every scan port has 40% of the 10 ns period outside
the block.
