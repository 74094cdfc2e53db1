r16: clock nets up to TopMetal1, stopped in detailed routing (layer rule)
========================================================================

r15 with the clock nets routed on Metal4 to TopMetal1 and the detailed
router's top layer raised to TopMetal1. Eight threads, from synthesis.
Stopped by hand in detailed routing, because clock nets are signals under the
specification's layer rule (signals on Metal2 to Metal5, ``top_layer =
"Metal5"`` in the limits), so the layout could not be signed off. The
change was taken back; the flow now keeps clock nets on Metal4 and Metal5
as in r15.

What the run showed
-------------------

With the clock able to cross the macro rows straight, the tree held up
through global routing, which is what r14 and r15 lacked:

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (Metal4-5)
     - r16 (Metal4 to TopMetal1)
   * - hold buffers after the tree
     - 83
     - 50
   * - register latency, slow, after the tree
     - 2.605 to 3.186 ns
     - 2.600 to 3.057 ns
   * - stream port registers from the mean, slow
     - 0.013 to 0.239 ns
     - 0.034 to 0.274 ns
   * - setup endpoints at global route before repair
     - 1,372 (worst -2.108 ns)
     - 670
   * - setup after the route stage's repair
     - -0.584 ns, 16 endpoints
     - +0.034 ns (margin 0.05)
   * - hold endpoints at global route
     - 1,470 (worst -1.860 ns)
     - 13, all repaired
   * - global route overflow after the final full route
     - not reached
     - 0

The final full global route (``flow/post_grt.tcl``) moved some nets, and the
estimate then read -0.46 ns (TNS -1.27 ns) on a few endpoints. Detailed
routing went from 15,594 violations to one Metal2 spacing violation at
iteration 24 and stayed there to iteration 43, when the run was stopped.

Conclusion
----------

The tree's fault in r14 and r15 is its topology, not its buffers: the tree
builder splits the die by geometry, and branches that hold sinks on both
sides of a macro row must detour through the east opening on Metal2 to
Metal5. A tree that keeps to the specification's layers needs a trunk that
follows the floorplan, as the architecture plans it: one tap for each
channel and one for the east column, joined through the east opening, with
the tree builder working below the taps and the taps balanced by delay
cells as the SRAM branch is. Run r19 builds it.
