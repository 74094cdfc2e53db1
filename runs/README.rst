Runs
====

One row per run that decided something. Figures at the slow corner unless
noted; WNS and TNS in ns.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - ``13e4634``
     - synthesis (hierarchical, per unit)
     -
     -
     -
     -
     -
     - 45,273 cells at two lanes
     - ``r01_first_synthesis.rst``
   * - r02
     - ``9962557``
     - function (lock, design, bench, mutants)
     -
     -
     -
     -
     -
     -
     - ``r02_function.rst``
   * - r03
     - ``71473e0``
     - placement
     - -1.120
     - -48.8
     - not judged (ideal clock)
     - 0
     - not run
     - 2262.24 x 1508.22 um, 56.05%
     - ``r03_place.rst``
   * - r04
     - ``4c55d07``
     - placement, scan stitched
     - -0.177
     - -2.27
     - not judged (ideal clock)
     - 0
     - not run
     - 2262.24 x 1508.22 um, 56.05%
     - ``r04_place_scan.rst``
   * - r05
     - ``4c55d07``
     - CI from a clean clone (function, flow to placement, early, floorplan)
     -
     -
     -
     - 0
     - not run
     -
     - ``r05_ci.rst``
   * - r06
     - ``4c55d07``
     - clock tree; global route stopped (not converging)
     - -0.668 (post-tree repair, scan enables)
     -
     - 324 hold buffers
     - growing (35,153 markers at iteration 25)
     - not run
     -
     - ``r06_route_attempt.rst``
   * - r07
     - ``d517dd6``
     - function (bench, mutants, coverage)
     -
     -
     -
     -
     -
     -
     - ``r07_function_final.rst``
   * - r08
     - ``7880e04``
     - clock tree with SRAM branch; global route 42 overflow
     - -0.420 (post-tree, placement parasitics)
     - -5.49
     - 0.05 after 966 hold buffers
     - 42 (69 tiles at iteration 25)
     - not run
     - 73% after the tree
     - ``r08_cts_grt.rst``
   * - r09
     - ``5fe618e``
     - clock tree; global route stopped (second round)
     - -0.50 (post-tree, placement parasitics); -0.17 after two setup passes
     - -24.5; -0.76
     - 0.02 after 1,018 hold buffers
     - about 330 tiles at iteration 15 of the second round
     - not run
     -
     - ``r09_rtl_cts.rst``
   * - r10
     - ``4417bfb``
     - GDS; whole sign-off of the routed layout before the ECO
     - +0.05 after the tree; -3.683 routed (sign-off, slow)
     - -310 (final report)
     - -0.234 routed (sign-off, slow)
     - 0
     - 0 (router), 0 (DRC deck)
     - 927,131 um2 of cells, 73.6% with macros
     - ``r10_route.rst``
   * - r11
     - ``0ebdf41``
     - CI from a clean clone (function with coverage, flow to placement, early, floorplan)
     -
     -
     -
     -
     -
     -
     - ``r11_ci.rst``
   * - r12
     - ``66676cd``
     - timing ECO on the r10 layout, routed; not used
     - -12.07 (final report)
     - -1,678
     - -0.04
     - 
     - 0 (router); 59 antenna violations
     -
     - ``r12_eco_attempt.rst``
   * - r13
     - ``9d7d769``
     - global route; stopped by overflow after the route stage's repair
     - -0.008 placed; -3.215 to 0.00 at global route (repair)
     -
     - -0.202 at global route, repair stalled (651 endpoints)
     - 3 tiles after the incremental route
     - not run
     -
     - ``r13_grt_repair.rst``
   * - r14
     - ``9d7d769``
     - global route; stopped on clock skew
     - -0.559 at global route after repair
     -
     - -1.174 at global route (1,328 endpoints)
     - 0
     - not run
     -
     - ``r14_clock_skew_grt.rst``
   * - r15
     - ``9d7d769``
     - global route; stopped on clock skew (clock nets on Metal4-5)
     - -0.584 at global route after repair
     -
     - -1.860 at global route (1,470 endpoints)
     - 0
     - not run
     -
     - ``r15_clock_layers.rst``
   * - r16
     - working tree, not committed (clock nets up to TopMetal1)
     - detailed route; stopped, breaks the layer rule
     - +0.034 at global route after repair
     -
     - 13 endpoints, repaired
     - 0
     - 1 router violation at iteration 43
     -
     - ``r16_clock_topmetal1.rst``
   * - r17
     - ``0e87b8d``
     - revision-B ECO on the r10 layout
     - -2.84 (final report, as r10)
     - -310.26
     -
     - 
     - 0 (router)
     - 10 cells changed
     - ``r17_revb_eco_trial.rst``
   * - r18
     - ``8b9a0a9``
     - equivalence proofs of mutant survivors 102 and 103
     -
     -
     -
     -
     -
     -
     - ``r18_mutants.rst``
   * - r19
     - commit of this record
     - global route; rebuilt from ``1a9cd3f`` to the same point, stopped in detailed route
     - -0.155 at global route after repair; -1.17 at the end of the stage
     - -17.42 at the end of the stage (-21.21 in the rebuild)
     - repaired (189 endpoints); -0.13 at the end of the stage (-0.02 in the rebuild)
     - 0
     - not reached
     -
     - ``r19_clock_trunk.rst``
   * - r20
     - ``3853c84``
     - CI from a clean clone (``.ci/run``, empty HOME), passed in 19.5 min
     -
     -
     -
     -
     -
     -
     -
   * - r21
     - ``b5c8c5b``
     - IR drop of the r10 layout with supplies fed at the strap ends
     -
     -
     -
     -
     -
     - 0.50% VDD, 0.42% VSS
     - ``r21_supply_feeds.rst``
   * - r22
     - commit of this record
     - route stage of r19's tree, step by step, and repair rounds on its result
     - -1.17 after the stock stage; -0.12 after three rounds (global route)
     - -21.21; -0.40 after three rounds
     - -0.02; +0.05 after three rounds
     - 0
     - not reached
     -
     - ``r22_route_stage_probe.rst``
   * - r23
     - ``bffef22``
     - routed to GDS from r19's tree, route stage with repair rounds; whole sign-off
     - -0.86 at global route; -1.05 final report; -1.749 sign-off (132 endpoints)
     - -1.98 at global route; -46.46 sign-off
     - -0.091 fast (sign-off, 3 endpoints, two from one input port)
     - 0
     - 0 (router; sign-off deck, 862 rules, density not checked)
     - 73% utilization after routing
     - ``r23_route.rst``
   * - r24
     - ``bffef22``, ``fd7bee9``
     - timing ECO on r23's routed layout, stopped in detailed routing twice
     - -1.75 at its start (sign-off SPEF); -0.253 after its repair, before routing
     - -46.47 at its start
     -
     -
     - 29,393 in the first routing iteration
     -
     - ``r24_eco_attempt.rst``
   * - r25
     - ``bffef22`` base; ``[frozen]`` text of this record's commit
     - revision B on r23's layout (functional ECO, 9 cells); logic checks and whole sign-off
     - -1.749 sign-off (132 endpoints)
     - -46.91 sign-off
     - -0.091 fast (sign-off)
     - 0
     - 0 (router and sign-off deck)
     - 9 cells changed, budget 300
     - ``r25_revb_on_r23.rst``
   * - r26
     - ``466a576``
     - CI from a clean clone (``.ci/run``, empty HOME): ran to its last step (check_floorplan, all items passed) in 14 min with no make error; exit code not captured
     -
     -
     -
     -
     -
     -
     -
   * - r27
     - ``c97cbef``
     - whole flow from synthesis with sign-off's corner scaling and the repair rounds before detailed routing; stopped in detailed routing (iteration 12)
     - -0.39 end of route stage; -0.028 before detailed routing (global route, slow at 1.12 times capacitance)
     - -2.76; -0.03 before detailed routing
     - +0.05 (flow, both corners)
     - 0
     - 857 router markers after iteration 11, in one labeler cluster of channel A
     - 93-97% cell area in three 50 um tiles
     - ``r27_route.rst``
   * - r28
     - ``c97cbef`` with a make setting
     - probes on r27's placement: clusters of 8 (r28a), global-placement padding of one site (r28c), four threads
     - r28a: -0.932, r28c: +0.056 before detailed routing
     - r28c: 0.00
     - r28a, r28c: +0.05 (flow)
     - 0
     - first routing iteration: r28a 19,920, r28c 13,686 (r27: 19,454)
     -
     - ``r27_route.rst``
   * - r29
     - ``062a489``
     - whole flow with global-placement padding, routed to GDS (2,926 s); sign-off's timing and layout groups
     - +0.056 before detailed routing; +0.390 sign-off (slow)
     - 0.00 before detailed routing; 0 sign-off
     - -0.117 slow, -0.067 typ, -0.038 fast (sign-off, 24/20/22 endpoints, SRAM data inputs)
     - 0
     - 0 after 4 iterations (router), 23 min
     - 
     - ``r29_route.rst``
   * - r31
     - ``323133f``
     - timing ECO on r29 (sign-off SPEF, 63 hold and 10 slew buffers, whole block routed again); whole sign-off
     - +0.155 sign-off (slow)
     - 0
     - +0.051 fast, +0.075 typ, +0.096 slow (sign-off)
     - 0
     - 0 (router; sign-off deck, 862 rules, density not checked)
     - 56.25% starting utilization (own check)
     - ``r31_eco.rst``; SIGNOFF PASS
   * - r30
     - ``b310987``
     - CI from a clean clone (``.ci/run``, empty HOME): exit 0 in about 22 min (check_floorplan, all items passed)
     -
     -
     -
     -
     -
     -
     -
   * - r32
     - ``8665e18``
     - revision B on r31's layout (functional ECO, 9 cells); budget, scan shift and whole sign-off
     - +0.154 sign-off (slow)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 (router; sign-off deck)
     - 9 cells changed, budget 300
     - ``r32_revb_on_r31.rst``; SIGNOFF PASS
   * - r33
     - ``81438f7``
     - hand-off views of r31 and r32 (``make handoff``) and their checks (``make check-views``, ``make test-check-views``; check files committed with the record)
     -
     -
     -
     -
     -
     - views equal sign-off's SPEF and typical func WNS
     - ``r33_handoff_views.rst``; check-views PASS both revisions (again through ``make handoff-all`` at ``c982430``)
   * - r34
     - ``2081bb3``
     - ``make signoff RECORD=--record NUM_CORES=8`` from a clean clone (empty build/), both revisions in one command, 2 h 57 min; layouts equal to r29/r31/r32 (same DEF and netlist hashes)
     - +0.155 sign-off (slow); revB +0.154
     - 0
     - +0.051 fast (sign-off); revB +0.052
     - 0
     - 0 (router; sign-off deck, 862 rules)
     - own checks, revb-check (9 of 300), revb-scan PASS
     - ``r34_make_signoff.rst``; make signoff PASS, SIGNOFF PASS both
   * - r35
     - ``75a60f3``
     - CI from a clean clone (``.ci/run`` under ``env -i`` with only PATH, FLOW_HOME, PDK_ROOT, PDK and PYTHON_EXE, HOME empty, cores 8-14): exit 0 in 1,101 s; function 4 passed, early 3 passed (lock N/A outside the workspace), check_floorplan all items passed (56.19%)
     -
     -
     -
     -
     -
     -
     -
   * - r36
     - ``7c3b590``
     - probe: the kit's density rules alone (``run_drc.py --density_only``) on r31's GDS: every layer but GatPoly under its minimum (Activ 33.52% of 35, Metal2 22.73% of 35, TopMetal2 5.69% of 25); the block has no fill
     -
     -
     -
     -
     - density: 12 rules violated (not a sign-off check)
     -
     - ``r36_density_probe.rst``
   * - r37
     - ``f2baf44``
     - release 1.0: ``make signoff-base`` and ``make signoff-revb`` with ``RELEASE=--release`` side by side, on r34's build; record within 2% on both; tag ``v1.0``
     - +0.155 sign-off (slow); revB +0.154
     - 0
     - +0.051 fast (sign-off); revB +0.052
     - 0
     - 0 (router; sign-off deck, 862 rules)
     - own checks, revb-check, revb-scan PASS
     - ``r37_release.rst``; SIGNOFF PASS with --release, both
   * - r38
     - ``afdca54``
     - CI from a clean clone of the release record's commit (``.ci/run`` under ``env -i``, HOME empty, cores 0-7): exit 0 in 1,024 s; function 4 passed, early 3 passed, check_floorplan all items passed (56.19%)
     -
     -
     -
     -
     -
     -
     -
   * - r39
     - ``08d1741``
     - probe: the worst SRAM data-input hold path of r29 on the global-route estimate (+0.16 ns at slow) against the flow's final report (-0.13) and sign-off (-0.117): the estimate's heavier nets lengthen the 25-stage register branch by 0.32 ns and the 10-stage SRAM branch by 0.18 ns
     -
     -
     - +0.16 estimate, -0.117 sign-off (slow, one path)
     -
     -
     -
     - ``r39_sram_hold_probe.rst``
   * - r40
     - ``1c36067``
     - CI from a clean clone (``.ci/run`` under ``env -i``, HOME empty, cores 0-7): exit 0 in 1,091 s; function 4 passed, early 3 passed, check_floorplan all items passed
     -
     -
     -
     -
     -
     -
     -
   * - r41
     - ``de160a9``
     - hand-off SDC views compared with sign-off's effective constraints: equal at typical (both modes, both revisions) and to power's ``mode.sdc``; slow and fast differ in the ``-reference_pin`` of 430 port delays a mode (arrivals up to 22.9 ps apart), so check-views FAIL both revisions; test-check-views PASS with an edited output delay rejected; revision B layout picture
     -
     -
     -
     -
     -
     -
     - ``r41_sdc_views.rst``
   * - r42
     - ``51edeb6``
     - flow and revision-B stages decided by the content of their inputs, not dates; ORFS's finish re-merged the GDS on every call (phony ``check-klayout`` prerequisite), the cause of r37's re-merge; on a scratch copy no stage redone after new dates everywhere or side by side runs, revision-B ECO redone alone after a script change
     -
     -
     -
     -
     -
     -
     - ``r42_make_stamps.rst``
   * - r43
     - ``600d029``
     - hand-off SDC views by corner: one ``pelotas_dse_<mode>_<corner>.sdc`` per mode and corner, each written in a session with only its corner loaded, no corner-less SDC view (19 views); ``make handoff-all`` exit 0 in 284 s on cores 9-10, both check-views PASS, each SDC view equal to sign-off's effective constraints at its own corner (r41's slow and fast failures gone, reference pins now sign-off's); test-check-views PASS with a typical view in the slow one's place and a corner-less view rejected
     -
     -
     -
     -
     -
     -
     - ``r43_sdc_views_by_corner.rst``
   * - r44
     - ``51edeb6``
     - release 1.0's clock structure and cost (``scripts/clock_cost.tcl``): ``clk`` register latency mean 4.097 ns slow, 1.806 ns fast, spread 0.548 ns at slow, SRAM advance 0.70 to 0.96 ns slow and 0.27 to 0.44 ns fast on sign-off's extraction; 23.2 stages on average, 1,546 ``buf_16`` and 105 delay cells; clock power 21.911 of 61.181 mW at typ
     -
     -
     -
     -
     -
     -
     - ``r44_clock_baseline.rst``
   * - r45
     - ``f62d733``
     - first trial of the 1.1 clock tree, tree stage only on 1.0's placement: ``clk`` mean 3.060 ns slow (target 2.5), 1.308 ns fast, spread 0.367 ns, SRAM advance 1.31 to 1.43 ns slow and 0.55 to 0.61 ns fast (fast bound governs, SRAM side governs the mean), 16 stages, 1,026 ``buf_4`` leaves, clock power 11.24 mW at typ (1.0: 22.19 at the same stage); two earlier tries stopped by FLW-0944 and by a balancing overshoot (51 cells), both fixed; nothing routed
     -
     -
     -
     -
     -
     -
     - ``r45_clock_trial.rst``
   * - r46
     - ``e7e3132`` and the clock scripts of the next commit
     - second and third trials of the 1.1 clock tree (SRAM rows on the junction, then channel B's rows on the root, ``buf_16`` row drivers, no register buffers, ``buf_8`` as register-side delay), tree stage only: ``clk`` mean 2.870 then 2.806 ns slow (target 2.5), 1.247 then 1.226 ns fast, spread 0.306 and 0.317 ns, SRAM side still governs (four, then three ``buf_8`` a hub), clock power 11.39 and 11.35 mW at typ; third trial at global route: no overflow, setup -0.14 ns, hold +0.05 ns (1.0's same stage -0.13, +0.04), SRAM-input hold +0.80 ns slow and +0.33 ns fast on the estimate, ``clk`` 2.909 ns slow; not detail-routed
     -
     -
     -
     -
     -
     -
     - ``r46_clock_trial.rst``
   * - r48
     - ``f62d733``
     - CI from a clean clone (``.ci/run`` under ``env -i``, HOME empty, cores 4-11, the first with the content-decided stages of r42: synth, floorplan and place each "redo" for missing results): exit 0 in 1,239 s; function 4 passed, early 3 passed, check_floorplan all items passed (utilization 56.19%). Later commits of the session change only the clock scripts (tree stage, not in CI) and documents
     -
     -
     -
     -
     -
     -
     -
   * - r49
     - ``408d6b7``
     - 1.1 tree with each macro held to its own inputs' hold (allowance 0.25 / 0.12 ns), feed buffers on the SRAM routes, fixed balance target; tree stage and global route on 1.0's placement: ``clk`` 2.426 / 1.053 ns after the tree, 2.519 / 1.116 ns on the global-route estimate, one ``buf_8`` a hub, spread 0.308 ns, clock power 11.9 mW; FLW-0944 shown with an allowance of 5 ns
     - -0.08 (global route)
     - -0.54
     - +0.05
     - 0
     -
     -
     - ``r49_clock_trial.rst``
   * - r50
     - ``408d6b7``
     - first clean build of 1.1, stopped in the ECO: the pre-route rounds strung rebuffer chains (-0.078 to -0.907 ns); rounds rerun without the buffering move: +0.084 ns; incremental ECO route tried on its layout: 0 violations in 6 min 38 s, sign-off timing there -0.378 ns on the chain path, hold +0.050 ns
     - -0.53 (sign-off extraction, before the ECO)
     -
     - +0.01
     - 0
     - 0 (router)
     -
     - ``r50_first_build.rst``
   * - r51
     - ``3b7773f``
     - release 1.1 from a clean checkout: flow, ECO, revision-B ECO, both sign-offs with ``--record`` (SIGNOFF PASS, 29 and 30 checks) and the own checks; ``clk`` 2.282 / 1.000 ns, spread 0.341 ns, clock power 10.94 mW, total 50.17 mW; flow layout before the ECO passes sign-off timing (SRAM inputs +0.37 / +0.14 ns)
     - +0.487
     - 0
     - +0.040
     - 0
     - 0
     - 886,550 um2 cells
     - ``r51_make_signoff.rst``
   * - r52
     - ``3b7773f``
     - hand-off views of both revisions (the steps of ``make handoff-all``), both check-views PASS; every port arc against 1.0's views: the same 627 arc tables, ``clk`` insertion 1.0 ns earlier at fast, 2.0 ns at slow
     -
     -
     -
     -
     -
     -
     - ``r52_handoff_views.rst``
   * - r53
     - ``482d1da``
     - ``--release`` on r51's build, both configurations: SIGNOFF PASS (30 and 31 checks, record and goals pass)
     - +0.487
     - 0
     - +0.040
     - 0
     - 0
     -
     - ``r53_release.rst``
   * - r54
     - ``8bca4a0``
     - CI from a clean clone (``.ci/run`` under ``env -i`` with only PATH, FLOW_HOME, PDK_ROOT, PDK and PYTHON_EXE, HOME empty, cores 0-7): exit 0 in 1,123 s; function 4 passed, early 3 passed (lock N/A outside the workspace), check_floorplan all items passed (56.19%). The later commits change only records and documents
     -
     -
     -
     -
     -
     -
     -
   * - r55
     - ``d50c098``
     - incremental ECO route on r51's routed base (scratch, six threads): 0 violations after 450 s, sign-off's timing groups pass; the incremental route becomes the ECO's default
     - +0.447
     - 0
     - +0.048
     -
     -
     -
     - ``r55_incremental_eco.rst``
   * - r56
     - ``4104c91``
     - tree stage on r51's placement after the SRAM margin moved into the SDC: ``4_cts.odb`` bit-identical to r51's
     -
     -
     -
     -
     -
     -
     - ``r56_tree_identity.rst``
   * - r57
     - ``8a9763f``, ``334d83b``
     - fill on 1.1's layout: the kit's density deck passes, LVS passes, the extra rules' fill width and space markers (1,556 on Metal2) mended; sign-off's extraction reads no fill; fill as grounded metal costs 0.195 ns of setup; after the mend DRC with density passes on the new ECO's filled layout
     - +0.447
     - 0
     - +0.048
     -
     - 0 after the mend
     -
     - ``r57_fill_probe.rst``
   * - r58
     - ``334d83b``
     - release 1.2 build (``make signoff RECORD=--record``, clean clone): cut off by the machine's shutdown during revision B's sign-off; its build, log and results were lost, nothing of it is committed
     -
     -
     -
     -
     -
     -
     - ``r58_make_signoff.rst``
   * - r59
     - ``f176a40``
     - CI from a clean clone (``.ci/run`` under ``env -i`` with only PATH, FLOW_HOME, PDK_ROOT, PDK and PYTHON_EXE, HOME empty, cores 8-14): exit 0 in 1,325 s; function 4 passed, early 3 passed (lock N/A outside the workspace), check_floorplan all items passed (56.19%)
     -
     -
     -
     -
     -
     -
     -
   * - r60
     - ``7205e00``
     - release 1.2: one ``make signoff RECORD=--record NUM_CORES=8`` from a clean clone, exit 0 in 3 h 2 min: SIGNOFF PASS for both configurations (29 and 30 passed) with the kit's density rules, own checks PASS; fill-aware own timing PASS (setup +0.268 ns base, +0.170 ns revision B)
     - +0.447
     - 0
     - +0.048
     -
     - 0
     - 887,174 um2 cells
     - ``r60_make_signoff.rst``
   * - r61
     - ``3b7773f``, ``7205e00``
     - 1.1's views built again from its flow; 1.2's hand-off views of both revisions, check-views PASS; port arcs against 1.1: the same 627 arc tables, insertion to outputs within 22 ps, ``hclk`` inputs up to 0.62 ns more setup at slow
     -
     -
     -
     -
     -
     -
     - ``r61_handoff_views.rst``
   * - r62
     - ``7205e00``
     - ``make release NUM_CORES=14`` on r60's build, nothing rebuilt, exit 0 in 47 min 45 s: SIGNOFF PASS with ``--release`` for both configurations (30 and 31 passed, record and goals pass), own checks PASS
     - +0.447
     - 0
     - +0.048
     -
     - 0
     -
     - ``r62_release.rst``
   * - r63
     - ``7205e00``
     - one-net fill probe on r60's layout with signoff 1.6d: sign-off's extraction still reads no fill (9.950 fF with and without fill objects)
     -
     -
     -
     -
     -
     -
     - ``r63_fill_probe_again.rst``
   * - r64
     - ``7205e00``
     - CI from a clean clone (``.ci/run`` under ``env -i`` with only PATH, FLOW_HOME, PDK_ROOT, PDK and PYTHON_EXE, HOME empty, cores 8-14): exit 0 in 1,145 s; function 5 passed (lock compared), early 4 passed, placement N/A, check_floorplan all items passed
     -
     -
     -
     -
     -
     -
     -
   * - r65
     - ``e3fa6cf``
     - ``tests/fill_timing/run.sh`` with its new no-path case on r60's build: all five cases pass; with the 1e30 check disabled in a scratch copy, the no-path case fails (exit 0 where 1 is expected)
     -
     -
     -
     -
     -
     -
     - ``r65_fill_timing_test.rst``
   * - r66
     - ``6e32b9a``
     - model probe ``flow/probe/smooth_shift.py`` on smooth scenes without a defect, moved by up to 10 px on both axes: worst shift miss 7.7, 6.1 and 8.5 px at 192 x 128, 512 x 512 and 1024 x 1024 (5.5, 5.8 and 8.5 px along one axis)
     -
     -
     -
     -
     -
     -
     - ``r66_smooth_shift.rst``
   * - r67
     - ``ccd114b`` to ``3be80fa``
     - first build of the 1.3 RTL in the working checkout: reset tree lost its net name (FLW-0951, mended); first timing ECO failed sign-off (setup -0.944 ns, 2 capacitance and 2 macro-pin slew misses) from unestimated ``buf_1`` fanout buffers; with the ECO fix sign-off's parasitics, slack and electrical pass; revision-B patch finder mended for the ``ID`` byte (equiv, frozen, bench pass)
     - +0.314
     - 0
     - +0.066
     - 0
     - 0 (route)
     -
     - ``r67_first_13_build.rst``
   * - r68
     - ``6e32b9a``, ``ccd114b``
     - tests of the three 1.3 faults: bench runs ``masters``, ``powerup``, ``seeds seed=3`` and the ``ID`` check fail on the old RTL and pass on the mended one; ``make powerup`` FAIL before, PASS after; ``make signoff`` seen failing on a SIGNOFF OPEN verdict
     -
     -
     -
     -
     -
     -
     - ``r68_fault_tests.rst``
   * - r69
     - ``b0f0951``, ``3be80fa``
     - release 1.3: ``make signoff RECORD=--record NUM_CORES=8`` from a clean clone (fast-forwarded before its timing ECO): base SIGNOFF PASS (29 passed), own checks PASS; the run was cut off before revision B, whose recipe then ran on the same build: revision B SIGNOFF FAIL, 29 passed, failed electrical (3 pins over the fanout limit from the ECO patch's new cells), setup +0.315 ns, hold +0.066 ns, 79 cells changed
     - +0.314
     - 0
     - +0.066
     -
     - 0
     - 888,140 um2 cells
     - ``r69_make_signoff.rst``
   * - r70
     - ``3be80fa``
     - one-net fill probe on the 1.3 layout: sign-off still reads no fill (14.122 fF with and without the fill object)
     -
     -
     -
     -
     -
     -
     - ``r70_fill_probe_13.rst``
   * - r71
     - ``32fbb89``
     - CI from a clean clone (``.ci/run`` under ``env -i``, HOME an empty folder, cores 8-14): exit 0 in 1,573 s; function 5 passed, power-up PASS, early passed, check_floorplan all items passed (56.57%)
     -
     -
     -
     -
     -
     -
     - ``r71_ci.rst``
   * - r72
     - ``154d00a``
     - revision B's ECO and sign-off on r69's base, with the fanout split: SIGNOFF PASS (31 passed), own checks PASS; 3 nets split, 82 cells changed
     - +0.315
     - 0
     - +0.066
     -
     - 0
     - 888,472 um2 cells
     - ``r72_revb_fanout.rst``
   * - r73
     - ``154d00a``
     - release 1.3: ``make signoff RECORD=--record NUM_CORES=8`` from a clean clone, no fast-forward: base SIGNOFF PASS (29 passed), revision B SIGNOFF PASS (30 passed), own checks PASS on both, ``make signoff PASS``; the base's sign-off figures equal r69's; hand-off views of both revisions built, check-views PASS
     - +0.314
     - 0
     - +0.066
     -
     - 0
     - 888,140 um2 cells
     - ``r73_make_signoff.rst``
   * - r74
     - ``154d00a``
     - one-net fill probe on r69's base: sign-off 1.6d still reads no fill (14.122 fF with and without the fill object)
     -
     -
     -
     -
     -
     -
     - ``r74_fill_probe.rst``
   * - r75
     - ``837e3f6``
     - ``make revb-model``: exhaustive 4 x 8 and 1,000 random masks 4-connected, 0 mismatches; PASS
     -
     -
     -
     -
     -
     -
     - ``r75_revb_model.rst``
   * - r76
     - ``6e6c619``
     - the release bars: ``make signoff-base`` and ``make signoff-revb`` with ``RELEASE=--release`` side by side on r73's build: SIGNOFF PASS for both (30 and 31 passed, nothing open), own checks PASS
     - +0.314
     - 0
     - +0.066
     -
     - 0
     - 888,140 um2 cells
     - ``r76_release.rst``
   * - r77
     - ``f2b6a48``
     - CI from a clean clone (``.ci/run`` under ``env -i``, HOME an empty folder, cores 0-7, machine otherwise idle): exit 0 in 1,155 s; function 5 passed, power-up PASS, early passed, check_floorplan all items passed (56.57%)
     -
     -
     -
     -
     -
     -
     - ``r77_ci.rst``
   * - r78
     - ``2fba5a8``, check of ``5ae304d``
     - release 1.3's base built again to its filled GDS; ``make antenna-strict`` on it: ANTENNA STRICT FAIL, five SRAM address nets (``u_cl`` four, ``u_ds0`` one) at 227.5 to 241.7 from Metal3 up, three more at 208 to 219 standing; ``make check-macro-diodes``: FAIL, 1,311 points without a diffusion in reach, the five among them
     -
     -
     -
     -
     -
     -
     - ``r78_antenna_on_13.rst``
   * - r79
     - ``5ae304d``
     - first build with the SRAM diodes, from a clean clone: 3,132 diodes fixed before global placement; stopped at global route's placement check (four pairs of diodes on one site)
     -
     -
     -
     -
     -
     -
     - ``r79_make_signoff_stopped.rst``
   * - r81
     - ``ce7388e``
     - the one-net fill probe on r78's build, ``signoff 1.6d``: 14.122 fF with the fill object and without; the two ``tool:`` rows stay
     -
     -
     -
     -
     -
     -
     - ``r81_fill_probe.rst``
   * - r82
     - ``ce7388e``
     - CI from a clean clone under ``env -i``, cores 12 to 14 beside r80: exit 2 in 1,752 s; function, power-up, early, floorplan targets passed; ``make test-macro-diodes`` FAIL (3 points left after one round of insertion)
     -
     -
     -
     -
     -
     -
     - ``r82_ci_failed.rst``
   * - r80
     - ``e5bc2fe``; ECO from ``852fc64``
     - ``make signoff RECORD=--record`` from a clean clone, the timing ECO run again twice after two fixes to its diode step: base SIGNOFF OPEN (28 passed) and revision B SIGNOFF OPEN (29 passed), both with setup at slow -0.13 ns on ``s_ref_tvalid`` to ``u_frame_ctrl.def_ready``, the design's miss: not signed off; strict antenna check and ``check-macro-diodes`` (3,460 diodes) PASS on both, fill timing FAIL (-0.20 ns with fill); ``make signoff`` FAIL
     - -0.134
     - -0.30
     - +0.069
     -
     - 0
     - 917,489 um2 cells
     - ``r80_make_signoff.rst``
   * - r84
     - ``aa80148``
     - CI from a clean clone under ``env -i``, cores 12 to 14 beside r80: exit 0 in 1,816 s; ``test-macro-diodes`` and ``test-antenna-strict`` PASS
     -
     -
     -
     -
     -
     -
     - ``r84_ci.rst``
   * - r85
     - r80's build
     - a second setup repair on r80's ECO layout with sign-off's SPEF of it: could not run (signal 11 without an incremental route; RSZ-0074 with one, on the failing path's net)
     - -0.112
     -
     -
     -
     -
     -
     - ``r85_second_repair_probe.rst``
   * - r86
     - ``512b10e`` and the new case
     - bench with case ``c20`` (50 x 744, sub-pixel shift): PASS 16 of 16 on the RTL, FAIL on a copy with ``steps_y`` cut to 9 bits
     -
     -
     -
     -
     -
     -
     - ``r86_vertical_steps_case.rst``
   * - r87
     - r80's build; ``c9726c6``
     - probes of r80's setup miss: the port path's round trip, the ECO's repair without wire, and stale pin access after sizing (45 nets); with the mends, -0.295 ns after the pre-route rounds on the flow's estimate and +0.233 ns at placement on the port path
     - -0.295
     -
     -
     -
     -
     -
     - ``r87_setup_miss_causes.rst``
   * - r88
     - ``c9726c6`` to ``52c0889`` (sign-off configuration ``a2cef2a``)
     - ``make signoff RECORD=--record`` from a clean clone in five attempts, its two halves side by side at the end: base SIGNOFF PASS (29 passed), revision B SIGNOFF PASS (30 passed, 108 cells changed); own checks, strict antenna check and ``check-macro-diodes`` (3,456 diodes) PASS on both; hand-off views of both, ``check-views`` PASS
     - +0.288
     - 0.00
     - +0.071
     - 0
     - 0
     - 905,899 um2 cells
     - ``r88_make_signoff.rst``
   * - r89
     - ``e67cf8b``
     - CI from a clean clone under ``env -i``, cores 8 to 14: every step passed in 1,658 s; exit status not captured
     -
     -
     -
     -
     -
     -
     - ``r89_ci.rst``
   * - r90
     - r88's build (``5cbba7b`` and later: records and documents only)
     - the release bars on r88's build: base SIGNOFF PASS (30 passed) and revision B SIGNOFF PASS (31 passed), record 21 of 21 each, own checks PASS on both
     - +0.288
     -
     - +0.071
     -
     - 0
     -
     - ``r90_release.rst``
