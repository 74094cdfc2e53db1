r60: release 1.2, one ``make signoff`` from a clean checkout
=============================================================

A fresh clone of ``7205e00`` with an empty ``build/`` (a link to an empty
folder), in one command, cores 0 to 7, started at 02:38:45 UTC under
``/usr/bin/time -v``. It repeats r58, which the machine's shutdown cut off
during revision B's sign-off; the flow inputs are r58's, and
``scripts/fill_timing.tcl`` now also fails when the timer finds no
constrained path:

.. code-block:: text

   make signoff RECORD=--record NUM_CORES=8

.. image:: r60_filled_layout.png
   :width: 480

The filled base layout: drawn metal and its fill on Metal1 to Metal5 and
TopMetal1, and the Activ fill in the macro halos (``make fill-pictures``).

.. image:: r60_sram_edge.png
   :width: 480

Close view, 50 x 35 um: the east edge of ``EQ3`` (left, Metal2 and Metal3
of the macro), the Metal3 fill pieces cut around the channel's wires.

.. image:: r60_channel_mouth.png
   :width: 480

Close view, 60 x 40 um: the south-east corner of ``CL`` where channel B
opens east, Metal2 to Metal5 with their fill.

The verdicts
------------

The command ended with exit 0 after 3 h 1 min 54 s of wall time (user
51,507 s, 481% of a core, peak 10.0 GB), its last lines:

.. code-block:: text

   revb: SIGNOFF PASS pelotas_dse_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   build/signoff/full.log: SIGNOFF PASS pelotas_dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   build/signoff/revb_full.log: SIGNOFF PASS pelotas_dse_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff PASS (see the verdict lines above)

Both configurations pass whole, the kit's density rules included in both
DRC runs, and the own checks of both revisions pass. The one row of
``signoff/pending`` (``tool:``, sign-off reads no fill) gives a note under
``slack`` and fails nothing. ``record`` is not applicable because
``--record`` writes ``runs/signoff.csv`` and compares nothing.

What the build did (result times)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - step
     - wall time
     - result
   * - synthesis to placement
     - 9 min
     - the netlist equals 1.1's rebuilt in r61 but for the checkout path in
       its ``src`` attributes, so the database hashes differ
   * - tree stage
     - 6 min
     - clock report equal line for line to 1.1's rebuilt in r61; 25
       registers moved off branch nets, the longest 158.0 um (the 200 um
       bound does not act)
   * - global and detailed route, final
     - 35 min
     - pre-route rounds -0.078 to +0.084 ns as in r51; detailed route 0
       violations
   * - sign-off's extraction, timing ECO, report and GDS
     - 16 min
     - 7 slew buffers and 2 resized cells as in r51, then 50 hold buffers
       (r51: 11), since the ECO now keeps the SDC's 0.17 ns at the macro
       clock pins and 0.07 ns of hold margin; 119 changed nets routed
       incrementally, 0 violations after 317 s, no fallback
   * - fill
     - 1 min
     - 251,727 pieces; 0.42 um (3.0 um on the TopMetal layers) clear of
       the outline
   * - sign-off of ``signoff/pelotas_dse.toml``
     - 40 min
     - SIGNOFF PASS, 29 passed; DRC with density and extra rules 2,380 s,
       LVS 979 s at ``-j 8``
   * - own checks of the base
     - 8 min
     - scan shift, reset xsim, check_floorplan, fill density and clearance,
       fill-aware timing: PASS

The ECO's own lines:

.. code-block:: text

   ECO start  worst slack max 0.45  worst slack min 0.02
   [INFO RSZ-0038] Inserted 7 buffers in 8 nets.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   ECO: 119 nets with changed or moved pins
   [INFO DRT-0199]   Number of violations = 342.     (first iteration)
   [INFO DRT-0199]   Number of violations = 0.
   ECO: incremental route ended with 0 violations after 317 s
   [INFO ANT-0002] Found 1 net violations.           (then 5 / 0 after the antenna round)

Sign-off of the base
--------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 219 s
           note: nothing fails under the pending row pelotas_dse*:slack in signoff 1.6d: remove the row if its fault is mended
   PASS  lvs          12 of 12 items passed, 979 s
   PASS  drc          3 of 3 items passed, 2380 s
   SIGNOFF PASS pelotas_dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``slack`` note is the ``tool:`` row of ``signoff/pending``: sign-off
reads no fill, so its slack is the layout's before fill, and the own
measurement below stands in.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r51 (1.1)
     - r60 (1.2)
   * - setup at slow
     - +0.487 ns
     - +0.447 ns
   * - hold at slow / typ / fast
     - +0.171 / +0.109 / +0.040 ns
     - +0.166 / +0.098 / +0.048 ns
   * - worst clock-pin slew at typ
     - 121.1 ps
     - 122.2 ps
   * - ``clk`` mean arrival, slow / typ / fast
     - 2.282 / 1.463 / 1.000 ns
     - 2.279 / 1.461 / 0.998 ns (typ from r62's items)
   * - ``hclk`` mean arrival, slow / typ / fast
     - 0.771 / 0.488 / 0.327 ns
     - 0.771 / 0.488 / 0.328 ns (r62's items)
   * - port skew
     - 0.148 ns
     - 0.150 ns
   * - clock power / total power at typ, workload
     - 10.94 / 50.17 mW
     - 10.95 / 50.19 mW
   * - static IR drop
     - 0.296%
     - 0.296%
   * - cell area
     - 886,554 um2
     - 887,174 um2

Setup moves from +0.487 to +0.447 ns with the incremental route, as in r55
on the same edits. The figures above are those of this run's log and
``report.json`` figures; the per-clock arrivals at typ and fast for
``hclk`` and at typ for ``clk`` are items, which ``make release`` (r62)
later overwrote in the same folder on the same build, so they are quoted
from r62's report. The own checks' figures (``check_floorplan``, fill
density and clearance, fill-aware timing):

.. code-block:: text

   utilization        PASS  56.24 % (56 +/- 1), cells 801455 um2 over rows 1425090 um2
   outline_ratio      PASS  1.500 (1.5 +/- 0.02), die 2262.24 x 1508.22 um
   scan_chains        PASS  9 chains, lengths 796 (clk), 796 (clk), 796 (clk), 796 (clk), 796 (clk), 796 (clk), 796 (clk), 796 (clk), 314 (hclk), every SCE on scan_en
   routing_layers     PASS  Metal2 to Metal5 in config.mk (Metal2 to Metal5 planned)
   check_floorplan: all items passed

   layer        block          rule  worst low worst high          rule  fill to edge
   Activ       41.38%     35 to 55%     39.28%     42.47%     25 to 65%       1.10 um
   GatPoly     17.77%       15% min     16.46%     20.16%          none       no fill
   Metal1      39.58%     35 to 60%     39.05%     39.87%     25 to 75%       0.42 um
   Metal2      39.84%     35 to 60%     34.52%     46.60%     25 to 75%       0.42 um
   Metal3      39.49%     35 to 60%     31.64%     46.96%     25 to 75%       0.42 um
   Metal4      42.16%     35 to 60%     35.26%     46.23%     25 to 75%       0.42 um
   Metal5      38.24%     35 to 60%     31.70%     42.29%     25 to 75%       0.42 um
   TopMetal1   48.35%     25 to 70%     47.74%     48.71%          none       3.00 um
   TopMetal2   48.39%     25 to 70%     47.73%     48.64%          none       3.00 um

   figure                             limit       without      with    change  verdict
   setup slack, slow                  >= 0         0.4473    0.2678   -0.1795  PASS
   hold slack, slow                   >= 0         0.1663    0.1647   -0.0016  PASS
   hold slack, fast                   >= 0         0.0483    0.0498   +0.0015  PASS
   hold slack, typ                    >= 0         0.0979    0.0959   -0.0020  PASS
   clk clock-pin slew, typ            <= 0.150     0.1222    0.1234   +0.0012  PASS
   clk register latency mean, slow    <= 2.5       2.2789    2.3281   +0.0492  PASS
   clk register latency mean, fast    <= 1.4       0.9978    1.0163   +0.0185  PASS
   FILL TIMING PASS

Revision B
----------

The revision-B ECO on the signed-off base database, then its fill and its
sign-off, from 04:32 to 05:41 UTC:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - step
     - wall time
     - result
   * - synthesis of the patched RTL
     - 1 min
     - 54,363 cells (sign-off's ``synth_cells``)
   * - functional ECO (``flow/eco_revb.tcl``), report and GDS
     - 14 min
     - 3 cells added, 6 removed (9 changed, budget 300); 17 nets routed
       again, 141 violations after the first iteration, 0 after the fourth;
       no antenna violation
   * - fill of the ECO's GDS
     - 2 min
     - the base's fill kept; Metal1 to Metal5 redrawn in 19, 318, 397, 248
       and 328 grid cells around the changes; TopMetal1 and TopMetal2 and
       Activ all kept from the base
   * - sign-off of ``signoff/pelotas_dse_revb.toml``
     - 42 min
     - SIGNOFF PASS, 30 passed (``frozen`` 11 of 11); DRC with density 2,515 s,
       LVS 850 s
   * - own checks of revision B
     - 7 min
     - cell budget, scan shift, TopVia1 to TopMetal2 against the base, fill
       density and clearance, fill-aware timing: PASS

.. code-block:: text

   PASS 9 standard cells changed, budget 300
   scan shift: PASS
   TopVia1 125/0: same (14170 shapes)
   TopMetal1 126/22: same (15971 shapes)
   TopMetal2 134/22: same (16008 shapes)
   compare_top_layers PASS

   figure                             limit       without      with    change  verdict
   setup slack, slow                  >= 0         0.4072    0.1698   -0.2374  PASS
   hold slack, slow                   >= 0         0.1663    0.1644   -0.0019  PASS
   hold slack, fast                   >= 0         0.0481    0.0495   +0.0014  PASS
   hold slack, typ                    >= 0         0.0977    0.0956   -0.0021  PASS
   clk clock-pin slew, typ            <= 0.150     0.1222    0.1234   +0.0012  PASS
   clk register latency mean, slow    <= 2.5       2.2788    2.3279   +0.0491  PASS
   clk register latency mean, fast    <= 1.4       0.9977    1.0160   +0.0183  PASS
   FILL TIMING PASS

.. list-table::
   :header-rows: 1

   * - figure (sign-off), revision B
     - r51 (1.1)
     - r60 (1.2)
   * - setup at slow
     - +0.445 ns
     - +0.407 ns
   * - hold (worst corner, fast) / at slow / typ / fast
     - +0.037 ns / not recorded
     - +0.048 ns / +0.166 / +0.098 / +0.048 ns
   * - worst clock-pin slew at typ
     - not recorded
     - 122.2 ps
   * - total power at typ, workload
     - 50.165 mW
     - 50.183 mW
   * - cell area
     - 886,458 um2
     - 887,078 um2

Revision B's densities are the base's within 0.03 points (Metal2 39.84%,
windows 34.51 to 46.59%). The fill costs revision B's worst setup path
0.237 ns against the base's 0.180 ns. ``report_checks`` at slow on the
measurement's own SPEFs (a session that sources ``scripts/fill_timing.tcl``
with ``FILL_STEP=time`` and then reports the worst path of each group)
names the same ``clk`` endpoint with and without fill in each revision:

.. code-block:: text

   base        u_interp.read_addr_q[0]$_DFFE_PN0P_/D    slack 0.45 without fill, 0.27 with
   revision B  u_labeler.run_data[7]$_SDFFCE_PN0P_/D    slack 0.41 without fill, 0.17 with

So revision B's worst path ends in the labeler, the unit that revision B
changes (whether the ECO's nine cells lie on it was not read), and the
fill loads it more than the base's worst path; why its nets gain more from
the fill was not traced.

.. image:: r60_revb_filled_layout.png
   :width: 480

Revision B's filled layout (``make fill-pictures`` on its
``6_filled.gds``).

``runs/signoff.csv`` was written by this run's ``--record`` and is
committed as the run left it. Not checked here: the ``shift`` mode with
fill (the own measurement times ``func`` only).
