Revision B: 4-connected labeling
================================

Revision B labels the closed mask with 4-connectivity, so two defects that
touch only at a corner come out as two regions and two repair shapes. The base
revision stays 8-connected, and both revisions are delivered. As the block
specification describes (section Labeler, Revision B), the diagonal candidates
reach the merge stage only through ``diag_gate``, and revision B ties its
enable ``diag_enable`` low. The lookup lane, the anchor rule and the chain
check are the same in both revisions.

The base design is frozen, so revision B is kept as a patch (``revb.patch``)
that is applied to a copy of the project under ``build/``.

What the patch changes
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change
   * - ``rtl/labeler.v``
     - ``diag_enable`` is tied to ``1'b0``. ``CONNECTIVITY`` is left in place
       and is then unused.
   * - ``model/gen_cases.py``, ``model/gen_bench_cases.py``
     - ``--connectivity 4|8`` (default 8) selects the labeling of the
       expected records. Files written with 4 say so in their header line.
   * - ``model/gen_cases.py``
     - New case ``c20``, two 8 x 8 squares that share one corner pixel pair
       in a 64 x 48 frame. It gives 1 region 8-connected and 2 regions
       4-connected. The ``c05`` region count is 75 in revision B, because
       the pixels of its one-pixel diagonal chains become separate regions.
   * - ``model/check_labeling.py``
     - ``--connectivity`` runs one revision only, and a corner-touch mask is
       checked in both revisions (1 and 2 regions).
   * - ``tb/pelotas_dse_tb.sv``
     - The case folder is the macro ``CASE_ROOT``, which defaults to
       ``tests/cases``. The runs and their plusargs are unchanged.

With ``--connectivity 8`` the patched generators write exactly the committed
cases plus ``c20``, and the patched bench with those cases passes on the base
labeler (``c20`` then gives 18 records, one region).

Generic synthesis of the labeler alone (Yosys ``synth``, no kit cells) gives
4176 cells for the base and 4170 for revision B, with one flip-flop fewer.
The flip-flop is ``lane_bits[15][1]``, which feeds only ``q_before`` and so
only the diagonal term. An ECO that ties ``diag_enable`` low in the routed
base database leaves that flip-flop in place without loads, so the
equivalence check against the revision-B RTL must accept one unmatched
register, or the ECO removes it.

Applying it
-----------

.. code-block:: sh

   make revb          # eco/apply.sh build/eco/revb
   make revb-model    # 4-connected model checks in the copy
   make revb-bench    # bench on the copy through signoff

``eco/apply.sh [FOLDER]`` copies ``rtl``, ``tb``, ``model``, ``tests``,
``constraints`` and ``design.json`` into the folder (default
``build/eco/revb``, always under ``build/``), applies the patch with
``patch -p1`` and regenerates the cases with ``--connectivity 4``.

signoff resolves the paths in ``design.json`` from the project root and runs
the bench there, so the script also rewrites the copy's ``design.json``: every
source, bench, data, model and SDC path gets the copy's folder in front, and
the bench gets ``CASE_ROOT="build/eco/revb/tests/cases"`` as a define. The
specification and flow configuration paths keep pointing at the root.
``signoff/pelotas_dse_revb.toml`` takes the copy from ``[vars] copy``, and
``-D copy=FOLDER`` selects another one. It must be run from the project root.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make revb-model``
     - exhaustive 4 x 8, 4-connected: 3,111,696 masks, 0 mismatches.
       1,000 random closed masks, 0 mismatches. Staircase, diamonds and
       corner touch pass (8-connected 1 region, 4-connected 2 regions).
       ``PASS``. The ``c20`` expected summary holds 2 regions, 2 labels.
   * - ``make revb-bench``
     - lock, design and bench pass, 14 of 14 bench items. ``c20`` passes
       with 19 records.
   * - revision-B cases on the base labeler
     - bench fails, 9 of 14 items (below)
   * - patched bench, 8-connected cases, base labeler
     - bench passes, 14 of 14 items

The bench compares every record of a frame with the expected file, the run
records, end records and the summary with its region count, so ``c20``
checks the split directly. The verdict lines of ``make revb-bench``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 62 s
   SIGNOFF PARTIAL pelotas_dse_revb (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

The check fails on the base labeler
-----------------------------------

We applied the patch into a scratch copy, put the base ``rtl/labeler.v``
back, and ran the revision-B bench on it:

.. code-block:: sh

   eco/apply.sh build/eco/revb-base-rtl
   cp rtl/labeler.v build/eco/revb-base-rtl/rtl/labeler.v
   signoff run signoff/pelotas_dse_revb.toml -D copy=build/eco/revb-base-rtl \
       --only lock,design,bench --out build/eco/signoff/revb-base-rtl

Five runs fail: ``wide``, ``cases`` and the three ``seeds`` runs. In every
failing frame, ``c20`` among them, the first difference is the label of a run
record. The other
runs use frames without a corner contact and pass::

   FAIL  bench        9 of 14 items passed, 65 s
   ERROR at 3456607.563 ns (clk cycle 414809): build/eco/revb-base-rtl/tests/cases/c20: record 8 is
   0000000602001000 tlast 0 (run row 24 first 32 length 8 label 0 unlabeled 0), expected
   0000000602001001 tlast 0 (run row 24 first 32 length 8 label 1 unlabeled 0)
   build/eco/revb-base-rtl/tests/cases/c20: 64x48 shift x 0 y 0, 18 records, 5082 cycles, MISMATCH
   SIGNOFF FAIL pelotas_dse_revb (not signed off): 2 passed; failed: bench; not run: coverage, ...

Not run
-------

Only lock, design and bench were run on revision B. Coverage, mutants, gate
simulation and every check after synthesis were not run, and the ECO on the
routed database does not exist yet. The tick-by-tick model
(``model/labeling_rule.py``) was not run again in the copy. The patch leaves
it unchanged, and the base ``make model`` already checks it in both
revisions. The 4-connected exhaustive check covers 4 x 8 masks, and the
larger ``--full`` sets of the tick model were not run.
