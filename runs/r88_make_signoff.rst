r88: the build with the mends of r87, signed off
================================================

A fresh clone of ``c9726c6`` with an empty ``build/`` (a link to an empty
folder), cores 0 to 7, from 23:39 UTC, ran ``make signoff RECORD=--record
NUM_CORES=8``. The same clone was fast-forwarded four times, each time
after a stop, and the command or its parts were started again. The
content stamps kept every stage whose inputs had not changed.

.. list-table::
   :header-rows: 1

   * - attempt, commit
     - what ran
     - how it ended
   * - 1, ``c9726c6``
     - synthesis to the clock tree, global route, pre-route rounds
     - stopped at 00:23 in detailed routing: the rounds reached +0.198 ns
       on the flow's estimate with 22 pins outside their guides; pin access
       and a full global route then left none but read -0.866 ns
       (``u_correlator.u_stream_x.b_left[9]``)
   * - 2, ``73a846b``
     - the route stage again, the rounds only reporting those pins
     - stopped at 00:55 in detailed routing, to start it once more on
       ``e1a49e9``, whose change of ``flow/route_guides.tcl`` is a route
       input
   * - 3, ``e1a49e9``
     - route stage, final report, timing ECO, fill, base sign-off
     - stopped at 02:14: setup +0.288 ns, but ``electrical`` failed on
       three SRAM inputs over their slew limit, and ``slack`` on the
       pending rows of setup, under which nothing failed any more
   * - 4, ``5100648``
     - timing ECO
     - signal 8 at its first ``insert_buffer``, now ahead of repair
       (``dpl::Opendp::pointOffMacro``)
   * - 5, ``52c0889``
     - timing ECO and fill (``make fill NUM_CORES=8``), then ``make
       signoff-base RECORD=--record NUM_CORES=7`` on cores 0 to 6 and
       ``make signoff-revb RECORD=--record NUM_CORES=8`` on cores 7 to 14,
       side by side
     - both verdicts SIGNOFF PASS, every own check passing; the base's
       release run (r90) and both revisions' hand-off views followed

The two recipes are the halves of ``make signoff``, which runs them one
after the other. They ran side by side to fit the session, as in r76.

Route stage
-----------

.. code-block:: text

   macro diodes: 3132 fixed in front of SRAM inputs, 3 of them beyond reach
   macro diodes: 303 added, 19 at SRAM inputs, 284 at gates that SRAMs drive, 49 of them fixed over movable cells
   macro diodes: 1 added, 0 at SRAM inputs, 1 at gates that SRAMs drive, 0 of them fixed over movable cells
   macro diodes: 20 added, 0 at SRAM inputs, 20 at gates that SRAMs drive, 1 of them fixed over movable cells
   pre-route round start: setup -0.845 ns, TNS -1.13 ns, hold 0.050 ns
   pre-route round 1: setup 0.067 ns, TNS 0.00 ns, hold 0.050 ns
   pre-route round 2: setup 0.198 ns, TNS 0.00 ns, hold 0.050 ns
   route guides, pre-route rounds: 22 pins outside their net's guides
   pre-route round final: setup 0.198 ns, TNS 0.00 ns, hold 0.050 ns

r80's rounds ended at -0.347 ns. On sign-off's extraction of the routed
base the worst setup endpoint read +0.09 ns (``u_resolver.issued[9]``), and
the port path from ``s_ref_tvalid`` to ``u_frame_ctrl.def_ready`` no longer
came near the top.

Timing ECO
----------

Two probes on r80's base, in the ECO's own session set-up (estimate from
global routes, sign-off's SPEF over it, seven threads, nothing written
back), decided the ECO's changes between attempts 3 and 5. With
``check_placement`` first, ``insert_buffer`` at ``u_cp_ref`` A_ADDR[1]
ran through (``count 2``, ``check_placement done``, ``insert done``).
After a ``repair_design`` that stopped on RSZ-0074 inside the tee that
reads the net's name, ``sta::max_slew_violation_count`` read 0 where it
read 2 before the repair, and ``report_check_types -max_slew -violators``
wrote an empty file. Why sta then sees no violation was not traced; the
ECO's comment puts it on the global-route estimates of the nets that
repair touched, which no probe separated. Two more probes on r80's placed
database showed that ``utl::teeStringBegin`` and ``teeStringEnd``, with no
error between them, leave a later ``report_checks > file`` intact. The
probe scripts were not committed.

.. code-block:: text

   ECO: buffer eco_macro_slew_0 beside u_cp_def.u_macro/A_REN
   ECO: buffer eco_macro_slew_1 beside u_cp_def.u_macro/A_MEN
   ECO: buffer eco_macro_slew_2 beside u_cp_ref.u_macro/A_ADDR[1]
   [INFO RSZ-0038] Inserted 4 buffers in 14 nets.
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 35 hold buffers.
   ECO: 110 nets with changed or moved pins
   ECO: incremental route ended with 0 violations after 382 s

22 nets with a pin outside their guides were kept out of repair from the
start, and slew repair stopped on RSZ-0074 on 9 more, each kept out in
turn (FLW-0966). The setup repair resized three cells and swapped one
pin pair, and met its own margin of 0.4 ns but for ``u_resolver.issued[9]``
(+0.360 ns on its estimate).

Base
----

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 673 s
   PASS  slack        42 of 42 items passed, 713 s
   PASS  drc          3 of 3 items passed, 3486 s
   SIGNOFF PASS pelotas_dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from the base's ``report.json``, with r80's for comparison:

.. list-table::
   :header-rows: 1

   * - figure
     - r80
     - r88
   * - setup at slow (worst endpoint)
     - -0.134 ns (``u_frame_ctrl.def_ready``)
     - +0.288 ns (``u_resolver.issued[9]``; ``def_ready`` +0.492 ns)
   * - hold at slow / typ / fast
     - +0.211 / +0.135 / +0.069 ns
     - +0.223 / +0.150 / +0.071 ns
   * - clock-pin slew at typ, ``clk`` latency at slow
     - 112.3 ps, 2.254 ns
     - 128.7 ps, 2.284 ns
   * - port skew at slow, ``clk`` / ``hclk``
     - 0.181 ns (``clk``)
     - 0.182 / 0.148 ns
   * - power at typ, IR drop VDD / VSS
     - 51.23 mW, 0.326%
     - 50.37 mW, 0.314 / 0.284%
   * - cell area, logic cells
     - 917,489 um2, 42,665
     - 905,899 um2, 42,638
   * - worst SRAM input slew at slow
     - within the limit
     - 0.576 ns (``u_cp_ref`` A_REN, limit 0.595 ns)
   * - ``clk`` latency at fast, ``synth_cells``
     - 0.984 ns, 90,191
     - 1.000 ns, 54,627
   * - frame cycles, 1024 x 1024 / 1024 x 48
     - 1,084,201 / 69,617
     - 1,084,201 / 69,617 (revision B 69,619)

From the base's ``mutants`` and ``coverage`` items:

.. code-block:: text

   all       100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control   90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   note: survivor 102 (control): rtl/corr_score.v:92 ...; survivor 103 (control): rtl/labeler.v:510 ...
   lines     99.945 % (at least 90), 1829 of 1830 covered
   branches  99.552 % (at least 90), 888 of 892 covered

The own checks of the base all pass: reset simulation, floorplan targets
(56.32% starting utilization), scan shift, ``check-macro-diodes`` (3,456
diodes, 3,416 points in reach), fill density, and fill timing:

.. code-block:: text

   setup slack, slow                  >= 0         0.2884    0.2103   -0.0781  PASS
   hold slack, slow                   >= 0         0.2229    0.2203   -0.0026  PASS
   hold slack, fast                   >= 0         0.0707    0.0692   -0.0015  PASS
   hold slack, typ                    >= 0         0.1496    0.1494   -0.0002  PASS
   clk clock-pin slew, typ            <= 0.150     0.1287    0.1296   +0.0009  PASS
   FILL TIMING PASS

The strict antenna check ran beside sign-off:

.. code-block:: text

   antenna-strict: klayout exit 0 after 1358 s, 4 threads
   gates over 220 or another rule, failing: 0
   gates over 200 and at most 220, standing: 2
     cell pelotas_dse at (1715.165, 12.375) in input7535 (sg13g2_buf_1): ratio 200.4 from Metal3 up (bar 200)
   ANTENNA STRICT PASS

The one standing gate is the input buffer of a port on the south edge,
not at an SRAM. The base's hand-off views were built from this layout
(``make handoff HANDOFF_REV=base``) and ``make check-views`` passed on
them against this sign-off run.

Revision B
----------

The patch finder found the patch on the new base netlist (231 endpoints
differ on 65,536 patterns; rectified at the nets of ``_66389_`` with 79
new cells and of ``_58929_`` with 4; 0 endpoints differ on fresh
patterns). The frame_ctrl change renumbered the synthesized cells, so
revision B's frozen exceptions were read again from this patch
(``a2cef2a``): the first revision-B sign-off of this build, before that,
failed ``frozen`` on the old names and was stopped. The ECO added 83
cells and removed 17, split four nets for the fanout limit, and its
antenna repair inserted 4 diodes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 350 s
   PASS  slack        42 of 42 items passed, 382 s
   PASS  frozen       11 of 11 items passed, 464 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS pelotas_dse_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Setup at slow +0.286 ns (+0.209 ns with the fill), hold at fast +0.070 ns,
50.37 mW, 906,389 um2 of cells. Its own checks pass: 108 standard cells
changed (91 added, 17 removed; budget 300), scan shift, TopVia1 to
TopMetal2 with their fill as the base's, fill density, fill timing,
``check-macro-diodes`` (3,456 diodes) and the strict antenna check (the
base's one port buffer at 200.4 standing, nothing failing).

``runs/signoff.csv`` is as the two ``--record`` runs wrote it.

Hand-off views
--------------

``make handoff HANDOFF_REV=base`` and ``make handoff
HANDOFF_ODB=build/revb_flow/.../revb/6_final.odb HANDOFF_REV=revb`` built
the views of both layouts, and ``make check-views`` passed on each
against its sign-off run. They were not compared arc by arc with 1.3's
views, which this build does not hold.


