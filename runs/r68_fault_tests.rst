r68: the tests of the three 1.3 faults, before and after the mends
==================================================================

The bench runs and own checks that decided the RTL mends of ``ccd114b``,
each run once on the RTL of ``6e32b9a`` and once on the mended RTL, with
the new bench (``signoff run --only lock,design,bench``, cores 8 to 10, in
a separate checkout).

.. list-table::
   :header-rows: 1

   * - test
     - RTL of ``6e32b9a``
     - mended RTL
   * - bench run ``masters``
     - BENCH FAIL: watchdog
     - BENCH PASS
   * - bench run ``powerup``
     - BENCH FAIL: 1 errors
     - BENCH PASS
   * - bench run ``seeds seed=3`` (staggered driver, now counting
       transfers per input)
     - fail
     - pass
   * - bench run ``ahb`` with ``EXPECTED_ID`` 0x5044530B
     - fail (also ``resets`` and ``crossings``, which read ``ID`` after
       reset)
     -
   * - ``make powerup`` (``tests/powerup/run.sh``, Icarus, four-state)
     - ``powerup: FAIL``
     - ``powerup: PASS``

The first error lines on the old RTL:

.. code-block:: text

   masters: ERROR at 787.468 ns (clk cycle 94): s_def_tready 1 with the defect input 1 beat(s) ahead of the reference input
   masters: ERROR at 48777.215 ns (clk cycle 5853): tests/cases/c00: tready 1/1 on the cycle after the last pair of pass 1
   powerup: ERROR at 28601.201 ns (clk cycle 3432): tests/cases/c04: SHIFT ffffffff (x -1, y -1), expected ffff0000 (x 0, y -1)
   ahb:     ERROR at 269.001 ns (clk cycle 32): after reset: register 000 reads 5044530a, expected 5044530b

and of ``make powerup`` with the old ``rtl/projection.v``:

.. code-block:: text

   ERROR at 30939.975 ns: record 4 is 0000000081502200 tlast 0, beyond the 1 expected
   records: 100 received, 1 expected, 100 wrong
   POWERUP FAIL: 101 errors
   powerup: FAIL

On the mended RTL every run of the bench passed (16 of 16 items), and
``make powerup`` printed ``SHIFT ffff0000 as expected``, ``records: 1
received, 1 expected, 0 wrong`` and ``powerup: PASS``. Revision B's bench,
with the hunks that ``df07464`` commits (there regenerated so that they
apply without offset), passed all 12 runs with its ``ID`` of 0x5044530B.

Verilator starts every register of the bench at zero, so ``powerup``
fails on the old RTL in sign-off's own bench: the projection's
``last_pair`` is 0 on the first edge of ``clk_proj``. Of the cases, only
``c04``, ``c05`` and ``c09`` give a wrong ``SHIFT`` when run as the first
frame, and no earlier run began with one of them.

``make signoff``'s reading of the verdict (``6f438f4``) was seen to fail
on a SIGNOFF OPEN line, in a scratch copy of the Makefile whose sign-off
and own-check commands only print a verdict:

.. code-block:: text

   base: SIGNOFF OPEN, items of signoff/pending fail: not signed off
   signoff-base FAIL: open
   make signoff FAIL: base (not signed off)

and to pass with two SIGNOFF PASS lines (``make signoff PASS (both
verdicts SIGNOFF PASS, own checks PASS)``).
