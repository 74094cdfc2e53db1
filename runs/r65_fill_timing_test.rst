r65: the fill-aware timing test with its no-path case
=====================================================

``tests/fill_timing/run.sh`` as of ``e3fa6cf``, which adds a case where
``worst_slack`` answers 1e30 (a design with no constrained path; the
wrapper replaces the command for that one session), run on r60's base
database, its filled GDS and the own check's output folder, from a scratch
folder that links ``scripts/``, ``constraints/`` and ``build/flow`` of
r60's checkout, one core:

.. code-block:: text

   PASS good: exit 0, '^FILL TIMING PASS$' found
   PASS missing_gds: exit 1, '^FILL TIMING FAIL: cannot read' found
   PASS tight_latency: exit 1, '^clk register latency mean, slow .* FAIL$' found
   PASS cut_figure: exit 1, '^unparsed: .*figures_filled_slow.txt:' found
   PASS no_constrained_path: exit 1, 'fill_timing: no constrained path' found

Then the same with a copy of ``scripts/fill_timing.tcl`` whose 1e30 check
was disabled (its condition replaced by ``0``):

.. code-block:: text

   FAIL no_constrained_path: exit 0, expected 1 with 'fill_timing: no constrained path'

So the new case passes on the real script and fails when the check is
missing; the other four cases passed in both runs. By the script's input stamp, which
holds the Tcl script's content, the ``good`` case of the second run
measured again on the changed copy; its log was not kept. Not in CI: the test needs a routed database.
