R14: flat timing at the top's inputs
====================================

In R13 every level ended SIGNOFF PASS, but flat timing across the levels
missed setup by 10.5 ps in ``func`` and ``bist``, from ``out_ready`` to
``u_report.error_detail[17]``. The top's own sign-off met the same path by
8.7 ps. Both count the port budgets from the mean clock arrival at the
registers, but flat timing takes the mean over every level's registers, and
its reference register comes 19.2 ps later at SS than the top's:

.. code-block:: text

   top's own sign-off (ns)
                    0.0258    0.0019    0.4606 ^ u_peak.u_divider.remainder[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.4450    0.9056 v input external delay
                                        0.0087   slack (MET)
   flat timing (ps)
                13.4    0.3  479.8 ^ u_cond/u_steer.g_capture[1].odd[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      445.0  924.8 v input external delay
                             -10.5   slack (VIOLATED)

Most registers belong to the partitions, whose means lay 40 ps (tile) and
66 ps (conditioner) after their port registers in R13. The top is balanced
to the port registers, with which it exchanges data, so it stays earlier
than the flat mean by design. Only the inputs lose by it: an output's required time
moves later by the same amount.

The trials below ran in one clone on R13's partitions, the top rebuilt each
time, and were judged by the top's sign-off groups ``parasitics``,
``slack``, ``clocks``, ``electrical`` and ``sdc`` and by
``scripts/checks/flat_timing.tcl``.

R14a: a flow margin on the top's inputs
---------------------------------------

The top's flow constraints take 25 ps off the budget of every input (the
west stream and ``out_ready``), the 19.2 ps and a few for the tree's spread
between runs. Sign-off's constraints stay as they were. The top's flow met
the tighter budget (+16.5 ps at SS after routing), and the out_ready paths
then met flat timing by 24.9 ps. Two other misses came out of the new
placement:

.. code-block:: text

   fail slew/func/TT: 63.606 ps (at most 60), u_ram_map.data_q[4]$_DFF_P_/CLK; 11 of 1013 pins over
   func   slow  setup      -90.9 ps  FAIL at u_tile3/g_lane[1].u_lane.g_channel[0].x_i[7]$_DFF_P_/SI

The registers that drive the power map formed one clock group along the
macro's 70 um pin edge, and the tree builder gave it four buffers whose
leaves each drove sinks up to 70 um apart. The 30 um cluster limit did not
act on a group of that size.

The flat miss is on ``scan_in[15]``, whose net runs from the west edge to
tile 3. Repair left its last BUFx12 some 300 um short of the tile, and the
wire's slew at the tile's pin was 555 ps. The timing view gives its pins no
slew limit, so neither repair nor the top's electrical check saw it, and the
top's own sign-off met the path by 40.2 ps through the view's setup arc. In
flat timing the tile's input buffers took 299 ps behind that slew.

R14b and R14c
-------------

R14b cut the power map's drivers into slabs of 42 um, as the regions are,
each with its own tap. Rebuilt from the clock tree on R14a's placement, the
top's clock pins saw at most 40.6 ps of slew at TT.

R14c gave every partition view the kit's slew limit of 320 ps as its
``default_max_transition``, since each partition input meets a kit buffer
first. The top then repaired the slew at the partition pins, and was
rebuilt from its floorplan:

.. list-table:: The top's trials, own sign-off and flat timing
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Clock pin slew at TT (ps)
     - ``scan_in[15]`` setup (ps)
     - Flat setup (ps)
     - Flat hold (ps)
   * - R13
     - +8.7
     - +13.3
     - 57.8
     - (not read)
     - -10.5
     - +3.5
   * - R14a
     - +40.2
     - +9.3
     - 63.6
     - +40.2
     - -90.9
     - +3.5
   * - R14b
     - +36.4
     - +9.8
     - 40.6
     - (not read)
     - (not run)
     - (not run)
   * - R14c
     - +44.0
     - +8.7
     - 41.7
     - +195.9
     - +16.6
     - +3.5

Flat timing on R14c passed in every mode:

.. code-block:: text

   func   slow  setup       16.6 ps  met at u_tile2/bc_data_out[24]$_DFF_P_/SI
   func   fast  hold         3.5 ps  met at u_tile1/row_data[116]$_DFF_P_/SI
   shift  fast  hold        13.3 ps  met at u_report.chain_fail_q[2]$_DFF_P_/D
   flat timing: passed

The three changes went into one commit, and R14 checked them with a whole
``make signoff`` from a clean checkout.

R14
---

R14 is one ``make signoff`` of commit 851bc12 (release 1.1) in a fresh clone
beside the specification's lock, with an empty ``build/``. It took 95
minutes. The partitions' final layouts are the same files as R13's, since
their flow did not change, and the top's is the same as R14c's. Every level
ends SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS srp_cond: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS srp_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS srp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: R14, sign-off of each level
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Port skew (ps)
     - IR drop
   * - ``srp_tile``
     - +8.9
     - +3.5
     - 29.1
     - 0.56%
   * - ``srp_cond``
     - +9.1
     - +14.6
     - 43.1
     - 0.77%
   * - ``srp_top``
     - +44.0
     - +8.7
     - 10.2
     - 0.79%

The top's clock pins see at most 41.7 ps of slew at TT. Its worst hold,
+8.7 ps from ``in_bin[1]`` to ``u_input.spare_beat[9]``, is 4.6 ps less than
R13's. Every final check passes but the top's regions, which start at
38.5% as in every run since R6:

.. code-block:: text

   func   slow  setup       16.6 ps  met at u_tile2/bc_data_out[24]$_DFF_P_/SI
   func   fast  hold         3.5 ps  met at u_tile1/row_data[116]$_DFF_P_/SI
   shift  fast  hold        13.3 ps  met at u_report.chain_fail_q[2]$_DFF_P_/D
   flat timing: passed
   skew between levels at slow: 51.2 ps, from top to u_cond
   clock levels: passed
   ir sum: passed
   final checks failed:
     LEVEL=srp_top openroad -exit -no_init scripts/check_floorplan.tcl
   handoff check: passed, flat timing reads the 9 delivered netlists and SPEF files

The skew between levels grew from 41.4 ps to 51.2 ps at SS, against the
check's 177.8 ps. The spine's target at global route rose from 478.3 to
482.7 ps, and the conditioner's mean came out 13.6 ps later than in R13
(514.5 ps) where the top's moved 3.8 ps (463.3 ps). Which tap set the new
target was not traced. The power map's write paths keep 324.5 ps of
setup slack (354.5 ps in R13). ``runs/signoff.csv`` holds R14's figures.

Not run: a trial of the flow margin at other values, and flat timing on
R14b.
