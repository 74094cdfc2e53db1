r08: channel A widened, SRAM clock branch, first converging global route
========================================================================

Commit ``7880e04`` (flow) on the RTL of ``b1c5f01``, eight threads, from
synthesis to global routing. Channel A got 52% of the height between the
macro rows (44% in r06), the SRAM clock pins got their own branch, and the
route stage does no repair of its own.

Placement
---------

.. code-block:: text

   Channel fence: 14334 cells in channel A, 35782 kept out, 30 contested, 99 free
   Channel A: 237215 um2 of cells on 535317 um2 of rows (44.3 %), the rest: 562914 um2 on 889773 um2 (63.3 %)
   slow  setup WNS   -0.052 ns  TNS     -0.319 ns
   Metal2          168771         91678           54.32%             0 /  0 /  0
   Metal3          292077        150444           51.51%             0 /  0 /  0

.. image:: r08_place_congestion.png
   :width: 480

The cells of channel A still gather in its middle, between the ``EQ``
copies, and leave its west end nearly empty.

Clock tree
----------

The tree builder balanced the registers only. The SRAM branch
(``flow/sram_clock_branch.tcl``) took 1 root, 4 row and 13 leaf buffers and
17 delay cells in two rounds. From ``4_cts_clock.rpt``:

.. code-block:: text

   registers clk   slow   6363 pins  min  2.828  mean  3.223  max  3.572 ns
   registers clk   fast   6363 pins  min  1.443  mean  1.743  max  2.000 ns
   registers hclk  slow    314 pins  min  0.654  mean  0.785  max  0.798 ns
   sram advance slow  min  0.879  max  1.138 ns over 25 pins
   sram advance fast  min  0.406  max  0.610 ns over 25 pins

In r06 the stock tree had clocked every macro 0.03 to 0.42 ns after the mean
register clock. The post-tree repair then inserted 966 hold buffers (scan
shift paths, which see the whole 0.74 ns spread of the register tree) and
left setup at -0.42 ns (TNS -5.5 ns, 32 endpoints) on placement parasitics.

.. code-block:: text

   u_labeler.hint_addr[5]   -0.42   from u_labeler.s1_y[9]
   u_resolver.regions[9]    -0.37   from u_resolver.wb0_valid
   u_frame_ctrl.enable[3]   -0.30   from s_ref_tvalid (input, 3.7 ns budget)
   u_labeler.ds_wb0_data[0] -0.19
   u_ds0.u_macro/A_ADDR[3]  -0.15

The first three have a cause in the RTL, fixed in ``5fe618e``: a zero
compare at the head of the labeler's merge loop, the record handshake
folded into the region counter's carry chain, and clock-enable windows
decoded from ``state_next`` behind the input handshake.

Global route
------------

The extra iterations converged this time, but not to zero:

.. list-table::
   :header-rows: 1

   * - iteration
     - r06 markers
     - r08 markers
   * - 5
     - 29,967
     - about 700
   * - 15
     - 30,650
     - about 180
   * - 30
     -
     - about 100

.. code-block:: text

   Metal4          414979         99245           23.92%             0 /  1 / 30
   Total          1403241        525619           37.46%             2 /  3 / 42
   [ERROR GRT-0116] Global routing finished with congestion.

The 69 tiles left at iteration 25 lie in channel A at x 900 to 1800 um, each
one track over (17 vertical or 20 to 24 horizontal tracks). ``5fe618e``
lowers the Metal2 and Metal3 reserves from 0.65 and 0.5 to 0.6 and 0.45,
about one more track each way. Not run: detailed routing, GDS, sign-off.
