r69: release 1.3, ``make signoff`` from a clean checkout
========================================================

A fresh clone of ``b0f0951`` with an empty ``build/`` (a link to an empty
folder), cores 0 to 7, started at 15:51 UTC:

.. code-block:: text

   make signoff RECORD=--record NUM_CORES=8

While the clone was in detailed routing (16:52), r67 showed that the
timing ECO of that commit fails sign-off on this layout, and the clone was
fast-forwarded to ``3be80fa``. The commits between change
``flow/eco_timing.tcl``, ``signoff/pending``, ``eco/README.rst`` and
``tests/eco_patch/run.sh``. The first two are read first by the timing ECO
stage and by sign-off, which both ran after the fast-forward (the log
shows ``ECO: 6 new buffers made buf_4``); the other two are not read by
the build. Every stage before the ECO ran on flow inputs that are the same
in both commits.

.. image:: r69_filled_layout.png
   :width: 480

The filled base layout of 1.3 (``make fill-pictures``): four macro rows
and the two logic channels joined at the east end, as in 1.2.

.. image:: r69_sram_edge.png
   :width: 480

Close view, 50 x 35 um, of an SRAM edge with the Metal2 and Metal3 fill.

The base
--------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - step
     - wall time
     - result
   * - synthesis to placement
     - 12 min
     - reset tree on ``_022522_`` (FLW-0953), as in r67
   * - tree stage
     - 5 min
     - 16 of 17 registers moved off branch nets, the longest 161.6 um;
       ``u_closing.k2_y[6]`` stays (FLW-0901, 238.1 um)
   * - global and detailed route, final report
     - 49 min
     - detailed route 0 violations (2,121 s)
   * - sign-off's extraction, timing ECO, report and GDS
     - 23 min
     - start +0.21 / -0.01 ns; 6 new buffers made ``buf_4``, 2 buffers
       beside ``CP_REF``'s address pins, 71 hold buffers, 166 nets routed
       again, 0 violations after 368 s
   * - fill
     - 90 s
     - 251,789 pieces
   * - sign-off of ``signoff/pelotas_dse.toml``
     - 51 min
     - SIGNOFF PASS, 29 passed; DRC with density and extra rules 3,027 s,
       LVS 1,072 s, gate simulation 2,626 s at ``-j 8``
   * - own checks
     - 9 min
     - scan shift, reset xsim, check_floorplan, fill density and
       clearance, fill-aware timing: PASS

.. code-block:: text

   PASS  slack        42 of 42 items passed, 456 s
           note: nothing fails under the pending row pelotas_dse*:slack:setup/func/slow_1p08V_125C in signoff 1.6d: remove the row if its fault is mended
           note: nothing fails under the pending row pelotas_dse*:slack:hold/func/* in signoff 1.6d: remove the row if its fault is mended
   PASS  drc          3 of 3 items passed, 3027 s
   figures: ... synth_cells=90191 ... cell_area_um2=8.8814e+05 wire_length_um=3.1495e+06 power_mw=49.489 period_ns=8.333 setup_slack_ns=0.31411 hold_slack_ns=0.06589 ...
   SIGNOFF PASS pelotas_dse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks PASS

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r60 (1.2)
     - r69 (1.3)
   * - setup at slow
     - +0.447 ns
     - +0.314 ns (``u_labeler.back_hit[1]`` to ``ds_wb0_data[60]``)
   * - hold at slow / typ / fast
     - +0.166 / +0.098 / +0.048 ns
     - +0.240 / +0.140 / +0.066 ns (typ and fast: ``s_ref_tvalid`` to
       ``u_frame_ctrl.ref_held``)
   * - worst clock-pin slew at typ
     - 122.2 ps
     - 109.9 ps
   * - ``clk`` mean arrival, slow / typ / fast
     - 2.279 / 1.461 / 0.998 ns
     - 2.260 / 1.446 / 0.985 ns
   * - ``hclk`` mean arrival, slow / typ / fast
     - 0.771 / 0.488 / 0.328 ns
     - 0.595 / 0.377 / 0.254 ns
   * - port skew, ``clk`` / ``hclk`` at slow
     - 0.150 / 0.044 ns
     - 0.225 / 0.018 ns
   * - total power at typ, workload
     - 50.19 mW
     - 49.49 mW
   * - static IR drop, VDD / VSS
     - 0.296 / 0.279%
     - 0.304 / 0.282%
   * - cells (``size``, buffers and ties aside)
     -
     - 42,665 (bar 93,000)
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - coverage, lines / branches
     - 100 / 99.66%
     - 99.95 / 99.55%

The own checks' figures:

.. code-block:: text

   utilization        PASS  56.63 % (56 +/- 1), cells 806994 um2 over rows 1425090 um2
   scan_chains        PASS  9 chains, lengths 799 (clk), 799 (clk), 799 (clk), 799 (clk), 799 (clk), 798 (clk), 798 (clk), 798 (clk), 314 (hclk), every SCE on scan_en

   layer        block          rule  worst low worst high          rule  fill to edge
   Activ       41.38%     35 to 55%     39.20%     42.46%     25 to 65%       1.10 um
   GatPoly     17.76%       15% min     16.46%     20.14%          none       no fill
   Metal1      39.57%     35 to 60%     39.03%     39.81%     25 to 75%       0.42 um
   Metal2      39.84%     35 to 60%     34.36%     46.56%     25 to 75%       0.42 um
   Metal3      39.71%     35 to 60%     32.09%     47.01%     25 to 75%       0.42 um
   Metal4      42.29%     35 to 60%     35.63%     46.22%     25 to 75%       0.42 um
   Metal5      38.65%     35 to 60%     33.34%     42.45%     25 to 75%       0.42 um
   TopMetal1   48.35%     25 to 70%     47.74%     48.71%          none       3.00 um
   TopMetal2   48.39%     25 to 70%     47.73%     48.64%          none       3.00 um

   figure                             limit       without      with    change  verdict
   setup slack, slow                  >= 0         0.3141    0.1603   -0.1538  PASS
   hold slack, slow                   >= 0         0.2404    0.2433   +0.0029  PASS
   hold slack, fast                   >= 0         0.0659    0.0653   -0.0006  PASS
   hold slack, typ                    >= 0         0.1403    0.1392   -0.0011  PASS
   clk clock-pin slew, typ            <= 0.150     0.1099    0.1072   -0.0027  PASS
   clk register latency mean, slow    <= 2.5       2.2595    2.3091   +0.0496  PASS
   clk register latency mean, fast    <= 1.4       0.9848    1.0037   +0.0189  PASS
   FILL TIMING PASS

Setup at slow is 0.13 ns lower than 1.2's, on a labeler path through the
buffer tree of ``back_hit[1]``; it was not traced further. The ``hclk``
tree was built again on the new placement and its registers come 0.18 ns
earlier at slow.

The run was cut off after the base
----------------------------------

At 18:19, after the base's own checks and before revision B, the whole
run stopped with the machine's other runs, with no error line in its log.
Its revision-B half was then run as its own recipe in the same clone and
build, cores 0 to 7, from 18:30:

.. code-block:: text

   make signoff-revb RECORD=--record NUM_CORES=8

So the single command gave the base's verdict, and the revision-B verdict
comes from its recipe on the same build, as in r51.

Revision B
----------

.. code-block:: text

   wide run: 65536 patterns, 270 endpoints differ, 82 patterns kept for the search
   rectified at _034791_ (driver _114023_) by _001536_, 59 new cells
   rectified at _024340_ (driver _102450_) by _024338_, 3 new cells
   cells added: 62, removed: 16
   patched netlist, fresh patterns: 0 endpoints differ
   ECO: 62 cells added, 16 removed, 16 nets dropped
   ECO: 125 nets to route again

The ECO routed to 0 violations, and its fill kept the base's TopMetal
fill whole and redrew Metal1 to Metal5 in 116 to 1,496 grid cells around
the changes (251,665 pieces). Sign-off of ``signoff/pelotas_dse_revb.toml``
failed one check:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 175 s
   FAIL  electrical   13 of 19 items passed, 231 s
           fail fanout/func/slow_1p08V_125C: 3 pins over; worst fanout9279/X 10 (at most 8), input7532/X 9 (at most 8)
   PASS  slack        42 of 42 items passed, 241 s
   PASS  frozen       11 of 11 items passed, 255 s

The same pins fail in every mode and corner: ``fanout9279/X`` with 10
loads, ``input7532/X`` and ``input7533/X`` with 9. Sign-off's raw fanout
report also lists ``fanout13519/X`` with 12, of which 7 are antenna diodes;
sign-off counts diodes as no fanout (its note), and the base has the same
net, so that pin does not fail. The base passes the same check,
so the extra loads are the patch's: 2 of the 10 loads of ``fanout9279`` and
4 of the 9 of ``input7532`` are its new cells (``revb_eco_*``), which
``scripts/eco_patch.py`` connects to base nets of the right value near the
replaced gate with no regard to their fanout. Revision B's slack at slow is
+0.315 ns for setup and +0.066 ns for hold at fast.

A patch finder that reuses a net only with room for two more loads was
tried on r67's revision-B netlists (core 12): it still left two nets over
the limit and one endpoint differing on the final check, and it was not
kept. The miss stands in ``signoff/pending`` with its figure.

The whole verdict:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2387 s
   SIGNOFF FAIL pelotas_dse_revb (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
   PASS 79 standard cells changed, budget 300

Revision B's own checks after the cell budget (scan shift, the TopVia1 to
TopMetal2 comparison, fill density and fill-aware timing) were still
running when this record was written, and their results are not in it.

Hand-off views
--------------

``make handoff HANDOFF_REV=base HANDOFF_JOBS=6`` and ``make check-views
HANDOFF_REV=base`` on this build, cores 8 to 14: check-views PASS, 19 of
19 views, the slow SPEF equal to sign-off's but for ``*DATE``, flat timing
from the views equal to sign-off's (setup 2.1272 ns, hold 0.1403 ns at
typical), and ``clk`` to ``m_rec_tdata[0]`` at 1 fF 1.258 / 1.861 /
2.930 ns at fast / typ / slow. Revision B's views were not built, since it is not signed off. The views were not compared
arc by arc with 1.2's (``make compare-arcs``), whose views this machine
does not hold.

Not run
-------

``make release`` (the release bars) was not run on this build.
