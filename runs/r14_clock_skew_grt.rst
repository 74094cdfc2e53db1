r14: scan chains by clock gate, stopped at global route on clock skew
=====================================================================

r13's changes plus two: scan stitching that keeps the flops of one clock
gate together within each stretch of a chain (``flow/scan_stitch.tcl``), and
a full global route at the end of the route stage that stops the run on
overflow (``flow/post_grt.tcl``, with ``-allow_congestion`` back for the
stage's own incremental routes). Eight threads, from synthesis. Stopped by
hand in the route stage's hold repair.

Scan chains and the tree
------------------------

The chains changed clock gate 64 times (3 to 11 a chain, 1,637 in r13) for
185 mm of chain wire. After the tree the flow inserted 337 hold buffers (631
in r13) and read setup -0.01 ns and hold +0.05 ns on placement parasitics.
21 registers moved from branch nets to leaves. All SRAM leaves met the
fast-corner advance without holding a delay cell back (least 0.292 ns).

The tree itself was worse balanced than r13's, as ``4_cts_clock.rpt`` shows
for the stream port registers, which sit by the west edge:

.. code-block:: text

   registers clk   slow   6368 pins  min  2.681  mean  2.931  max  3.536 ns
   ports stream clk   slow    72 registers  from mean -0.027 to  0.604 ns  skew  0.631 ns

The latest of them hang on ``clkbuf_leaf_13_clk_regs``, whose input wire
from ``clkbuf_5_0_0_clk_regs`` (seven leaves, 336 fF) took 0.95 ns.

Global route
------------

The route stage repaired 1,117 setup endpoints to one left at -0.559 ns
(``u_correlator.u_stream_x.win_mag[27]``) and then found 1,328 hold
endpoints, worst -1.174 ns, TNS -630 ns. The run was stopped there, since
that repair would have put thousands of buffers into a tree fault.

Routing the same ``4_cts.odb`` globally in a session of its own and reading
the clock arrivals on global-route parasitics (``flow/clock_report.tcl``):

.. code-block:: text

   registers clk   slow   6368 pins  min  2.778  mean  3.403  max  5.101 ns
   ports stream clk   slow    72 registers  from mean -0.211 to  0.756 ns  skew  0.967 ns

The branch nets at level five carried up to 0.76 ns of wire delay
(``clknet_5_4_0_clk_regs`` to five leaves). The tree was balanced with the
platform's single clock wire RC (2.49 ohm/um), while the global router put
the clock nets on any layer with vias of 20 ohm, so the long branches read
far slower than built. The latest registers (``u_resolver.u_hold_ds``) reach
5.1 ns.

Fix for the next run: clock nets are routed on Metal4 and Metal5 only
(``set_routing_layers -clock``), and the tree is built with the wire RC of
those layers (``set_wire_rc -clock -layers {Metal4 Metal5}``), so that the
estimate it balances against is the one the router then gives.
