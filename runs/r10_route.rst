r10: first routed layout, GDS and the timing ECO
================================================

Commit ``4417bfb`` on the frozen RTL (``5fe618e``), eight threads, from
synthesis to GDS, then the timing ECO on the routed database (``make eco``,
``flow/eco_timing.tcl``, commit of this record).

.. image:: r10_routed_layout.png
   :width: 560

Placement and clock tree
------------------------

Starting utilization 55.91% (``scripts/check_floorplan.tcl``, all items
pass). Placement read -0.53 ns at slow on placement parasitics. After the
tree, the setup passes after hold legalization (new in ``4417bfb``) left
nothing:

.. code-block:: text

   [INFO RSZ-0032] Inserted 586 hold buffers.
   worst slack max 0.05
   worst slack min 0.05
   tns max 0.00

From ``4_cts_clock.rpt`` (placement parasitics):

.. code-block:: text

   registers clk   slow   6368 pins  min  2.655  mean  2.911  max  3.279 ns
   registers clk   fast   6368 pins  min  1.362  mean  1.497  max  1.783 ns
   registers hclk  slow    314 pins  min  0.554  mean  0.681  max  0.701 ns
   ports stream clk   slow    72 registers  from mean  0.022 to  0.368 ns  skew  0.346 ns
   ports record clk   slow    92 registers  from mean -0.132 to  0.069 ns  skew  0.201 ns
   ports ahb    hclk  slow   118 registers  from mean -0.127 to  0.005 ns  skew  0.131 ns
   sram advance slow  min  0.955  max  1.137 ns over 25 pins
   sram advance fast  min  0.260  max  0.493 ns over 25 pins

The fast-corner advance of the macro with the least (0.26 ns) is below the
0.28 ns that the specification derives for a bare register-to-pin path, so
the hold repair keeps those inputs. The trim works at slow only.

Routing
-------

Global routing ended with no overflow after 13 extra iterations, in 80 s:

.. code-block:: text

   Metal2          174339         95838           54.97%             0 /  0 /  0
   Metal4          480243         82005           17.08%             0 /  0 /  0
   Total          1575194        465729           29.57%             0 /  0 /  0

Detailed routing took 65 minutes to zero violations in 18 iterations
(17,260, 5,943, 5,176, 1,183, ... 49 on Metal2 for three iterations, 4, 0).
Eleven antenna violations after it took one repair round and another
routing pass to clear. Fill and the GDS followed.

Timing of the routed database
-----------------------------

The final report, on extracted parasitics, read setup -2.84 ns (TNS -310 ns,
661 endpoints) and hold -0.25 ns at slow, with 75 slew and 29 capacitance
violations. The route stage had been set to repair nothing (r08), so a few
weak cells on long routed nets carried the worst paths:

.. code-block:: text

   3    0.289    1.816    1.367    4.835 ^ rebuffer13021/X (sg13g2_buf_1)
   3    0.632    3.926    3.312    9.487 ^ _47287_/Y (sg13g2_inv_1)
                                   12.984   data arrival time   (u_correlator.u_stream_x.b_left[9], -2.84 ns)

The timing ECO on the routed database repairs slew and capacitance first,
then setup and hold, on extracted parasitics, and routes the nets that it
touched again. Before that it delays three macro clocks whose advance had
grown past 1.15 ns on the routed register tree.

Sign-off of the routed database before the ECO
----------------------------------------------

``signoff run signoff/pelotas_dse.toml -D layout=base -j 6`` on the r10
layout, whole run, both modes, all three corners, 54 minutes. Every check
but timing, clocks and electrical passed on its own items; the failures of
the other checks below are the stale rows of ``signoff/pending`` (written
before any layout existed), which the tool asks to remove.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     4 of 4 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 102 (control): rtl/corr_score.v:92: bit 1 of the value after 'DIVIDE: begin' inverted, ...
           note: survivor 103 (control): rtl/labeler.v:510: u_labeler.tick stuck at 1 as the condition of 'if (tick) begin', ...
   PASS  goals        5 of 5 items passed
   FAIL  drc          3 of 4 items passed     (drc_violations 0; stale pending row)
   FAIL  lvs          12 of 13 items passed   (stale pending row)
   FAIL  routing      5 of 6 items passed     (router_violations 0; stale pending row)
   FAIL  ir           2 of 3 items passed     (ir_drop_pct 0.20; stale pending row)
   FAIL  power        4 of 5 items passed     (power_mw 61.8; stale pending row)
   OPEN  slack        34 of 42 items passed
   OPEN  electrical   7 of 19 items passed
   OPEN  clocks       14 of 16 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL pelotas_dse (not signed off)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typ / fast
     - -3.683 / +1.023 / +2.959 ns
   * - hold slack, func, slow / typ / fast
     - -0.234 / -0.219 / -0.217 ns
   * - recovery, func, slow
     - -0.359 ns (32 endpoints, reset tree from ``reset_sync``)
   * - slew and capacitance
     - 92 pins over slew and 57 over capacitance at slow
   * - clock-pin slew at typ
     - 404 ps at ``u_cp_ref.a_rdata[23]`` (limit 150 ps), one pin
   * - port skew
     - 0.496 ns (limit 0.5 ns with macros)
   * - power on the workload
     - 61.8 mW (clock 22.5, macros 20.2, leakage 0.016)
   * - static IR drop
     - 0.20% (2.45 mV), limit 3%
   * - DRC, LVS, antennas, routing
     - 0 violations, LVS clean (SRAMs as black boxes), 0, 0 markers
   * - cells
     - 42,531 logic cells (bar 93,000), 58,114 placed, 73.6% utilization with macros
   * - bench figures
     - workload 1,084,201 cycles, 1024 x 48 frame 69,617 cycles, two lanes
   * - coverage
     - 100% of lines, 99.66% of branches
   * - mutants
     - 100% over all modules (30 of 30), 90% in control logic (18 of 20)

The hold misses are scan shift paths into ``u_frame_ctrl`` from the
correlator, which the routed clock tree skews by more than the post-tree
estimate. Setup, recovery, slew and capacitance come from the unrepaired
long routed nets described above.

Own checks on the routed database
---------------------------------

``make own-checks FINAL_ODB=.../base/6_final.odb`` passed:

.. code-block:: text

   chain 0: 796 flops, pattern out after 796 cycles, PASS
   chain 8: 314 flops, pattern out after 314 cycles, PASS
   scan shift: PASS
   reset values: 0 mismatches, PASS
   reset xsim: PASS
   utilization        PASS  55.91 % (56 +/- 1), cells 796785 um2 over rows 1425090 um2
   port_edges         PASS  218 ports on their planned edges and layers
   check_floorplan: all items passed
   own checks PASS

The scan shift through all nine chains, the four-state reset simulation
(no control output unknown after reset) and the floorplan targets hold on
the routed layout too.

With the pending rows rewritten, ``signoff run --only
lock,design,slack,electrical,clocks,record,placement,grid,routing`` on the
same layout gave:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   OPEN  electrical   7 of 19 items passed
   OPEN  slack        34 of 42 items passed
   PASS  grid         7 of 7 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  routing      5 of 5 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF PARTIAL pelotas_dse (not signed off)

The whole run was not repeated after the rows changed.
