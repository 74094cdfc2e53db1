r66: shift misses of the model on smooth scenes without a defect
================================================================

``flow/probe/smooth_shift.py`` on the model of ``6e32b9a`` (the probe is new
on top of it), one core. Each scene is five Gaussian bumps on a level of
128, with sigma 10 to 30% of the shorter side and amplitudes of +-30 to 90,
rounded and clipped to 8 bits. The defect image is the same scene rendered
at an offset, ``d(x, y) = r(x + dx, y + dy)``, so new content enters at the
borders, for every ``(dx, dy)`` in -10 to +10 on both axes. The probe runs
the model's projection, correlation and peak search (``SEARCH`` 16) and
prints the worst miss per size and axis, over all moves and over the moves
along that axis alone. Eight seeded scenes a size, 441 moves each, every
size in full, 2 min 50 s:

.. code-block:: text

   OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 taskset -c 14 python3 flow/probe/smooth_shift.py

.. code-block:: text

   192 x 128: 8 scenes x 441 moves
     x       worst miss 7.69 px (scene 7, dx -10, dy +10, found -2.312)
     y       worst miss 7.50 px (scene 3, dx -10, dy +10, found +2.5)
     x alone worst miss 5.19 px (scene 7, dx -10, dy +0, found -4.812)
     y alone worst miss 5.50 px (scene 1, dx +0, dy +10, found +4.5)
   512 x 512: 8 scenes x 441 moves
     x       worst miss 6.12 px (scene 3, dx +10, dy -10, found +3.875)
     y       worst miss 6.00 px (scene 0, dx -10, dy +10, found +16)
     x alone worst miss 5.81 px (scene 3, dx +10, dy +0, found +4.188)
     y alone worst miss 5.50 px (scene 7, dx +0, dy +10, found +4.5)
   1024 x 1024: 8 scenes x 441 moves
     x       worst miss 8.50 px (scene 3, dx -10, dy -10, found -1.5)
     y       worst miss 5.19 px (scene 1, dx -10, dy -10, found -4.812)
     x alone worst miss 8.50 px (scene 3, dx -10, dy +0, found -1.5)
     y alone worst miss 3.50 px (scene 6, dx +0, dy +10, found +6.5)

.. list-table::
   :header-rows: 1

   * - frame
     - worst miss, moves on both axes
     - worst miss, moves along one axis
   * - 192 x 128
     - 7.7 px
     - 5.5 px
   * - 512 x 512
     - 6.1 px
     - 5.8 px
   * - 1024 x 1024
     - 8.5 px
     - 8.5 px

The worst cases sit at the largest moves. Two effects add up. The content
that comes in at the borders of one axis changes the other axis's profile:
at 192 x 128, scene 7 moved by -10 in x alone gives -2.94 px in y, and a
plain normalized cross-correlation with window means finds -5 there too. It
also changes the moved axis's own profile mean, which is taken over the
whole profile, and the score, normalized by the reference window only,
follows that offset. A scratch copy of the score in floating point, with the
defect profile centred on the reference profile's mean and otherwise
unchanged, finds the true -10, +10 and -10 px for the worst one-axis ``x``
cases above, where the model gives -4.8, +4.2 and -1.5 px. As a check of the probe's sign
convention, a textured scene (the case generator's ``texture``, radius 3)
at 192 x 128 missed by at most 0.5 px over 25 moves, in a scratch run.

Not run: other smooth scenes (sinusoids, other bump sizes), more than eight
scenes a size (the worst miss can only grow with more), ``SEARCH`` below 16,
and the RTL (the model is the benches' reference). The probe
measures and judges nothing, so it has no failing case.
