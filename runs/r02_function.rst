r02: testbench and mutants through signoff
==========================================

Command: ``signoff run signoff/pelotas_dse.toml --only lock,design,bench,mutants -j 6``
on commit ``9962557`` (RTL with ``LANES = 2``). Verdict SIGNOFF PARTIAL, every
check run passing.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 324 s
   figures: bench_frame_cycles=1.0842e+06 bench_frame_width=1024
            bench_frame_height=1024 bench_lanes=2 bench_wide_frame_cycles=69257

The workload run prints::

   FIGURE frame_cycles 1084165
   FIGURE frame_width 1024
   FIGURE frame_height 1024
   FIGURE lanes 2

so the locked goal ``frame_cycle_margin`` is 1,086,368 - 1,084,165 = 2,203
cycles.

Mutants passed their bars but left six survivors, each of which gets a better
test (rule of this project; the design is not changed for them):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the bench missed it
   * - 2
     - ``haddr[2]`` stuck at 0 in the ``FRAMES`` decode
     - undefined word 0x02C was not read while ``FRAMES`` was non-zero
   * - 17
     - score unit iteration counter bit inverted
     - no case whose shift depends on the last quotient bits of a score
   * - 26
     - ``test_mode`` stuck at 1 in the ``rst_n`` synchronizer
     - the release delay after ``rst_n`` is not checked
   * - 95, 99, 103
     - ``p2_en`` or the labeler's tick stuck at 1 in three hold paths
     - stalls did not land on the cycles that these paths hold

Coverage on the same bench (an earlier run, commit ``b353e17``): 83.6% of lines
and 85.2% of branches, against 90% for each. Coverage becomes a CI check at
RTL freeze.

Follow-up (bench extension, on the RTL of ``6a98143``): ``--only
lock,design,bench,mutants`` now catches 30 of 30 mutants over all modules and
18 of 20 in control logic. Survivors 2, 26, 95 and 99 are caught by new checks
(every undefined AHB address reads 0 with the registers non-zero; ready and
valid outputs low for two clk edges after the ``rst_n`` release; case ``b02``
under back-pressure with line gaps). Survivors 102 and 103 were proved
equivalent by the mutant check itself (the score counter's mutated sequence
reaches zero after the same 22 steps; the labeler's early load writes the
value that the next tick writes). Run r07 has the tool's lines.
Correction: the tool proves and redraws only the two other mutants of the
all-module draw (r07, "2 others proved equivalent"). It lists 102 and 103 as
survivors in r07 and r10, so their equivalence rests on the reasoning above,
not on a proof.
``--only lock,design,bench,coverage`` gives 100% of lines and 99.55% of
branches; case ``b03`` (the five-ring row) must end with the chain-error bit.
