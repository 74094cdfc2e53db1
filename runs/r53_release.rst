r53: release 1.1, both configurations with --release
=====================================================

On r51's build (the clean checkout of ``3b7773f``, moved forward to
``482d1da`` after the sign-off runs, which adds only ``runs/signoff.csv``
with r51's figures, the r50 record and a probe option; ``git diff
3b7773f 482d1da`` touches no flow, constraint or sign-off input), side by
side, each with its own output folder:

.. code-block:: text

   signoff run signoff/pelotas_dse.toml --release -j 8 --out build/signoff/release_base             (cores 0-7)
   signoff run signoff/pelotas_dse_revb.toml -D copy=build/eco/revb -D revb_flow=build/revb_flow \
       -D base_odb=build/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb \
       --release -j 7 --out build/signoff/release_revb                                              (cores 8-14)

The ``-D`` values are the ones ``make signoff-revb`` passes
(``REVB``, ``REVB_WORK``, ``REVB_BASE_ODB``). ``make release`` runs the same
two sign-offs one after the other, with the own checks; they were run side
by side here for time, and the own checks were not repeated (they passed
in r51 on the same databases).

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pelotas_dse: 30 passed; not applicable: frozen, rebuilt, levels, faults          (exit 0)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pelotas_dse_revb: 31 passed; not applicable: rebuilt, levels, faults             (exit 0)

The record check compares each run's figures with ``runs/signoff.csv`` as
r51 wrote it. Release 1.1 is tagged ``v1.1`` on the commit that lands
these records; its flow inputs are those of ``3b7773f``.
