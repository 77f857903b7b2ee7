R19: release run of 2.0
=======================

R19 is the release run of 2.0: one ``make signoff RUN=R19`` from a clean
clone of commit ``860092c`` with an empty ``build/``, at the Makefile's
settings (7 threads a flow stage, the two partitions side by side, 5 jobs a
sign-off run). The clone lay beside the locked limits, so every sign-off run
also compared the lock. It ran from 02:52:08 to 04:22:04 UTC, 5,396 s
(90 minutes) in all, alone on the machine but for a few short reads.

Commit ``860092c`` holds every flow change of release 2.0: two lanes as the
default (``8029584``, which R17 ran), the power grid's repair of row pieces
that no strap reaches (R18) and the stage command prefix renamed so that
``RUN`` can name the run. The commits after it add documents, records and
the ``budgets`` target, which no step of ``make signoff`` runs.

.. list-table:: Time line
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - tile to GDS and views, conditioner beside it
     - 03:19:53
   * - whole sign-off runs of the conditioner and the tile
     - 03:31:12 and 03:33:45
   * - top to GDS and views
     - 03:41:26
   * - whole sign-off run of the top
     - 04:02:02
   * - the project's own checks on the final layouts
     - 04:22:01
   * - hand-off views and their check
     - 04:22:04

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS srp_cond: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS srp_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS srp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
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
   func   slow  hold        37.7 ps  met at u_cond/u_rotate.sample[29]$_DFF_P_/D
   func   fast  hold         7.9 ps  met at u_ram_map.g_ram.u_macro/wd_in[22]
   bist   slow  setup        8.8 ps  met at out_data[2]$_DFFE_PP_/D
   bist   fast  hold         7.9 ps  met at u_ram_map.g_ram.u_macro/wd_in[22]
   shift  slow  hold        45.6 ps  met at error_valid$_SDFF_PP0_/SI
   shift  fast  hold         7.9 ps  met at u_ram_map.g_ram.u_macro/wd_in[22]

The other own checks gave a skew between the clock levels of 46.7 ps at SS and 23.3 ps at FF,
an IR drop of 1.60% at worst (the conditioner under the top) summed across the levels, memory paths of at least
176.6 ps (the tile's read side), 16 chains of 25,792 flops that each shifted
128 bits without error, SLVT at 14.0% (tile), 13.8% (conditioner) and 16.1%
(top), and a passing four-state check and floorplan check at every level.

Against R17 and R16
-------------------

Every stage's database of every level, from the synthesized netlist to
``6_final.odb`` and ``6_final.def``, has the same md5 as R17's, and the GDS
files have the same md5 as R17's and R16's once the date stamps of their
library and structure records are zeroed. The final databases are therefore
those of R16, on which the closure was worked out, and of R17. Every figure
of the three whole runs equals R17's, except the run time of the RTL
simulation. The top's clock tree database, which differed from R16's in 3
bytes of one net's record, is the same in R17 and R19.

The hand-off's ``RECORD`` names R19, and every delivered file matches its
checksum in ``MANIFEST.md5``. The generated documents were written from
R19's layouts and views with ``make pin-order RUN=R19``,
``make insertion-delays RUN=R19`` and ``make budgets RUN=R19``, and the
layout picture with ``make picture LEVEL=srp_top STAGE=6_final``.
