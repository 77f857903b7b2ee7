R16: hold closure at two lanes
==============================

R16 takes the two-lane block of R15 (RTL of commit ``8eb297f``, unchanged)
through the flow again with the hold misses fixed at their causes. Every
level was rebuilt from its floorplan in ``build/lanes2/`` at 7 threads, and
each whole sign-off run started from the finished layout, at 4 jobs for the
partitions and 14 for the top. The flow is that of commit ``d81a883``. The
runs went stage by stage, not as one ``make signoff``.

Misses by class
---------------

R15's misses and thin paths fell into four classes. The table gives the
worst figure of each class at sign-off, or the hold buffers that the class
took, before and after.

.. list-table::
   :header-rows: 1

   * - Class
     - R15
     - R16
     - Fix
   * - memory read side
     - conditioner -8.9 ps at SS (31 endpoints), flat -3.9 ps
     - conditioner +25.9 ps at SS, flat +37.7 ps at SS
     - memory clock set by its hold window (G1)
   * - partition inputs
     - 480 hold buffers in the tile, 585 in the conditioner; the
       conditioner's route gate at -60 ps
     - 292 and 459; gate at -40 ps, global route at -7.0 ps
     - hold budgets on both sides of each boundary (G2)
   * - scan hops
     - 5,059 hold buffers in the tile, 4,265 in the conditioner, 396 at the
       top
     - 888, 90 and 113
     - chains by clock net, route margin 8 ps (G3)
   * - functional
     - 2,515 in the tile, 730 in the conditioner
     - 1,114 and 200
     - route margin 8 ps (G3)

Hold buffers were counted on each level's ``6_final.odb`` with
``scripts/hold_buffers.tcl``:

.. code-block:: text

   level      scan hop  input  output  memory  functional  total
   R15 tile      5,059    480       0       0       2,515  8,054
   R16 tile        888    292       0       0       1,114  2,294
   R15 cond      4,265    585       0      40         730  5,620
   R16 cond         90    459       0       0         200    749
   R15 top         396    133       0      41          29    599
   R16 top         113    115       0       0          47    275

With the tile counted four times, the block has 10,192 hold buffers against
38,435 in R15. The tile's cell area fell from 4,876.6 to 4,457.7 um2
and its wire from 123,632 to 111,260 um.

Memory clock windows
--------------------

The clock tree stage now sets each memory's clock where the worst hold slack
of its write side and of its read side, taken over SS and FF, is level. The
read side counts 40 ps less at SS and 25 ps less at FF, because R15's
extracted clock reached ``u_ram_b1e`` 38.5 ps earlier at SS and 24.0 ps at
FF than the stage's estimate, over a 133 um wire from the clock root to the
north-west macro. R15 held every memory 60 ps ahead at FF, which put
``u_ram_b1e`` 181 ps ahead at SS after extraction. From the conditioner's
``4_cts_memories.txt``:

.. code-block:: text

   memory    registers corner  lead  lowest highest  write  read buffers
   u_ram_b0e        74   slow 113.7    23.3   123.5  100.4  19.7       4
   u_ram_b0e        74   fast  67.7    50.8   158.3   26.9 100.6       4
   u_ram_b1e        74   slow  63.7   -40.9    91.5  114.7  37.7       4
   u_ram_b1e        74   fast  30.2    11.6   130.7   28.6 110.6       4

``lowest`` and ``highest`` are the window's edges with the 10 ps hold margin
kept, and ``read`` already has the allowance taken off. The write side binds
at FF and the read side at SS, as expected from the memories' single view.
The tile's delay table leads by 56.1 ps at FF and 89.0 ps at SS, and the
power map by 24.5 ps and 69.6 ps.

Hold budgets at the boundaries
------------------------------

Chain outputs now hold 30 ps past their mean clock arrival and chain inputs
count on 18 ps, as derived in ``doc/partitions.rst`` (Hold budgets). No
output needed a buffer for it. The conditioner's inputs still take about
three hold buffers each at FF, because its west port registers are clocked
some 40 ps after the budgets' reference register at FF, over a port leaf of
70 ps whose wire delay hardly changes between the corners. With the route
gate back at -40 ps the conditioner reached -7.0 ps at global route, where
R15 had -21.7 ps after repair.

Route margin and the ECO
------------------------

Away from the memories, R15's extracted hold fell at most 6.9 ps below the
repaired global-route estimate, so the route stage now repairs hold with
8 ps beyond the level's margin, not 15. The chains run through one clock
net after another within their bands, since a hop between two clock nets
crosses two branches of the tree (52 ps apart at FF on R15's worst tile hop).

Detailed routing then left the tile at -2.5 ps of hold at FF on one scan hop
between clock nets, and the conditioner at +0.8 ps. The ECO's held-wire
route left checker markers on its own nets (one in the tile, 21 in the
conditioner), and a second route of the marked nets in the same session
stopped the router, as did a whole new global and detailed route there:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net _01850_

The ECO now routes the marked nets again in a session of their own, up to
three times:

.. code-block:: text

   tile         ECO: 1 checker markers on routed nets
                ECO: 0 checker markers on routed nets after round 2
   conditioner  ECO: 21 checker markers on routed nets
                ECO: 3 checker markers on routed nets after round 2
                ECO: 0 checker markers on routed nets after round 3
   top          ECO: 10 checker markers on routed nets
                ECO: 4, 3 and 1 after rounds 2 to 4, dropped

The top's first ECO was dropped with one corner spacing marker left, off
the checker's tile edges. Its routed database then went to sign-off with
one pin over the slew limit (327 ps against 320 at ``_8981_/A1``, a BUFx3
in LVT driving 169 um of wire to the east region), which the dropped repair
would have buffered. The ECO now swaps the driver of such a net to a faster
flavour in place first, and that swap stands even where the routed repair
is dropped. The second top ECO kept the swap and closed its routes in three
rounds.

Flat timing on that top then missed setup by 2.6 ps at SS, from
``out_ready`` to ``out_data[60]``. Flat timing counts the top's inputs from
the mean clock arrival of every level's registers, 30.6 ps after the top's
own at SS, and the clock tree stage had measured 15.3 ps on its estimated
tree. The top's own tree came 31.8 ps earlier after extraction (469.2 ps
against 501.0 ps). The ECO now measures the margin again on the route
stage's extraction (25.3 ps) and repairs against it, and it swapped 14 cells
on those paths.

Sign-off
--------

Each level's last whole run, from its final layout:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Hold at SS
     - Port skew
     - IR drop
   * - ``srp_tile-lanes2``
     - SIGNOFF PASS
     - +27.7 ps
     - +8.6 ps
     - +43.6 ps
     - 40.4 ps
     - 0.53%
   * - ``srp_cond-lanes2``
     - SIGNOFF PASS
     - +14.9 ps
     - +8.7 ps
     - +25.9 ps
     - 25.7 ps
     - 0.75%
   * - ``srp_top-lanes2``
     - SIGNOFF PASS
     - +39.4 ps
     - +7.9 ps
     - +37.6 ps
     - 16.0 ps
     - 0.85%

.. code-block:: text

   SIGNOFF PASS srp_tile-lanes2: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS srp_cond-lanes2: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS srp_top-lanes2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's goals pass with the new die bound of the lock: the die is
64,738 um2, 661.9 um2 under the frozen outline's 65,400 um2. The window is
32,768 cycles, the latency 79 cycles beyond steering with a spread of 0, and
BIST takes 2,826 cycles. Mutants and coverage are as in R15 (tile 28 of 30
and 16 of 20, conditioner 27 and 18, top 29 and 19, 100% of lines and
branches at every level).

Each partition ran twice and the top three times before these verdicts:

- The tile's first run failed its ``sdc`` check alone, because the chain
  inputs' 18 ps hold budget also stands in ``shift``, where the sign-off
  configuration still allowed a ``-min`` of 0. It now allows 0.2% of
  10 ns.
- The conditioner's first run failed only on its pending row for hold at
  SS, which nothing failed under any more. The row is gone.
- The top's first run failed on one slew, and its second left flat timing
  2.6 ps short, both described above.

Flat timing and the project's checks
------------------------------------

``make final-checks LANES=2`` ran every project check on the final
layouts and the last sign-off runs' netlists and parasitics, and all
passed:

.. code-block:: text

   func   slow  setup        8.8 ps  met at out_data[2]$_DFFE_PP_/D
   func   slow  hold        37.7 ps  met at u_cond/u_rotate.sample[29]$_DFF_P_/D
   func   fast  hold         7.9 ps  met at u_ram_map.g_ram.u_macro/wd_in[22]
   shift  slow  hold        45.6 ps  met at error_valid$_SDFF_PP0_/SI
   shift  fast  hold         7.9 ps  met at u_ram_map.g_ram.u_macro/wd_in[22]
   skew between levels at slow: 46.7 ps, from top to u_tile1
   skew between levels at fast: 23.3 ps, from top to u_tile3
   srp_cond      0.85    0.75    1.60      (IR, top % + own % = sum %)
   final checks: all passed

``bist`` gives the same figures as ``func``. At FF the largest step of
mean clock arrival from a launching level to the next is 9.7 ps (tile 2 to
tile 3), inside the 20 ps that the hold budgets allow. The scan shift
simulation passes through all 16 chains (25,792 flops, longest 1,800), the
four-state reset check passes, the SRAM paths keep at least 176.6 ps (the
tile's read side), SLVT is at most 16.1% of a level's cells (the top), and
the floorplan checks of all three levels pass, with the same outline as
R15.

The first run of flat timing, on the top of R16b, gave setup -2.6 ps at
``out_data[60]`` and passed everything else.

Not run, and left
-----------------

- R16 ran stage by stage in the session's build, not as one ``make
  signoff LANES=2`` from a clean checkout. Release 2.0 takes that run.
- ``make handoff LANES=2`` was not run on R16's layouts, so the hand-off
  views, the pin order and the insertion delays in ``doc/`` are still
  those of earlier runs.
- The four-lane flow was not run past CI's placement of the tile.
- The tile's port skew (40.4 ps against 44.5, G4) was left as it is.
- The conditioner's chain inputs still take 459 hold buffers, about three
  each, because its west port registers are clocked late at FF against the
  reference register of the budgets.
- The ECO repeats the five lines of ``cts.tcl`` that measure the flat
  margin. ``clock.tcl`` is an input of every stage from the clock tree on,
  so moving them there would have rebuilt every level, and it waits for the
  next full build.
- Each change to ``eco.tcl`` ran the partitions' ECO stages again. They
  gave byte-identical databases (checked by ``md5sum``), so their finish
  stages, views and sign-off runs stood.
- Mutant survivors are as in R15 at every level (tile 2 and 4, conditioner 3
  and 2, top 1 and 1, all and control), and every level stays above its
  limits.
