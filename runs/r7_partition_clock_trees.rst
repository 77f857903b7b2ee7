R7: partition clock trees, port registers and the incremental ECO
==================================================================

R4 and R5 built the partitions' trees with the tree builder. Its H-tree under
every clock gate split down to 15 sinks a region, with a buffer at nearly
every level, and a tree of three levels above the gates fed them. Each stage
of ``BUFx12`` took 40 to 55 ps at SS, so a tile register saw eight or nine
stages:

.. code-block:: text

     2   18.45   82.75   36.21   36.21 ^ clk (in)
     1    4.66   19.28   58.14   94.35 ^ delaybuf_14_clk/Y (BUFx12_ASAP7_75t_R)
     1    8.22   21.92   39.32  133.67 ^ delaybuf_15_clk/Y (BUFx12_ASAP7_75t_R)
     2   17.61   33.14   48.57  182.24 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_R)
     2   13.85   29.35   48.89  231.13 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_R)
     4   18.74   36.57   53.10  284.23 ^ clkbuf_1_0_0_clk_regs/Y (BUFx12_ASAP7_75t_R)
     2    5.41   17.75   48.60  332.83 ^ clkbuf_3_0_0_clk_regs/Y (BUFx12_ASAP7_75t_R)
    11   24.62   42.69   49.15  381.98 ^ clkbuf_4_1__f_clk_regs/Y (BUFx12_ASAP7_75t_R)
     7    7.40   24.13   52.52  434.51 ^ clkbuf_leaf_10_clk_regs/Y (BUFx8_ASAP7_75t_R)

Two trials with the tree builder changed nothing. With the clock gates
gathered at the middle of the registers before the tree, the tile's mean
arrival was 449 ps at SS. With leaf clusters of 40 and a diameter of 80 um
as well, it was 450 ps. The levels come from the builder's own stop rule, so
the flow now builds the partitions' trees itself
(``flow/scripts/clock_tree.tcl``, specification "Clock tree and insertion
delay"): a root, the gates in a bank beside it, a group buffer behind each
gate and one on the trunk for the ungated registers, mid buffers and leaf
buffers.

What the first versions of it taught, each seen in a trial at the clock
tree stage on the R7 placements:

- A root at the clock pin drove the bank over 45 um of M5 with 130 ps of
  slew. The root now stands at the bank, and the pin's wire carries one
  input.
- Clusters limited only by count let one mid buffer of the conditioner's
  ungated registers drive 16 leaves across the partition, its farthest leaf
  80 ps after it. Clusters are now also held to 20 um (leaf) and 40 um (mid).
- The memories' clock buffers climbed onto the clock pin's net and carried
  their wires to it, which slowed every conditioner register by 60 ps. A
  memory now has its own buffer beside it and a tap buffer that climbs, and a
  second pass balances the leads once all hang on the tree.
- Port registers at the partition's edges sat on the farthest leaves, 40 ps
  after the mean at SS, so each conditioner input took six or seven hold
  buffers (about 230 ps at SS) and then missed setup by up to 31 ps. Their
  leaves now move to a port tap on the trunk, delayed to about 30 ps before
  the mean.
- Stacked delay buffers spread by legalization gave 16 to 40 ps each, so
  padding is set once from the tree as built.

.. list-table:: Clock at the registers after the tree stage (ps)
   :header-rows: 1

   * - Level
     - R5 mean SS / FF
     - R5 spread SS
     - R7 mean SS / FF
     - R7 spread SS
   * - ``srp_tile``
     - 422.7 / 222.5
     - 58.1
     - 326.7 / 184.9
     - 65.1
   * - ``srp_cond``
     - 349.5 / 184.5
     - 54.8
     - 328.2 / 180.9
     - 96.9

The conditioner's wide spread is its port registers, which the port tap
leaves up to 65 ps before the mean. No delay chain stands in front of the
ungated registers any more. The memories hold 50.4 to 63.9 ps of lead at FF.

Port registers
--------------

Every register that captures an input or drives an output is placed next to
its pin before global placement. The floorplan check found the farthest
5.7 um from its pin in the tile and 5.4 um in the conditioner, and it fails
R4's conditioner placement, where one stood 107.5 um away.

ECO
---

The ECO stage now holds every wire it does not need to change
(``flow/README``). Before this layout it was tried on copies of R5's routed
partitions: on the conditioner, 40 hold buffers and 14 resized cells routed
with no violation in 7 min 55 s, setup going from +0.01 to +10.27 ps at SS
and hold from -0.42 to +7.54 ps at FF. On R7 it ran on both partitions.

Every marker of sign-off's routing check on R7's partitions (37 on the tile,
196 of 203 on the conditioner) touched a net that the ECO had routed beside
held wires, and the DRC deck found the same corner-spacing faults
(``M3.S.6`` 79 times on the conditioner, which stock blocks do not have).
The router treats held wires as fixed special wiring and does not count its
spacing to them. Two changes followed for R8:

- The ECO stage runs the router's checker on its result and drops the change
  when a marker touches a net that it routed.
- The route stage repairs hold with 15 ps more than the level's margin,
  since extracted hold had come out 15 to 25 ps under the global-route
  estimate at FF, so that the routed database needs no ECO for hold.

In R8 the ECO's timing repair then stopped on both partitions with GRT-0703
(a global route from the database that misses a pin), and the stage now
drops the change in that case too. Both partitions therefore carry their
routed databases unchanged. The extra hold repair cost the tile its setup
margin.

.. list-table:: After routing, flow extraction (ps)
   :header-rows: 1

   * - Level
     - R7 route
     - R7 after the ECO
     - R8 route (final)
   * - ``srp_tile`` setup SS / hold FF
     - +31.1 / -3.6
     - +30.2 / +7.4
     - -12.2 / -0.5
   * - ``srp_cond`` setup SS / hold FF
     - +16.0 / -4.1
     - +13.2 / +6.5
     - +8.4 / +6.7

.. list-table:: Clock at the registers after routing, flow extraction (ps)
   :header-rows: 1

   * - Level
     - mean SS / FF
     - spread SS
   * - ``srp_tile``
     - 311.2 / 177.9
     - 59.5
   * - ``srp_cond``
     - 315.2 / 176.2
     - 99.3

Sign-off of R8
--------------

R8's layouts come from the flow of commit 3579734, built stage by stage in
the working build folder.

Whole runs of every level on R8's layouts, each recorded in
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN srp_tile (not signed off): 26 passed; open: slack
   SIGNOFF OPEN srp_cond (not signed off): 26 passed; open: clocks
   SIGNOFF OPEN srp_top (not signed off): 26 passed; open: slack, electrical, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R8
   * - tile setup at SS / hold at FF (ps)
     - +28.4 / +5.2
     - -15.0 / -0.5
   * - conditioner setup at SS / hold at FF (ps)
     - -14.2 / +3.7
     - +19.3 / +6.7
   * - top setup at SS / hold at FF (ps)
     - -24.6 / +4.4
     - -165.9 / +20.9
   * - port register skew at SS, tile / conditioner / top (ps, limit 44.5)
     - 35.0 / 61.4 / 50.6
     - 24.7 / 66.9 / 15.3
   * - slew, tile / top
     - 0.328 ns on one net / met
     - met / 0.80 ns on 19 pins
   * - static drop, tile / conditioner / top
     - 0.40% / 0.31% / 2.49%
     - 0.52% / 0.80% / 0.79%
   * - conditioner mutants, all / control
     - 24 / 18
     - 28 / 18
   * - power with the partitions
     - 141.0 mW
     - 137.4 mW

The project's own checks on R8 (``make final-checks``): four-state reset,
scan shift of every chain at every level, SRAM paths (worst 164.6 ps, out of
the tile's delay table), SLVT share (15.9% at most), IR summed over the
levels (1.59%) and the partitions' floorplan checks pass. The top's
floorplan check fails on its 38.5% start. Flat timing and the clock levels
stop on four mid buffers of the conditioner's tree that drive nothing (all
their leaves had moved to the port tap), whose outputs carry no parasitics.
The flow removes such buffers since. Both scripts were then run on a scratch
copy that sets those four drivers aside, for the figures only:

.. code-block:: text

   func   slow  setup     -165.9 ps  FAIL at u_report.queue_entry[1][41]$_DFFE_PP_/D
   func   fast  hold        -0.5 ps  FAIL at u_tile0/row_data[75]$_DFF_P_/SI
   shift  fast  hold        15.7 ps  met at u_cond/u_ram_b0e.g_ram.u_macro/wd_in[33]
   skew between levels at slow: 53.6 ps, from top to u_cond

.. list-table:: Clock at the registers of each level, flat (``clock_levels.tcl``)
   :header-rows: 1

   * - Corner
     - R4 level means
     - R8 level means
   * - SS
     - 527 to 608 ps, 80 ps apart
     - 445.6 to 499.2 ps, 53.6 ps apart
   * - FF
     - 251 to 289 ps
     - 223.9 to 244.9 ps, 21.0 ps apart

The tile's misses are two input paths of port registers that its tree
clocks about 50 ps ahead of the reference register, which the route stage's
extra hold repair then gave four hold buffers each. The conditioner's port
tap brings its ``cf_data_out`` registers 67 ps ahead of the port registers'
mean, over the 44.5 ps limit. The top's west-east nets cross the die in the
5.83 um south band, since the partitions take M1 to M6 and M7 runs
north-south, and the router lays them on M2 and M3, where one repeater's
wire took 393 ps. Those are the next work.

Not run: ``make signoff`` as one command. The flows and sign-off runs above
were run stage by stage on this commit's scripts, and the layouts were built
in the working build folder, not from a clean checkout.
