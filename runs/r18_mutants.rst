r18: equivalence proofs of mutant survivors 102 and 103
========================================================

The sign-off mutant check on the frozen RTL still leaves two of the 20
control mutants uncaught, as in r07 and r10
(``signoff run signoff/pelotas_dse.toml --only lock,design,bench,mutants -j 3``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 349 s
         note: survivor 102 (control): rtl/corr_score.v:92: bit 1 of the value after 'DIVIDE: begin'
               inverted, in the logic of u_correlator.g_lane[1].u_score.count (Yosys's $pmux, pin Y, bit 1 of 5)
         note: survivor 103 (control): rtl/labeler.v:510: u_labeler.tick stuck at 1 as the condition of
               'if (tick) begin', in the logic of u_labeler.run_first

Both mutants change nothing that the block can show, so no bench case can
catch them. Until now that rested on the reasoning in r02. ``make
mutant-proofs`` (``tests/formal/run_proofs.sh``) now proves it, and shows
that the same proof rejects a real fault next to each mutant.

Each proof is a miter built by yosys. It holds the RTL module and a copy with
the mutation applied by ``mutate`` to the cell that the tool names. Every
register except the mutated one is compared in every cycle, along with the
outputs. The wrapper adds the one relation that the mutated register keeps,
and sby proves the lot by k-induction (smtbmc with yices, depth 8). The
registers without reset start at zero in both copies, as in the tool's own
proof.

Mutant 102: score unit count
----------------------------

The tool inverts bit 1 of count's next value in every state, not only in
DIVIDE (its netlist puts the inverter at the flop's D input). While the unit
counts, the mutant's count is the original count c with bit 1 replaced by
c[1] xor c[0]. That map takes the load value 21 to 23, commutes with the
decrement and keeps zero at zero. For example, ROOT counts 23, 20, 17, 18, 19,
16, ..., 1, 2, 3, 0 in place of 21, 20, ..., 0, and ends on the same cycle.
Count is read only by the two ``count == 0`` tests, and start reloads it, so
its values in IDLE and FLAGS don't matter. The mutant is equivalent.

The invariant is that map in ROOT and DIVIDE. The proof passes in under a
second. With bit 0 inverted instead, the same proof fails at step 1, and a
bounded check of the ports alone fails at step 13 (quotient 0 against 1
after ROOT ended 11 cycles early).

Mutant 103: labeler run_first
-----------------------------

Here run_first also loads on cycles without a tick. It loads the start column
of the pair in the merge stage, which a stall holds, so the next tick loads
the same value into both copies. run_first is read only on a tick, through
``run_first_now``, which takes the start column itself when a run starts.

The mutant is not equivalent at the labeler's own ports, though. If
``p2_start`` arrives during such a stall and the next pass begins with a pair
that continues a run (a non-zero column while ``previous_c1`` is still high),
the mutant's record carries the wrong first column. A bounded check finds
this in 8 steps (task ``any_start``), which is why the tool's proof, on the
module with any inputs, cannot close it.

In the block that input never comes. Frame control pulses ``p2_start`` once a
frame, on entering pass two. It gets there only from idle, which it reaches on
``frame_done``, and the records that end a frame follow the labeler's
``lab_done``. The proof takes this as its one assumption on the labeler's
ports (no ``p2_start`` between a ``p2_start`` and the next ``lab_done``). With
it, run_first of the two copies is equal, or the mutant already holds the
start column that the next tick loads, or ``previous_c1`` is low, so that no
pair can continue a run before a run start loads both. Eight facts on the pass
flag, ``active``, ``draining`` and the drain count make that relation
inductive. The proof passes in 11 s. With ``run_start`` stuck at 1 in the same
logic, the same proof fails at step 5, and the ports alone differ at step 6
(the first column in ``run_data``).

The assumption is checked in simulation. ``labeler_pass_check`` is bound into
the labeler in a Verilator build of the bench, outside sign-off, and every
bench run passes with no violation (397 passes over the ten runs, 212 of them
in ``crossings``). On a directed sequence with one early ``p2_start`` the
check counts exactly one violation.

.. code-block:: text

   corr_score_count_mutant: PASS (must be PASS)
   corr_score_count_fault: FAIL (must be FAIL) failed assertion ... corr_score_count.sv:38.13-38.42 step 1
   corr_score_count_outputs: FAIL (must be FAIL) failed assertion corr_score_count.u_miter ... step 13
   labeler_run_first_mutant: PASS (must be PASS)
   labeler_run_first_fault: FAIL (must be FAIL) failed assertion ... labeler_run_first.sv:121.9-123.30 step 5
   labeler_run_first_outputs: FAIL (must be FAIL) failed assertion labeler_run_first.u_miter ... step 6
   labeler_run_first_any_start: FAIL (must be FAIL) failed assertion labeler_run_first.u_miter ... step 8
   pass_check_tb: PASS labeler_pass_check_tb
   pass_check test=crossings,hclk_ns=16.75: BENCH PASS, 212 passes, 0 violations
   pass_check: 397 passes over all runs
   mutant proofs PASS

Bench on the mutated RTL
------------------------

As a cross-check we wrote each mutated module out of yosys into a scratch copy
of ``rtl/``, built the bench with Verilator and ran the ten runs of
``design.json``. Both mutants pass every run, and both faults are caught.

.. list-table::
   :header-rows: 1

   * - RTL
     - runs passed
     - first error
   * - frozen
     - 10 of 10
     -
   * - mutant 102
     - 10 of 10
     -
   * - mutant 103
     - 10 of 10
     -
   * - count bit 0 inverted
     - 6 of 10
     - ``wide``: SHIFT (x -32, y -32), expected (x 48, y -32)
   * - ``run_start`` stuck at 1
     - 1 of 10
     - ``wide``: record 0 first 78 length 3, expected first 77 length 4

Sign-off
--------

The tool has no key that states a proof of one's own. ``[[mutants.keep]]``
takes a module out of the draw and ``--seed`` draws again, and the draw is
never changed to remove a survivor, so 102 and 103 stay listed. The control
bar (14 of 20) is met with 18. The bench and its cases are unchanged by this
run.

Both sign-off runs after the proofs, ``--only lock,design,bench,mutants`` and
``--only lock,design,bench,mutants,coverage`` (``-j 3``, folders of their own),
end SIGNOFF PARTIAL with every check run passing:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 191 s
   PASS  coverage     4 of 4 items passed, 177 s
   PASS  mutants      2 of 2 items passed, 430 s
   mutants  all      pass  100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   mutants  control  pass  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   coverage lines    pass  100 % (at least 90), 1812 of 1812 covered
   coverage branches pass  99.66 % (at least 90), 879 of 882 covered
   figures: bench_frame_cycles=1.0842e+06 bench_lanes=2 bench_wide_frame_cycles=69617

.. list-table::
   :header-rows: 1

   * - survivor
     - before (r10)
     - now
   * - 102, score unit count
     - listed, equivalence argued
     - listed, proved equivalent for any inputs
   * - 103, labeler run_first
     - listed, equivalence argued
     - listed, proved equivalent under the pass assumption, which the bench
       runs meet

Not checked: the pass assumption is proved neither on the whole block nor on
frame control. It rests on the argument above and on the bench runs. The
score unit has no parameters, so its proof holds for the instance in every
lane.
