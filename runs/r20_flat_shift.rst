R20: flat timing in scan shift with every register clocked
==========================================================

Flat timing in ``shift`` had timed only the registers on the ungated clock
and the memories. ``flat_load.tcl`` read the kit's cell Liberty unchanged
and then ``constraints/srp_top/shift.sdc``, which holds ``test_mode`` at 1.
``test_mode`` drives the SE pin of every ``ICGx1_ASAP7_75t_R``, and in the
kit the gate's CLK to GCLK fall arc carries the condition
``(ENA) + (!ENA * SE)``. With SE held at 1, OpenSTA passes no clock edge
through the gate, so every gated register was unclocked. Nothing into or
out of them was timed, and ``flat_timing.tcl`` judged only the worst path of
each corner and check, so it printed "met". Every worst flat ``shift`` path
of R19 ended on an ungated register or a memory pin.

The case on four cells (flop on ``clk``, ICG, flop on the gated clock, flop
on ``clk``), timed at FF with the kit's sequential library:

.. code-block:: text

   SE held at 1:   report_checks -path_delay min -to f2/D   No paths found.
                   check_setup -unconstrained_endpoints      f3/D
   SE held at 0:   f2/D hold slack 21.72 (MET)
   copy without the condition, SE held at 1:  f2/D hold slack 21.72 (MET)

Fix
---

``flat_load.tcl`` now reads each sequential library from a copy under
``build/checks/flat/lib`` in which the condition is taken off the
``combinational_fall`` arc of every ICG (ten cells a library). While SE is
0 the condition is ``ENA`` alone, which OpenSTA cannot decide, so ``func``
and ``bist`` are timed as before. The copy fails the check if the
condition is not found. ``flat_timing.tcl`` now also fails in any mode on a
register clock pin that no clock edge reaches and on any endpoint that
``check_setup`` reports as unconstrained.

The flow and the sign-off runs were not affected. The flow's SDC leaves the
test controls free, so its repair and the partitions' timing views had the
gates open, and sign-off removes the condition in its own copy of the
Liberty.

Before and after
----------------

Both columns are the stricter check on the same final layouts and sign-off
parasitics, rebuilt on this machine from ``a376125`` before R20.

.. list-table:: Flat ``shift`` (ps)
   :header-rows: 1

   * - Figure
     - Unchanged loader
     - Loader with the gates open
   * - unclocked register clock pins
     - 19,492 (``u_cond/phasor_sample[0]`` first)
     - none
   * - unconstrained endpoints
     - 34,877 (``scan_out[10]`` first)
     - none
   * - hold at FF
     - +7.9
     - +7.9
   * - hold at SS
     - +45.6
     - +37.7
   * - setup at SS (the ``rst_n`` bound)
     - +847.7
     - +847.7
   * - verdict
     - FAIL
     - met

The worst hold at FF is still at the power map's data input
(``u_ram_map.g_ram.u_macro/wd_in[22]``), and at SS it is now the
conditioner's rotator input, which is also the worst in ``func``. The
scan hops between the levels were read out of the same session with
``report_checks -through`` their pins, outside the check:

.. code-block:: text

   partition scan_out   fast  hold   109.6 ps  from u_tile3/u_ring.ring[0][1308]$_DFF_P_/QN to scan_out[13]
   partition scan_out   slow  hold   220.8 ps
   partition scan_in    fast  hold    27.0 ps  from scan_in[2] to u_cond/smp_bin_q[0]$_DFF_P_/SI
   partition scan_in    slow  hold    69.4 ps  from scan_in[3] to u_cond/u_ram_b0e.expected_q$_DFF_P_/SI

No repair was needed, so the layouts did not change.

R20
---

R20 is one ``make signoff RUN=R20`` from a clean clone of commit
``e7e263d`` with an empty ``build/``, beside the locked limits, at the
Makefile's settings. It took 5,614 s (94 minutes) and ended at 14:53 UTC.

.. list-table:: Time line (UTC, from the files' times)
   :header-rows: 1

   * - Step
     - Ended
   * - tile and conditioner to GDS and views
     - 13:49 and 13:51
   * - whole sign-off runs of the conditioner and the tile
     - 14:03 and 14:09
   * - top to GDS and views
     - 14:16
   * - whole sign-off run of the top
     - 14:38
   * - the project's own checks, then the hand-off and its check
     - 14:53

.. code-block:: text

   SIGNOFF PASS srp_cond: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS srp_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS srp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   shift  slow  setup      847.7 ps  met at u_reset.u_sync.first_stage$_DFF_P_/D
   shift  slow  hold        37.7 ps  met at u_cond/u_rotate.sample[29]$_DFF_P_/D
   shift  fast  hold         7.9 ps  met at u_ram_map.g_ram.u_macro/wd_in[22]
   shift unclocked: none
   shift unconstrained: none
   flat timing: passed
   final checks: all passed
   handoff: 40 files in build/handoff; sign-off verdicts: srp_top PASS, srp_cond PASS, srp_tile PASS
   handoff check: passed, flat timing reads the 9 delivered netlists and SPEF files

The ``func`` and ``bist`` lines, the clock levels (46.7 ps at SS, 23.3 ps at
FF), the memory paths, the chains and the IR drop equal R19's. The sign-off
runs wrote the same rows into ``runs/signoff.csv`` as R19's, the layout
picture of ``6_final`` has the same md5 as R19's, and the pin order,
insertion delays and budgets written from R20 differ from R19's only in
the run's name, so they were left as generated from R19. R19's databases
were not at hand to compare by checksum. The final databases of R20 have
the same md5 as those that the mended check was first tried on.
