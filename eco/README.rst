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
   * - ``rtl/ahb_regs.v``
     - ``ID_VALUE`` reads 0x5044530B, the revision byte of revision B.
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
       ``tests/cases``, and ``EXPECTED_ID`` is 0x5044530B. The runs and
       their plusargs are unchanged.

With ``--connectivity 8`` the patched generators write exactly the committed
cases plus ``c20``, and the patched bench with those cases passes on the base
labeler (``c20`` then gives 18 records, one region).

Generic synthesis of the labeler alone (Yosys ``synth``, no kit cells) gives
4176 cells for the base and 4170 for revision B, with one flip-flop fewer.
The flip-flop is ``lane_bits[15][1]``, which feeds only ``q_before`` and so
only the diagonal term. An ECO that ties ``diag_enable`` low in the routed
base database would leave that flip-flop in place without loads, so the ECO
below removes it, and the revision-B layout then has the same 6,681
registers as the revision-B synthesis.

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

ECO on the routed base database
-------------------------------

Revision B is delivered as a functional ECO of the routed base layout, so
that both revisions share the floorplan, the macros, the pins, the power grid
and the clock tree. The ECO runs in its own work folder, ``build/revb_flow``,
as the flow variant ``revb``. It reads the base database and never writes it.

.. code-block:: sh

   make revb-synth      # flow synthesis of the copy, same settings as the base
   make revb-eco        # patch, place, route, final report and GDS
   make revb-check      # standard cells changed against the base, at most 300
   make revb-scan       # scan shift through all nine chains of the ECO layout
   make revb-signoff    # lock, design, bench, equiv and frozen on the ECO layout
   make test-eco-cells  # the cell budget check fails where it must
   make test-eco-patch  # the patch finder rejects a disproved patch

The targets live in ``eco/revb.mk``. ``REVB_BASE_ODB`` names the base
database (default ``build/flow/results/ihp-sg13g2/pelotas_dse/base/6_final.odb``,
with its ``.sdc`` beside it), ``REVB_WORK`` the work folder and
``REVB_CORES`` the threads (4). Another base database, a kept run's copy
for instance, is named on the command line::

   make revb-eco REVB_BASE_ODB=KEPT/results/ihp-sg13g2/pelotas_dse/base/6_final.odb

Finding the patch
~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so ``scripts/eco_patch.py`` finds one.
It compares the netlist written from the base database with the revision-B
synthesis. Both are read through Yosys, and every cell is evaluated from its
Liberty function on 4,096 random patterns. Registers, macros and ports are
matched by name, because register names survive synthesis and the layout
flow, and the scan inputs are held as in functional mode (``scan_en`` low).
Two registers that synthesis merged under different names are paired when
their next states agree (``u_closing.read_q`` in the base is
``u_closing.k1_valid`` in revision B). A register that only revision B has
stops the script, because it would need a place on a clock leaf and in a
scan chain, which this ECO does not provide.

An endpoint differs when its value over the patterns differs between the
netlists. Some differences are too rare for 4,096 patterns: the revision
byte of ``ID`` shows only in a read of address 0x000, about one pattern in
8,000. A first run of 65,536 patterns finds the endpoints that differ, and
four patterns of each join the search's own. On the 1.3 base (r73), 270
endpoints differ: ``hrdata[0]`` of the AHB registers and 269 in the
labeler (``chain_error``, ``final_addr``, ``first_label`` and others). The
script then looks for one base net in the fan-in of every differing
endpoint that, given the value of some revision-B net, makes all endpoints
agree. That is the point where the two designs part. In the labeler it is
the output of ``_102450_``, the gate that forms ``touch`` from the here,
before and after terms, and the revision-B net is the direct term alone.

The cone of the chosen revision-B net is copied into the base until it
reaches nets that the base already has. A base net is reused when it has the
same value over the patterns and is neither almost always 0 nor almost always
1 (at least 1/64 of the patterns either way), so that two rare terms are not
taken for each other. A gate output is reused only within 30 um of the
replaced gate, and a register output from anywhere. Buffers are not copied.
Where several rectification points would serve, the one with the fewest new
cells and then the one nearest the registers wins. The differing endpoints
are taken one top-level unit at a time, with the other units' differences
set aside. A unit with one differing endpoint, such as ``hrdata[0]`` for the
``ID`` byte, is rectified at that endpoint's own input net, because a search
through its whole read multiplexer had not ended when its run was stopped
8 minutes in (r67).

The loads of the rectified net move to the copy, and the script sweeps what
is left without loads. A register that only the base has is removed when
nothing but its own next-state logic and the scan chain reads it, and its
chain is joined around it (scan input of the next flop to the net on its own
scan input). Finally the patched netlist is compared with revision B on 65,536
fresh patterns, and every endpoint must agree. The equivalence check of
``signoff`` then proves it.

The patch for the 1.3 base (r73) has 62 new cells and removes 16:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cells
     - change
   * - 59 of the ``revb_eco_*`` cells
     - a copy of revision B's read multiplexer for ``hrdata[0]``, which
       carries the revision byte of ``ID``, driving the net of ``_114023_``
   * - ``_114007_`` to ``_114023_`` (ten gates)
     - removed, the base's read multiplexer for that bit, left without loads
   * - 3 of the ``revb_eco_*`` cells
     - the direct term of ``touch``, in place of ``_102450_``
   * - ``_102450_``, ``_102448_``, ``_102442_``, ``_102439_``
     - removed, the old ``touch`` gate and the gates that fed it
   * - ``lane_bits[15][1]``, ``_122172_``
     - removed, the dead flop and its enable mux; its scan chain is joined
       around it

The ECO then adds three ``buf_4`` (``revb_eco_fanout_0`` to ``_2``) for
the fanout limit, below, and its antenna repair one diode.

Layout steps
~~~~~~~~~~~~

``flow/eco_revb.tcl`` runs the patch in OpenROAD on a copy of the base
(``6_0_base.odb``). It removes the fillers, writes the netlist and the cell
locations, calls the patch finder, and applies the patch between
``global_route -start_incremental`` and ``-end_incremental``. The global
routes of the base are stored in its database, so only the touched nets are
routed again. New cells start where the replaced gate stood. A net that
the patch connects and that then has more than 8 loads (the Liberty's
default fanout limit; antenna diodes aside) gives the loads over 7 to a new
``sg13g2_buf_4`` (``revb_eco_fanout_N``) on that net: the new cells' pins
first, then the base pins nearest to them. ``detailed_placement`` legalizes the new cells while every cell of the base is
locked. After release 1.3 (r80), an SRAM input or a gate that an SRAM drives that
the patch leaves without an antenna diode or driver in reach then gets one,
as in the timing ECO (``flow/macro_diodes_eco.tcl``; specification,
Antenna protection at the SRAMs). Every net whose pins changed or moved loses its wire, and
``detailed_route`` routes those nets. Antenna repair and another detailed
route follow only if ``check_antennas`` finds a violation, with the base
cells locked again. Fill, ``global_connect`` and the stock final report and
GDS steps finish the variant.

Checks
~~~~~~

``scripts/eco_cells.py`` lists the standard cells that were added, resized,
moved or removed between the base and the ECO database, fill aside. It fails
above the budget (300 cells, ``REVB_BUDGET``), if a macro changed, and if a
database can't be read. ``tests/eco_cells/run.sh`` shows it failing on a
lowered budget, on 301 shifted cells and on a missing database.

``signoff/pelotas_dse_revb.toml`` judges the ECO layout. ``[files]`` names
the revision-B synthesis as ``synth`` and the ECO database and GDS, so
``equiv`` proves the layout's netlist equal to revision B. ``[frozen]``
compares the layout with the base database (``-D base_odb=FILE``) and keeps
the outline, the pins and their order, the ports, the placement and the
clock tree, and every shape from ``TopVia1`` up, where the upper power grid
lies. Its ``except`` list names the 16 cells that the 1.3 patch removes
(r73). After an ECO on another base database, the list must be
taken again from ``eco_removed`` in the variant's
``objects/.../eco_revb/patch.tcl``, since the gate names may differ.

Results
-------

Release 1.3, from ``make signoff RECORD=--record`` on a clean clone (run
r73), and ``make revb-model`` (run r75):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make revb-model``
     - exhaustive 4 x 8, 4-connected: 3,111,696 masks, 0 mismatches.
       1,000 random closed masks, 0 mismatches. Staircase, diamonds and
       corner touch pass (8-connected 1 region, 4-connected 2 regions).
       ``PASS``. The ``c20`` expected summary holds 2 regions, 2 labels
       (r75).
   * - ``make revb-eco``
     - 270 endpoints differ; two rectification points (59 and 3 new
       cells), 16 cells removed, 0 endpoints differing on 65,536 fresh
       patterns; three nets split for the fanout limit; routed with 0
       violations (r73)
   * - ``make revb-check``
     - ``PASS``, 82 standard cells changed (66 added with one antenna
       diode, 16 removed), budget 300 (r73)
   * - ``signoff/pelotas_dse_revb.toml``
     - SIGNOFF PASS, 30 checks, bench 16 of 16 items, equiv and frozen
       among them (r73)
   * - ``make revb-scan``, ``make revb-top-check``
     - all nine chains pass; TopVia1 to TopMetal2 with their fill as the
       base's (r73)
   * - ``make test-eco-patch``
     - 3 of 3 cases as they must be: the real pair passes, the case
       without locations and the few-pattern case are rejected by the
       final check (r67, on the 1.3 base)

The bench compares every record of a frame with the expected file, the run
records, end records and the summary with its region count, so ``c20``
checks the split directly. The verdict lines of ``make revb-bench``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 62 s
   SIGNOFF PARTIAL pelotas_dse_revb (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

The check fails on the base labeler
-----------------------------------

The revision-B bench on the base labeler: the patch applied into a
scratch copy, with the base ``rtl/labeler.v`` put back:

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

The tick-by-tick model (``model/labeling_rule.py``) was not run again in
the copy. The patch leaves it unchanged, and the base ``make model``
already checks it in both revisions. The 4-connected exhaustive check
covers 4 x 8 masks, and the larger ``--full`` sets of the tick model were
not run. The bench on the base labeler above, and the verdict lines of
``make revb-bench``, come from an earlier release's copy and were not run
again for 1.3. ``make test-eco-cells`` was not run on the 1.3 databases,
and no test of its own runs the fanout split of ``flow/eco_revb.tcl``;
its guard was seen to stop the ECO once in a scratch script (r73).
