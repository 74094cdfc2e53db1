r58: release 1.2's first clean-checkout build, cut off with the machine
========================================================================

A fresh clone of ``334d83b`` with an empty ``build/`` (a link to an empty
folder), in one command, cores 0 to 7, started at 23:31 UTC:

.. code-block:: text

   make signoff RECORD=--record NUM_CORES=8

The machine was shut down about 02:25 UTC, during the sign-off of
``signoff/pelotas_dse_revb.toml``, and the build folder, the log and the
revision-B results went with it. Nothing of this run is committed: no
report excerpt, no ``runs/signoff.csv`` and no picture can be shown, since
none survived. As its log read while it ran, the base part had ended with
SIGNOFF PASS (29 checks passed, the note under the ``tool:`` row of
``signoff/pending``) and its own checks passing, and revision B's frozen,
LVS and IR checks had passed before the stop; the rest of revision B's
sign-off and its own checks never ran.

The same command ran again from a clean clone of ``7205e00`` as r60. The
flow inputs are the same but for ``scripts/fill_timing.tcl``, which since
``1210664`` also fails when the timer finds no constrained path; r60's
record holds the figures.
