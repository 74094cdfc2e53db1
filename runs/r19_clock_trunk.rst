r19: clk trunk along the floorplan
==================================

r15's flow (clock nets on Metal4 and Metal5) with a trunk for ``clk``
(``flow/clock_trunk.tcl``): before the tree is built, the ``clk`` sinks are
split into channel A, channel B and the east column; a root buffer by the
port drives one tap at the centre of each region; the tree builder works only
below the taps, the five clock gates and ``hclk`` (``CTS_ARGS -clk_nets``);
and after the tree, delay cells in front of each group's first cell bring
every group to the latest group's mean latency. Eight threads, from
synthesis. Detailed routing was still running when this record was
written; its result is not part of it.

A first version delayed each tap by what all its groups lacked and left the
ungated registers of each tap 1.2 to 2.2 ns early against the gated groups
(hold -1.253 ns in the post-tree repair); it was stopped. The version kept
delays the root buffer of each tap's register tree and each clock gate
separately.

Figures
-------

After the tree, on placement parasitics:

.. code-block:: text

   Clock trunk: 54 delay cells; group means at slow (ns): ... 3.904 to 3.988
   registers clk   slow   6368 pins  min  3.875  mean  3.971  max  4.111 ns
   registers clk   fast   6368 pins  min  1.735  mean  1.862  max  2.027 ns
   ports stream clk   slow    72 registers  from mean  0.016 to  0.072 ns  skew  0.057 ns
   sram advance slow  min  0.884  max  1.138 ns over 25 pins
   sram advance fast  min  0.381  max  0.546 ns over 25 pins
   [INFO RSZ-0032] Inserted 127 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (tree builder alone)
     - r19 (trunk)
   * - register latency spread, slow, after the tree
     - 2.605 to 3.186 ns
     - 3.875 to 4.111 ns
   * - setup endpoints at global route before repair
     - 1,372
     - 830
   * - setup after the route stage's repair
     - -0.584 ns, 16 endpoints
     - -0.155 ns, 4 endpoints
   * - hold endpoints at global route
     - 1,470 (worst -1.860 ns), repair stalled
     - 189, all repaired with 51 buffers
   * - overflow
     - not reached
     - 0

The balance costs about 1 ns of insertion delay: the gated groups have the
deepest trees, and every other group is delayed to meet them. A shallower
tree under the clock gates would give that back.

The full global route that ended the route stage (``flow/post_grt.tcl`` of
that run) was followed by an estimate of setup -1.17 ns (TNS -17.42 ns) and
hold -0.13 ns. A rebuild from commit ``1a9cd3f``, where the script only runs
an empty incremental round, reproduced the placement and the tree exactly
(same database checksums and figures) and read setup -1.17 ns (TNS
-21.21 ns) and hold -0.02 ns at the same point, so the full route was not
the cause. Between the repair (-0.155 ns) and that point the route stage
legalizes the repair's cells (up to 73 um of movement), routes them again,
and repairs antennas (55 jumpers on 52 nets, 59 diodes). Which of these
costs the 1 ns was not found. The worst path then ran inside the labeler
with 0.44 ns of clock skew against it:

.. code-block:: text

   Startpoint: u_labeler.back_hit[0]$_DFFE_PN0P_     clock network delay 4.817
   Endpoint: u_labeler.ds_wb0_data[12]$_DFFE_PP_     clock network delay 4.373
                                                     -1.171   slack (VIOLATED)

The register clocks read 4.4 to 4.8 ns here against 3.9 to 4.1 ns after the
tree, so the trunk's estimate still misses global routing by a few tenths.
The recovery paths of the reset tree met with 2.8 ns to spare.

Not run: detailed routing to its end (the rebuild was stopped in it), the
final report, sign-off.
