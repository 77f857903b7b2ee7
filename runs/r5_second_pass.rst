R5: trimmed clock trees, ECO stage and a second whole run
==========================================================

R4 left the conditioner's ungated registers 78 ps after its gated ones and
the tile with one net over the slew limit. This pass changes only the
partitions' clock trees and adds the ECO stage, then rebuilds both
partitions from the tree on and the top against their new views.

Changes
-------

- **Ungated registers.** The tree builder's latency balancing puts a chain of
  ``delaybuf`` cells in front of the registers outside the clock gates
  (``clk_regs``). Once the memories hung on the tree, the chain left them late
  at SS, and the clock stage now takes buffers off its end while that brings
  the two groups closer:

  .. code-block:: text

     srp_cond  ungated registers 82.3 ps after the gated ones at the slow corner
               removed delaybuf_7_clk
               ungated registers 36.4 ps after the gated ones at the slow corner
               removed delaybuf_6_clk
               ungated registers 17.7 ps after the gated ones at the slow corner
     srp_tile  ungated registers 37.8 ps after the gated ones at the slow corner
               removed delaybuf_16_clk
               ungated registers 9.7 ps after the gated ones at the slow corner

  An earlier trial that gave the tree builder half its delay chain
  (``-delay_buffer_derate 0.5``) changed nothing, because the chain comes
  from its latency balancing across the clock gates.
- **ECO stage.** ``eco.tcl`` runs between routing and finishing on the route
  stage's extracted parasitics, and repairs where setup misses, hold is under
  5 ps or a slew or capacitance limit is broken.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, stage (flow's figures on its own extraction)
     - Setup WNS at SS
     - Hold WNS at FF
     - Router violations
   * - tile, routed (R4)
     - +28.4 ps
     - +5.2 ps
     - 0
   * - tile, routed (R5)
     - +23.1 ps
     - +1.4 ps
     - 0
   * - tile, ECO (R5)
     -
     -
     - 169, stage stopped
   * - conditioner, routed (R4)
     - -14.2 ps
     - +3.7 ps
     - 0
   * - conditioner, routed (R5)
     - +0.0 ps
     - -0.4 ps
     - 0
   * - conditioner, ECO (R5)
     -
     -
     - about 790, stopped by hand

The trim gave the conditioner its setup back (R4's -14.2 ps came from the
input paths that hold repair had padded against the late input registers).

The ECO stage then failed on both partitions. On the tile, repair added one
buffer for the slew limit and four hold buffers, and the router rerouted the
whole die. It stopped on a net that repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin row_data\[54\]$_DFF_P_/SI does not have access point
   ECO: no access point on _02622_, its wire is removed
   [INFO DRT-0199]   Number of violations = 169.
   Error: eco.tcl, 276 169 routing violations, see build/srp_tile/reports/5_eco_drc.rpt

On the conditioner, 14 hold buffers led to the same error on net
``_03653_``, and the second route stood at about 790 violations after four
iterations when it was stopped. A detailed route after an ECO here costs as
much as the route stage itself (about 35 minutes for the tile) and did not
converge, so the ECO stage now drops a change that does not route clean and
writes the routed database unchanged, with ``5_eco_failed.txt`` beside it.

What follows
------------

Neither partition was finished in this pass, so R4's layouts, views and
sign-off runs stand. The next pass finishes both partitions from the R5
routes (the ECO stage falls back to them), gives the ECO route a way to keep
the untouched nets' wires, and rebuilds the top against the new views.

Not run: the finish, views and sign-off of any level after R4.

