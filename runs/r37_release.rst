r37: release 1.0, both revisions with --release
================================================

In the clone of run r34 (its build folder kept), fast-forwarded to commit
``f2baf44`` (r34's record; no flow, ECO or sign-off input changed since
``2081bb3``), the two halves of ``make release`` side by side, each on
seven cores of its own:

.. code-block:: text

   make signoff-base RELEASE=--release NUM_CORES=7      (cores 0-6)
   make signoff-revb RELEASE=--release NUM_CORES=7      (cores 7-13)

``make release`` runs the same two targets one after the other (through
``make signoff RELEASE=--release``); they were run in parallel here to save
time, and share no output folder.

Base (33 min 54 s, exit 0):

.. code-block:: text

   PASS  record       21 of 21 items passed        (against runs/signoff.csv of r34)
   SIGNOFF PASS pelotas_dse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks PASS
   base: SIGNOFF PASS pelotas_dse: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision B (49 min 52 s, exit 0; the revision-B synthesis and ECO are
redone by ``make signoff-revb`` on every call):

.. code-block:: text

   ECO: 3 cells added, 6 removed, 6 nets dropped
   ECO: 17 nets to route again
   PASS  record       21 of 21 items passed
   SIGNOFF PASS pelotas_dse_revb: 31 passed; not applicable: rebuilt, levels, faults
   PASS 9 standard cells changed, budget 300
   scan shift: PASS
   revb: SIGNOFF PASS pelotas_dse_revb: 31 passed; not applicable: rebuilt, levels, faults

Both ``report.json`` files carry ``"release": true``, verdict PASS and no
check left unrun. Figures: base setup +0.155 ns, hold +0.051 ns; revision B
setup +0.154 ns, hold +0.052 ns, equal to r34's. Revision B's rebuilt
``6_final.def`` has the same SHA-256 as r32's and r34's (comment and date
lines left out).

Inputs as sign-off hashed them (first 16 hex digits of SHA-256): base
layout ``eco/6_final.odb`` c4b9c831549b5a53, ``eco/6_final.gds``
02f926e246974840; revision B ``revb/6_final.odb`` 9b9f05141f6f776b,
``revb/6_final.gds`` 684a7f1cffaaa43f.

Seen in passing: ORFS's ``finish`` target merged the base flow's own GDS
(``base/6_final.gds``, not the signed-off ECO layout's) again in 7 s from
the unchanged DEF; the cause of its stale timestamp was not traced. The ECO
layout's GDS kept its r34 date.

Release 1.0 is commit ``f2baf44``, tagged ``v1.0``.
