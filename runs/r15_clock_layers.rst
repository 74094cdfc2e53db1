r15: clock nets on Metal4 and Metal5, stopped at global route
=============================================================

r14 with the clock nets routed on Metal4 and Metal5 only and the tree built
on the wire RC of those layers. Eight threads, from synthesis. Stopped by
hand in the route stage's hold repair.

After the tree the estimate looked sound: register latency 2.605 to
3.186 ns at slow, stream port registers within 0.239 ns of the mean, SRAM
advance 0.967 to 1.143 ns at slow and 0.412 to 0.511 ns at fast, 83 hold
buffers, setup and hold at the 0.05 ns margins.

The route stage again found 1,470 hold endpoints (worst -1.860 ns, TNS
-911 ns) after its setup repair. On global-route parasitics the latest
registers (``u_resolver.u_hold_ds``) read 4.33 ns, and the branch net
``clknet_5_5_0_clk_regs`` showed why:

.. code-block:: text

   clkbuf_5_5_0_clk_regs/X     964.8 1130.2    driver
   clkbuf_leaf_215_clk_regs/A 1024.8  298.6    four leaves 660 to 830 um south
   clkbuf_leaf_42_clk_regs/A   950.9 1028.2    three leaves 90 to 100 um south
   global route: Metal4 994 um, Metal5 1891 um   wire delay 0.52 ns

The tree builder splits the die by geometry, so a branch can hold sinks on
both sides of a macro row. Metal2 and Metal4, the vertical layers below
TopMetal1, cannot cross the macros, and the global router takes such a
branch around through the east column, three times its length. The tree was
balanced on the straight estimate.

Routing the same ``4_cts.odb`` globally with the clock nets allowed up to
TopMetal1, the only vertical layer above the macros, gave register latency
of 2.686 to 3.267 ns at slow and at most 0.149 ns of wire delay on any tree
net, with stream port registers within 0.125 ns of the mean. r16 tried
that, and was stopped because the specification keeps every signal, clock
nets included, on Metal2 to Metal5.
