r89: CI with the tall-frame case and the frame_ctrl change
==========================================================

``.ci/run`` on a clean clone of ``e67cf8b`` under ``env -i`` with only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE``, and
``HOME`` an empty folder, on cores 8 to 14, beside the probes of r87 and
the first attempt of r88: every step passed, in 27 min 38 s (1,658 s).
The exit status of ``.ci/run`` itself was not captured; its log ends
after the last test with no failure.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 134 s
   PASS  coverage     4 of 4 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 411 s
   POWERUP PASS
   PASS  constrained  19 of 19 items passed, 46 s
   utilization        PASS  56.28 % (56 +/- 1), cells 802019 um2 over rows 1425090 um2
   test-macro-diodes: PASS
   antenna-strict test: PASS

The bench now runs case ``c20`` (r86) and the RTL with ``tready`` decoded
for both outcomes of the handshake (r87). The two known surviving mutants
(102 and 103) are the only ones. The run is over the 20-minute aim, with
the cores shared.
