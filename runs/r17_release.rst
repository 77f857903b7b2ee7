R17: first clean run of the two-lane default
============================================

R17 was the first release run of 2.0: one ``make signoff`` from a clean
clone of commit ``8029584``, in which two lanes had just become the default,
with an empty ``build/``. Two flow files changed after it (see "After R17"),
so the release run proper is R19, on the final flow, which gave the same
layouts again. It ran at the Makefile's settings (7 threads a flow stage,
the two partitions side by side, 5 jobs a sign-off run) from 01:06:41 to
02:35:03 UTC, 5,302 s (88 minutes) in all, and the machine also ran the four-lane
run R18 and a CI check at a lower priority in that time.

.. list-table:: Time line
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - tile to GDS and views, conditioner beside it
     - 01:37:46
   * - whole sign-off runs of the conditioner and the tile
     - 01:48:41 and 01:51:10
   * - top to GDS and views
     - 01:58:28
   * - whole sign-off run of the top
     - 02:17:43
   * - the project's own checks on the final layouts
     - 02:35:00
   * - hand-off views and their check
     - 02:35:03

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS srp_cond: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS srp_tile: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS srp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat timing: passed
   final checks: all passed
   handoff: 40 files in build/handoff; sign-off verdicts: srp_top PASS, srp_cond PASS, srp_tile PASS
   handoff check: passed, flat timing reads the 9 delivered netlists and SPEF files

.. list-table:: Whole sign-off runs (ps)
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Hold at SS
     - Port skew
     - IR drop
   * - ``srp_tile``
     - PASS
     - +27.7
     - +8.6
     - +43.6
     - 40.4
     - 0.53%
   * - ``srp_cond``
     - PASS
     - +14.9
     - +8.7
     - +25.9
     - 25.7
     - 0.75%
   * - ``srp_top``
     - PASS
     - +39.4
     - +7.9
     - +37.6
     - 16.0
     - 0.85%

Flat timing met every mode:

.. code-block:: text

   func   slow  setup        8.8 ps  met at out_data[2]$_DFFE_PP_/D
   func   fast  hold         7.9 ps  met at u_ram_map.g_ram.u_macro/wd_in[22]
   bist   slow  setup        8.8 ps  met at out_data[2]$_DFFE_PP_/D
   shift  slow  hold        45.6 ps  met at error_valid$_SDFF_PP0_/SI
   shift  fast  hold         7.9 ps  met at u_ram_map.g_ram.u_macro/wd_in[22]

The other own checks gave a skew between the clock levels of 46.7 ps at SS and 23.3 ps at FF, an IR drop of 1.60% at worst (the conditioner under the top) summed
across the levels, memory paths of at least 176.6 ps (the tile's read side),
16 chains of 25,792 flops that each shifted 128 bits without error, SLVT at
14.0% (tile), 13.8% (conditioner) and 16.1% (top), and a passing four-state
check and floorplan check at every level.

Against the closure run
-----------------------

R17 gave the same layouts as R16, which ran stage by stage in a working
build under ``build/lanes2/`` with the RTL define of the two-lane build. Every
stage's database of the tile and the conditioner, from the synthesized
netlist to ``6_final.odb`` and ``6_final.def``, has the same md5 as R16's,
and so do the top's netlist, its grid, placement, routed, ECO and final
databases. The top's clock tree database differs from R16's in 3 bytes of
one net's record (``input1403``), which the route stage does not carry into
its result. The GDS files differ only in the date stamps of their library
and structure records: with those zeroed, the three files have the same md5
as R16's. Every figure of the three whole runs equals R16's, except the run
time of the RTL simulation.

The sign-off runs of R17 report the lock as not applicable, because the clean
clone did not lie beside the locked limits. ``signoff lock`` in the working
checkout of the same commit reported ``LOCK PASS`` (0 of 3 locked files
missing or changed).

After R17
---------

The commits after ``8029584`` change documents, records, the power grid
stage and the flow's make file. The power grid now removes row pieces whose
rails reach no strap and draws the grid again (R18). Run on R17's
floorplans of all three levels with the new script, the grid stage wrote
databases with the same md5 as R17's. R19 then ran the whole release on the
final flow.

The hand-off's ``RECORD`` names no run, because ``make signoff`` was
started without ``RUN``. Given on the command line, ``RUN`` then also
replaced the flow's own stage command prefix of the same name, so the next
try (R19) stopped in synthesis with ``/bin/sh: 1: R19: not found``. The
prefix is now ``STAGE_ENV``. The generated documents were first written
from R17's layouts and then again from R19's, which are the same.
