r51: release 1.1 built from a clean checkout and signed off, both revisions
===========================================================================

A fresh clone of commit ``3b7773f`` (r49's tree and r50's change to the
pre-route rounds) with an empty ``build/`` (a link to an empty folder under
``/var/cache``).

First command, cores 0 to 7:

.. code-block:: text

   make signoff RECORD=--record RELEASE=--release NUM_CORES=8

It built everything and ran the project's own checks, but both sign-off
runs stopped at once, because ``signoff`` takes ``--record`` and
``--release`` only in runs of their own:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   base: SIGNOFF ERROR: ...          own checks PASS
   revb: SIGNOFF ERROR: ...          PASS 9 standard cells changed, budget 300; scan shift: PASS
   make signoff FAIL: base revb      (exit 2, 1 h 38 min 35 s wall, peak 5.2 GB)

Second and third commands, in the same checkout with nothing edited, the two
halves of ``make signoff`` side by side (base on cores 8 to 14, revision B
on cores 0 to 7). Every stage was found current by the content of its
inputs, so nothing was rebuilt; each ran its sign-off with ``--record`` and
its own checks:

.. code-block:: text

   make signoff-base RECORD=--record NUM_CORES=7      synth ... eco: current, nothing to do
   base: SIGNOFF PASS pelotas_dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks PASS                                                  (exit 0, 43 min 41 s)
   make signoff-revb RECORD=--record NUM_CORES=8
   revb: SIGNOFF PASS pelotas_dse_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS 9 standard cells changed, budget 300; scan shift: PASS     (exit 0, 43 min 49 s)

So the configurations were signed off by ``make signoff``'s own two
recipes, not by the single ``make signoff`` command that the release
procedure names; the build they judge is that command's.
``runs/signoff.csv`` was written by these two runs and is committed as they
left it (``482d1da``).

What the build did (stage logs and result times)
------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - step
     - wall time
     - result
   * - flow, synthesis to GDS (``make final``)
     - 53 min
     - tree as r49's second (``clk`` 2.426 / 1.053 ns on the tree stage's
       estimate, one buffer in front of each hub); global route without
       overflow; pre-route rounds -0.078 to +0.084 ns; detailed routing
       30 min 9 s, 0 markers
   * - ``make eco-parasitics``, ``make eco``
     - 27 min
     - 7 slew and 11 hold buffers, 41 nets with changed pins, the whole
       block routed again (the full route, the build's default)
   * - own checks on the ECO database
     - 8 min
     - scan shift of all nine chains, reset xsim, check_floorplan
       (56.24%) PASS
   * - ``make revb-eco`` (REVB_CORES 4)
     - 8 min
     - 3 cells added, 6 removed, 17 nets routed again

The tool's own lines, in order:

.. code-block:: text

   SRAM clock branch: 1 buffers in front of each hub
   pre-route round start: setup -0.078 ns, TNS -0.54 ns, hold 0.048 ns
   pre-route round final: setup 0.084 ns, TNS 0.00 ns, hold 0.052 ns
   detailed routing (flow): 13,252 / 2,834 / 2,198 / 72 / 2 / 2 / 0, then 111 / 15 / 7 / 0; ANT-0002 0 net violations
   ECO start  worst slack max 0.45  worst slack min 0.02
   [INFO RSZ-0038] Inserted 7 buffers in 8 nets.
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   ECO: 41 nets with changed or moved pins
   ECO: wires of 57800 nets destroyed, all to route again
   detailed routing (ECO): 13,385 / 2,753 / 2,070 / 51 / 5 / 0, then 60 / 1 / 0
   ECO: 3 cells added, 6 removed, 6 nets dropped       (revision B)
   detailed routing (revision B): 177 / 120 / 118 / 0; ANT-0002 0 net violations

Release 1.0's ECO needed 63 hold buffers (r34), mostly on SRAM data
inputs; this one 11 (the last endpoint it repaired is the register
``u_projection.def_1[8]``; the others were not listed).

The flow's own routed layout, before the ECO
--------------------------------------------

``signoff run signoff/pelotas_dse.toml -D layout=base --only timing -j 6``
on the route stage's layout (cores 8 to 13, own ``--out``):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.44696 hold_slack_ns=0.020265 timed_endpoints=31539 ...

So the flow's layout meets setup and hold at every corner of both modes
before the ECO. The hold report's worst paths are registers (slow: the
``clk`` group's worst at +0.151 ns, fast at +0.020 ns); the SRAM inputs
themselves, read with ``flow/probe/sram_input_hold.tcl`` on the same layout
and sign-off's SPEF of it (``PROBE_SPEF_DIR``, the macro clock pins at the
SDC's 0.05 ns):

.. code-block:: text

   parasitics: sign-off extraction in .../signoff/eco_parasitics/parasitics; hold uncertainty 0.05 ns at 25 macro clock pins
   SRAM input pins: 3107
   slow  u_pl.u_macro/B_DIN[5]   2.40  2.77  0.37 (MET)
   fast  u_pl.u_macro/B_DIN[5]   1.03  1.17  0.14 (MET)

Release 1.0's same layout had -0.117 ns at slow there (r39). On the
global-route estimate after the flow's repair, the same tree had ``PL``'s
worst input at +0.51 ns at slow and +0.17 ns at fast against sign-off's
0.05 ns uncertainty (r49), so routing and extraction took 0.14 and 0.03 ns,
inside the allowance of 0.25 and 0.12 ns (design review, cases 6 and 7);
release 1.0 lost 0.28 ns at slow over the same step.

Sign-off figures against the release 1.1 targets
------------------------------------------------

``scripts/clock_cost.tcl`` (``make clock-cost``) on the signed-off base
layout with sign-off's SPEF and activity (``build/signoff/full``), beside
sign-off's own figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r34, r44)
     - release 1.1 (r51)
     - target
   * - ``clk`` register latency, mean at slow (sign-off's ``clock_arrival_clk``)
     - 4.097 ns
     - 2.282 ns (script 2.282)
     - at most 2.5 ns
   * - ``clk`` register latency, mean at fast
     - 1.806 ns
     - 1.000 ns (script 1.000)
     - at most 1.4 ns
   * - ``clk`` spread at slow (latest minus earliest, script)
     - 0.548 ns
     - 0.341 ns (2.161 to 2.502)
     - no wider than 1.0's
   * - SRAM clock advance, slow / fast (script, against the mean)
     - 0.698 to 0.962 / 0.270 to 0.444 ns
     - 0.899 to 1.266 / 0.377 to 0.550 ns; every macro's inputs meet hold
       at both corners (probe above; sign-off's hold passes)
     - each macro's own inputs, with the allowance (specification)
   * - SRAM data-input hold on the flow's routed layout, before the ECO
     - -0.117 ns at slow
     - +0.37 ns slow, +0.14 ns fast
     - met at slow and fast
   * - clock network power at typ, workload (sign-off's ``clock_power_mw``)
     - 21.91 mW
     - 10.94 mW (script 10.945)
     - at most 19.7 mW
   * - total power at typ, workload (sign-off's ``power_mw``)
     - 61.39 mW
     - 50.17 mW (script 49.956)
     - below 61.39 mW
   * - ``hclk`` register latency, mean at slow / fast (sign-off)
     - 1.05 to 1.11 ns at slow (r29's tree report)
     - 0.771 / 0.327 ns
     -

The script's total is 0.4% under sign-off's, in the sequential and macro
groups, as in r44; the clock group agrees within a microwatt. The ``hclk``
tree also came out earlier; it is built by the tree builder with 1.1's
settings (``CTS_BUF_DISTANCE`` 400, ``sg13g2_buf_8`` levels and
``sg13g2_buf_4`` leaves), which is the likely cause, not traced further; no
target covers it.

The clock structure: 13.1 stages from the port to a ``clk`` register on
average (14 at most; 1.0: 23.2 and 26), 1,273 ``clk`` clock cells
(26,371 um2 with ``hclk``'s; 1.0 had 1,546 ``buf_16`` leaves and buffers
and 105 delay cells), 7 delay cells, and 205,890 um of ``clk`` clock wire
(Metal2 32,376, Metal3 70,274, Metal4 31,852, Metal5 71,389 um).

Sign-off's mean latencies at typical: ``clk`` 1.463 ns, ``hclk`` 0.488 ns
(``clock_arrival_*_typ_1p20V_25C_ns`` in ``report.json``). After the tree
the longest move of a register to a leaf was 158.0 um
(``u_ld_def.a_rdata[10]``, ``4_1_cts.log``).

Against the advance window that the plan first derived (1.15 ns at slow and
0.50 ns at fast against the mean register latency, before r49 replaced it
by each macro's own hold), 8 of the 13 macros are below: ``DS0``, ``DS1``,
``EQ0`` to ``EQ3`` and ``PL`` at 0.899 to 0.947 ns at slow (and 0.377 to
0.417 ns at fast), ``CL`` at 0.496 ns at fast. The seven of channel A are
also below the derivation's figure for a register at the mean (0.99 ns at
slow; at fast 0.41 ns, under which ``DS0``, ``DS1``, ``EQ2``, ``EQ3`` and
``PL`` lie). Their inputs meet hold at sign-off all the same, since the
derivation counts only clock-to-output after the launching register.

Sign-off of the base, the rest: setup +0.487 ns at slow
(``u_frame_ctrl.f_height[0]`` to ``u_interp.read_addr_q[0]``), hold
+0.171 / +0.109 / +0.040 ns at slow / typ / fast, port skew 0.148 ns
(``clk``) and 0.045 ns (``hclk``) at slow, clock-pin slew at most 121.1 ps
at typ on ``u_eq0.a_rdata[5]`` (limit 150 ps; 1.0: 45.2 ps, with ``buf_16``
leaves), IR drop 0.296% VDD and 0.280% VSS at 50.17 mW (revision B's
report gives the same two lines to the microvolt), DRC clean (862 rules), LVS clean
with the SRAMs as black boxes, 31,539 timed endpoints. Revision B: setup
+0.445 ns, hold +0.037 ns, 50.165 mW, 9 standard cells changed.

Pictures (committed): ``runs/r51_routed_layout.png`` (base, ECO
variant), ``runs/r51_revb_routed_layout.png`` (revision B) and
``runs/r51_clock_tree.png`` (the flow's picture of the clock nets of the
base layout: the trunk up the east column, the routes into both channels
and the SRAM rows' branches), each from the flow's ``final_*.webp.png``
reduced to 800 pixels.

Not done in this run: ``--release`` (r53), the hand-off views (r52).
