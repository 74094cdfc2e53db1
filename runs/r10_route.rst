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
