R2: first mutant runs
=====================

``signoff run signoff/<level>.toml --only mutants`` draws 30 mutants over all
of a level's modules and 20 more in its control logic, and runs the top-level
testbench on each. The bars are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - Level
     - First run, all
     - First run, control
     - After the new tests, all
     - After the new tests, control
   * - ``srp_top``
     - passed, 6 survivors
     - passed
     - 27 of 30
     - 19 of 20
   * - ``srp_tile``
     - passed, 8 survivors
     - passed
     - 28 of 30
     - 16 of 20
   * - ``srp_cond``
     - 22 of 30
     - passed
     - 24 of 30
     - passed

The figures after the new tests are those of a CI run on a clean clone.

Top
---

Two survivors of the top's first run were real gaps in the testbench. One
mutant held every input beat except the last sample until the spacing allowed
it. Every report stayed right, because the spacing rule already sets the rate
of back-to-back windows, so only the input ran slow. The other never counted
a lost error, and the errors case masks the lost-count bits where their
placement depends on timing. The testbench now fails when a sample in the
middle of a window waits more than eight cycles with no held beat ahead of
it, and when the errors found at the ports differ from the error reports plus
the lost counts. Both checks were seen to fail on a copy of the RTL with
the rule removed.

Conditioner
-----------

.. code-block:: text

   FAIL  mutants  1 of 2 items passed
     fail all: 73.333 % (at least 85), 22 of 30 caught

The survivors included the BIST compares of the conditioner's collars, the
background bit it forwards to the tiles, and the test pins of its clock gates.
The BIST fault run then planted a stuck-at-1 bit in tile 2 only. Two more
fault runs now plant faults in three macros each (``test=bist_fault``): the
conditioner's first and second banks, the power map and a second tile, one of
them stuck at 0, so that a background stuck at 0 is seen. The SRAM model
takes a list of instances and the stuck value. The clock gates' test pins are
held at 0 with ``scan_en`` in the ``[[inserted]]`` entry, as test inputs that
the functional comparison does not use. The reset case's window after a quiet
reset now also carries samples whose CORDIC vector reaches ``v = 0`` exactly
at steps 0 to 4, 12 and 13.

That gave 24 of 30, and the record then said that the six left changed
nothing a port can show. For four of them that was wrong. New samples in the
``config`` and ``reset`` cases (``tests/cases/gen_cases.py``) now catch them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Caught by
   * - CORDIC sign test at step 2 taking ``v = -1`` the other way
     - ``config``: channel 11 gets a small coefficient, and 49 of its bins get
       the smallest samples whose phasor changes when any step's sign test
       or its result moves by one or two units
   * - step 8, carry-in of the ``v`` adder inverted
     - ``config`` and ``reset``, the same samples
   * - step 9, bit 1 of the ``u`` adder's XOR mask
     - ``config``, the same samples
   * - bit 26 of the identity coefficient of channel 22
     - ``reset``: after the quiet reset, the last six bins of every channel
       carry samples within 1.4 units of a table boundary, whose phasor
       changes when any bit of the coefficient's magnitude is cleared

Each new sample set was seen to fail on a copy of the RTL with that mutant
applied by hand. The draw of the conditioner then caught 28 of 30 over all
modules and 18 of 20 in its control logic, so it passes. The tile stayed at
28 of 30 and 16 of 20, and the top rose to 29 of 30 and 19 of 20, and the
bench passed at every level.

Two survivors are left, and neither can be seen at the ports under the
interface's rules. The steering capture enable held at 1 reloads the bank-0
capture registers in cycles whose broadcast word is not valid, and every tile
ignores such words. Only a change of ``test_mode`` in mid-operation, which
the interface rules out, would expose it. The ``bist_mode`` term of one
collar's compare held at 1 changes only the sticky fail bit in functional
mode, and that bit is cleared by the reset that must come before any BIST
run, since ``bist_mode`` may change only while ``rst_n`` is low.
