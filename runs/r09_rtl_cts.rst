r09: the RTL fixes at the clock tree, stopped in global routing
===============================================================

Commit ``5fe618e`` (the three RTL fixes of r08 and Metal2/Metal3 reserves of
0.6 and 0.45), seven threads, synthesis to global routing, in a work folder
of its own.

Placement improved a little (slow WNS -0.039 ns, TNS -0.19 ns). After the
tree, the first repair met setup with its margin, and the hold repair and its
legalization then undid it:

.. code-block:: text

   final |  4 |  74 | 19 | 0 | 7 | +0.0% |  0.050 | -9.0 | 0.0 | 0 | u_labeler.hint_addr\[7\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1018 hold buffers.
   max displacement          275.0 u
   worst slack max -0.50
   tns max -24.53

With the zero compares gone, the labeler's worst path now runs from
``wb0_addr`` through the write-back forwarding (``follow``) and the root
compare to ``hint_addr``. Half a dozen ``sg13g2_buf_1`` fanout buffers on it
cost about 0.3 ns each. Two setup-only passes run afterwards on this
database gave:

.. list-table::
   :header-rows: 1

   * - step
     - WNS
     - TNS
     - hold
   * - after hold repair and legalization
     - -0.50
     - -24.5
     - 0.02
   * - setup pass, default moves
     - -0.36
     - -2.90
     - 0.02
   * - setup pass, no buffering
     - -0.17
     - -0.76
     - 0.02

``flow/post_cts.tcl`` now runs up to three such passes (``4417bfb``).

The register tree spread from 2.68 to 3.69 ns at slow (2.83 to 3.57 in r08),
and the SRAM advance was 0.90 to 1.15 ns slow and 0.33 to 0.50 ns fast.

Global routing did worse than in r08 despite the extra Metal2 and Metal3
tracks: the second round of 30 extra iterations still had about 330
overflowed tiles at its 15th, most of them vertical (17 tracks) in the
middle of channel A, where the placement density map shows the cells packed
against both pin edges. The run was stopped there. ``4417bfb`` gives Metal4
and Metal5 more tracks (reserve 0.05) and lets global routing hand a small
overflow on to the detailed router. Not run: detailed routing, GDS,
sign-off.
