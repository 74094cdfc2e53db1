r42: stages decided by content, no signed-off GDS rewritten
===========================================================

During r37 the base flow's ``6_final.gds`` was merged again although
nothing had changed. In ORFS's Makefile ``6_1_merged.gds`` has the phony
target ``check-klayout`` as a prerequisite, so every call of ORFS's
``finish`` merges the GDS again (``make --trace``: "update target
'.../base/6_1_merged.gds' due to: check-klayout"), and the project's
``final`` target called ``finish`` every time, through ``eco`` and
``signoff-base``. Running the two sign-off targets side by side was not the
cause. Behind it sat a second hazard: ORFS decides every stage by file
dates, so a checkout newer than ``build/`` (a later session, or a build
folder restored with new dates) would have redone the flow from synthesis.

``flow/flow.mk`` now keeps, for each stage, a record of the content it was
built from (its input stamp and the SHA-256 of the upstream results it
reads) and calls ORFS only when that content differs or a result is
missing, then through ORFS's ``do-`` targets, which compare no dates.
Stages of one work folder are serialized with ``flock``. ``eco/revb.mk``
does the same for ``revb-synth`` (the patched copy's RTL, constraints and
``flow/config.mk``) and ``revb-eco`` (its scripts, the revision-B netlist
and the base database), so ``make signoff-revb`` no longer resynthesizes
and reruns the revision-B ECO every time. ``FLOW_DRY=1`` (and ``make -n``
on the flow targets) prints each decision, and ``FLOW_ADOPT=1`` takes the
results of stages without a record as current.

On a scratch copy of the build (cores 11 to 14):

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - second ``make revb-eco``
     - ``revb_synth: current``, ``revb_eco: current``; GDS and databases unchanged
   * - dates of inputs, base database and revision-B netlist touched
     - both current, nothing redone
   * - comment line added to ``flow/eco_revb.tcl``
     - ECO redone alone (3 cells added, 6 removed); netlist untouched;
       the new ``revb/6_final.odb`` byte-identical to the old by a
       comparison whose output was not kept
   * - every file of the build and the checkout given a new date, then
       ``make final`` and ``make eco`` side by side
     - every stage current; GDS and database dates and hashes unchanged
   * - ``make eco`` and ``make revb-eco`` side by side
     - unchanged
   * - comment added to ``flow/pdn.tcl``, dry run
     - ``floorplan: would redo``

The revision-B ECO's own lines in case 3 (scratch copy,
``build/revb_flow/logs/.../6_0_eco_revb.log``):

.. code-block:: text

   ECO: 3 cells added, 6 removed, 6 nets dropped
   ECO: 17 nets to route again

The other cases rest on the make output that decided them ("current,
nothing to do", "would redo") and on ``tests/no_rewrite/snapshot.sh``
before and after, which was read from the scratch runs and is not kept.

``tests/no_rewrite/snapshot.sh`` prints date, hash and path of each signed-off
GDS and database for such comparisons. Not run: whole ``signoff-base`` and
``signoff-revb`` (their sign-off runs only read the results). Platform and
kit files and the thread count are not part of the stamps. ``signoff-base``
and ``signoff-revb`` still run their recipes under ``make -n``, because
they call ``$(MAKE)``.
