r44: clock structure and cost of release 1.0 (baseline)
=======================================================

``scripts/clock_cost.tcl`` (``make clock-cost``) reports the clock structure
of a saved database and what it costs: register latency for ``clk`` and
``hclk`` (min, mean, max, spread) at slow, fast and typ, the SRAM clock
advance of every macro pin at slow and fast, the stages from the port to
each sink, the clock network's buffers, gates and delay cells with their
area, clock wire by layer, and power at typ on the workload's activity,
split as sign-off's power report splits it. It loads the three corners in
one session, reads the ``func`` constraints with the tree built, and either
sign-off's SPEF a corner or the flow's own estimate. The stages are counted
by tracing each sink's clock back to its port, driver by driver.

It ran on release 1.0's databases, on cores 8 to 11 at four threads, about
one minute each:

.. code-block:: text

   COST_ODB=build/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb \
   COST_SPEF_DIR=build/signoff/full/parasitics \
   COST_ACTIVITY=build/signoff/full/activity/activity.tcl ... scripts/clock_cost.tcl
   COST_ODB=build/flow/results/ihp-sg13g2/pelotas_dse/base/4_cts.odb COST_ESTIMATE=placement \
   COST_ACTIVITY=build/signoff/full/activity/activity.tcl ... scripts/clock_cost.tcl

The first is the signed-off layout of r31 (rebuilt identically by r34) on
the parasitics and workload activity of its whole sign-off run; the second
is the same flow's database after the tree (r29's flow, the one r31
finished) on the flow's placement estimate. The activity is sign-off's own
file for the routed netlist, so the power after the tree covers only the
pins whose names were kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree, flow estimate
     - signed-off layout, sign-off extraction
     - sign-off's report (r31)
   * - ``clk`` register latency, min / mean / max at slow (ns)
     - 4.099 / 4.231 / 4.391
     - 3.939 / 4.097 / 4.487
     - mean 4.097
   * - ``clk`` register latency spread at slow (ns)
     - 0.292
     - 0.548
     -
   * - ``clk`` register latency, min / mean / max at fast (ns)
     - 1.816 / 1.878 / 1.986
     - 1.713 / 1.806 / 2.077
     - mean 1.806
   * - ``hclk`` register latency, mean at slow and fast (ns)
     - 1.066, 0.462
     - 0.983, 0.435
     - 0.983, 0.435
   * - SRAM clock advance at slow (ns)
     - 0.886 to 1.108
     - 0.698 to 0.962
     -
   * - SRAM clock advance at fast (ns)
     - 0.416 to 0.493
     - 0.270 to 0.444
     -
   * - stages from the port to ``clk`` registers, mean / max
     - 23.2 / 26
     - 23.2 / 26
     -
   * - stages to the SRAM clock pins, mean / max
     - 8.4 / 9
     - 8.4 / 9
     -
   * - clock network power at typ (mW)
     - 22.190
     - 21.911
     - 21.908
   * - total power at typ (mW)
     - 61.413
     - 61.181
     - 61.393

The after-the-tree figures equal those of r29's flow report (integration
notes), and the latencies on sign-off's extraction equal sign-off's own to
the picosecond. Clock power agrees with sign-off's within 0.01%. The total
is 0.21 mW (0.35%) under sign-off's, in the sequential (17.19 against 17.38
mW) and macro groups; sign-off reads its own copies of the SRAM typical
Liberty files and the script the kit's, and that difference was not traced
further.

Extraction puts the SRAMs 0.19 ns less ahead at slow than the estimate did
(advance 0.70 to 0.96 ns against 0.89 to 1.11 ns), and the ``clk`` spread
is 0.55 ns against 0.29 ns. The r39 probe found the same direction.

Where the clock power goes (signed-off layout):

.. code-block:: text
   Clock network cells (count, area in um2)
     clk    buffer 1478 ( 66554.0)  inverter    0 (     0.0)  gate    5 (   154.2)  delay  105 (  1614.8)  total 1588 ( 68323.0)
     hclk   buffer   85 (  3855.6)  inverter    0 (     0.0)  gate    0 (     0.0)  delay    0 (     0.0)  total   85 (  3855.6)
     all    buffer 1563 ( 70409.6)  inverter    0 (     0.0)  gate    5 (   154.2)  delay  105 (  1614.8)  total 1673 ( 72178.6)
     sg13g2_buf_16                 1546    70126.6
     sg13g2_buf_4                    13      188.7
     sg13g2_buf_8                     4       94.3
     sg13g2_dlygate4sd1_1            55      798.3
     sg13g2_dlygate4sd3_1            50      816.5
     sg13g2_slgcp_1                   5      154.2
   
   Clock wire by layer (um)
     clock     Metal1    Metal2    Metal3    Metal4    Metal5 TopMetal1 TopMetal2      total
     clk           0     33231     70543     37146     75981         0         0    216901
     hclk          0      2050      1659      3957      2843         0         0     10509
     clock nets without routed wires: 0 of 1675

.. code-block:: text

   Power at typ on the activity of build/signoff/full/activity/activity.tcl (mW)
     group            internal  switching    leakage      total
     Sequential         16.578      0.606      0.008     17.191
     Combinational       0.695      1.156      0.008      1.858
     Clock              14.219      7.686      0.005     21.911
     Macro              20.202      0.000      0.019     20.221
     Pad                 0.000      0.000      0.000      0.000
     Total              51.694      9.447      0.040     61.181

Every one of the 1,546 clock buffers is a ``sg13g2_buf_16`` (70,127 um2),
leaves included, because the tree builder chose that
one buffer for characterization and placed one every 100 um along its
branches. Before each of the five clock gates stand six to eight delay
cells (``dlygate4sd1`` and ``dlygate4sd3``, about 0.25 and 0.6 ns each at
slow by their Liberty tables), from the group balancing (traced on the
database after the tree). These three are the causes that the clock plan for release
1.1 takes on (specification, Clock plan for release 1.1).

The script stops with an error where an input is missing; with an empty
SPEF folder it printed ``clock_cost.tcl: no SPEF .../slow_1p08V_125C.spef``
and exited 1.
