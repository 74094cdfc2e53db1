r50: first clean build of release 1.1 (stopped in the timing ECO)
=================================================================

A fresh clone of commit ``408d6b7`` (r49's tree) with an empty ``build/``,
in one command, cores 0 to 7:

.. code-block:: text

   make signoff RECORD=--record RELEASE=--release NUM_CORES=8

The tree stage's clock report equals r49's second tree (made on release
1.0's placement) line for line (``clk`` 2.426 / 1.053 ns), though the
``3_place.odb`` files differ in hash (``1830ccba...`` against ``cd36fb94...``;
not traced further). Global route as r49: no overflow,
``worst slack max -0.08``, ``tns max -0.54``.

The pre-route rounds (``flow/pre_drt.tcl``) then went the wrong way:

.. code-block:: text

   pre-route round start: setup -0.078 ns, TNS -0.54 ns, hold 0.048 ns
   pre-route round 1: setup -1.241 ns, TNS -1.24 ns, hold 0.052 ns
   pre-route round 2: setup -0.948 ns, TNS -5.29 ns, hold 0.052 ns
   pre-route round 3: setup -0.907 ns, TNS -2.92 ns, hold 0.052 ns
   pre-route round final: setup -0.907 ns, TNS -2.92 ns, hold 0.052 ns

The rounds' worst path (``5_1_pre_drt_max.rpt``) runs from
``u_correlator.g_lane[1].u_lane.first_1`` to ``cov_high[0]`` through a
string of ``rebuffer*`` cells (``rebuffer13538`` to ``rebuffer13557`` and
more, one after another, 0.11 to 0.16 ns each): the repair's buffering move
strings buffers on a side path and then fails on it, the trap that
``flow/rebuffer_chains.tcl`` already handles after the tree. Release 1.0's
same rounds went from -0.128 to +0.056 ns (r34).

Detailed routing converged (13,552 / 2,906 / 2,361 / 37 / 3 / 1 / 1 / 0
violations, then 190 / 15 / 10 / 0 after the antenna round; 25 min 0 s),
and the ECO started on sign-off's extraction of that layout:

.. code-block:: text

   ECO: hold uncertainty 0.05 ns at 25 macro clock pins
   ECO start
   worst slack max -0.53
   worst slack min 0.01

The build was stopped there, since its layout carries the rounds' chain.
Hold was already met everywhere on sign-off's extraction as the ECO reads
it; the worst SRAM inputs (``eco_before_min_ends.rpt`` of the trial below,
the same database and SPEF) were ``u_pl.u_macro/B_DIN[5]`` at +0.14 ns and
``u_ds1.u_macro/B_DIN[17]`` at +0.15 ns, where release 1.0's flow layout had
-0.117 ns at slow (r39). This is the ECO's reading in OpenROAD, not
sign-off's own timing check, which judges the next build.

The rounds again, on the same global route
------------------------------------------

In the scratch folder of r49, on r49's second global route (the same
database as this build's up to the rounds), the rounds alone
(``flow/pre_drt.tcl`` sourced after loading ``5_1_grt.odb``), seven
threads on cores 8 to 14:

- with ``remove_chains`` after each round's repair: ``Removing 154 buffers
  in rebuffer chains of 4 or more``, then the global router crashed
  (``Signal 11``, ``grt::GlobalRouter::removeNet`` from
  ``rsz::Resizer::removeBuffers``), since the round's incremental route is
  open while the buffers go;
- with the rounds' setup repair given the sequence
  ``unbuffer,sizeup,swap,clone,split`` (no buffering move; slew,
  capacitance and hold repair still buffer):

.. code-block:: text

   pre-route round start: setup -0.078 ns, TNS -0.54 ns, hold 0.048 ns
   pre-route round 1: setup 0.084 ns, TNS 0.00 ns, hold 0.052 ns
   pre-route round 2: setup 0.084 ns, TNS 0.00 ns, hold 0.052 ns
   pre-route round 3: setup 0.084 ns, TNS 0.00 ns, hold 0.052 ns
   pre-route round final: setup 0.084 ns, TNS 0.00 ns, hold 0.052 ns

That is the change of commit ``3b7773f``, and the next build (r51) starts
from it.

Incremental ECO route, tried on this build's layout
---------------------------------------------------

Release 1.0's timing ECO routes the whole block again, since r24's
incremental route did not converge on r23's layout; this tries the
incremental round once more, on a new layout. ``flow/eco_timing.tcl`` now takes
``ECO_ROUTE=incremental`` (default ``full``, which the build uses): only the
changed nets are left to the router, for at most 20 iterations, and the
script falls back to the full route if the router stops with an error or
leaves violations. The trial ran it on this build's base layout and
sign-off's SPEF of it (``build/signoff/eco_parasitics``), copied into a
scratch folder as flow variant ``eco_incr``, six threads on cores 8 to 13:

.. code-block:: text

   ECO start
   worst slack max -0.53
   worst slack min 0.01
   [INFO RSZ-0038] Inserted 8 buffers in 11 nets.
       final | 0 | 25 | 0 | 0 | 4 | +0.0% | -0.128 | ... | u_correlator.g_lane\[1\].u_lane.cov_high\[0\]$_DFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 14 hold buffers.
   ECO: 84 nets with changed or moved pins
   ECO: incremental route, wires of 0 changed nets destroyed
   [INFO DRT-0199]   Number of violations = 353.   (first iteration, 1 min 34 s)
   [INFO DRT-0199]   Number of violations = 150.
   [INFO DRT-0199]   Number of violations = 146.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: incremental route ended with 0 violations after 398 s
   [INFO ANT-0002] Found 3 net violations.    (then 67 / 3 / 0 after the antenna repair)
   [INFO ANT-0002] Found 0 net violations.

"wires of 0 changed nets destroyed": the changed nets had no wires left by
then; the global router's incremental end had already taken them off the
84 nets it routed again, so the line counts nothing (the message is left as
the build ran it). The router converged in 6 min 38 s against about 20
minutes for a full route (r31, r34); the whole ECO took about 14 minutes at
six threads. So the incremental route does converge on this layout, where
r24's did not on r23's (29,393 violations after its first iteration); the
cause of that difference was not traced.

``make do-6_report do-gds`` of that variant, then
``signoff run signoff/pelotas_dse.toml -D flow=<scratch> -D layout=eco_incr
--only timing -j 6`` (cores 8 to 13):

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 95 s
         fail setup/func/slow_1p08V_125C: -0.37785 ns (at least 0), u_correlator.g_lane[1].u_lane.first_1$_DFF_PN0_/Q
              to u_correlator.g_lane[1].u_lane.cov_high[0]$_DFFE_PN0P_/D; 3 of 13927 endpoints miss, by 0.4983 ns in all
   figures: period_ns=8.333 setup_slack_ns=-0.37785 hold_slack_ns=0.050366 timed_endpoints=31539 ...

Hold is met (+0.050 ns), electrical, clocks and constraints pass; setup
misses on the rounds' chain that this build carries (the ECO's own estimate
before routing was -0.128 ns there). A full-route ECO of the same layout
was not run, so the two routes were not compared on one database. The
release build r51 was already running with the full route when this trial
ended, so release 1.1 keeps the full route, and so does the flow after it:
no incrementally routed layout has passed sign-off yet (this one fails on
the chain it inherited, which says nothing for or against the route).
