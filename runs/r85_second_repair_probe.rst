r85: a second setup repair on r80's ECO layout, could not run
=============================================================

To see whether another repair round could mend r80's setup miss, the
timing ECO's layout (``eco/6_final.odb`` of r80, copied to a work folder
of its own) was read in the flow's environment with sign-off's SPEF of it
(r80's ``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``),
cores 12 to 14, three threads, writing nothing back. The probe script was
not committed. After ``remove_fillers``, it ran
``repair_timing -setup -setup_margin 0.2 -repair_tns 100``.

.. code-block:: text

   probe: before
   worst slack max -0.11
   worst slack min 0.07
   [INFO RSZ-0094] Found 4 endpoints with setup violations.

The flow's timing of that layout reads -0.112 ns on the same endpoint
(``u_frame_ctrl.def_ready``), against sign-off's -0.134 ns.

The first try, without an open incremental global route, crashed in
``repair_timing`` (signal 11 in ``grt::GlobalRouter::addDirtyNet`` from a
pin swap). The second, after ``global_route -start_incremental`` as in the
ECO, stopped:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver _099989_/X
   [WARNING RSZ-0075] makeBufferedNet failed for driver wire8050/X
   [WARNING RSZ-0075] makeBufferedNet failed for driver wire9243/X
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_082879_/Y' and net '_005904_' at grid (61200, 435600): found route to 1 pins, expected 2

``_082879_`` drives the failing path, and its net's stored global route
reaches one of its two pins. The same rebuffering warnings fill r80's
timing ECO. This suggests that the routed database's global routes do not
match its pins on some nets. The global routes are the guides that the
ECO's repair builds its buffer trees from. Which step leaves them so was
not traced. Candidates are the pre-route rounds' diode step, which legalises
between ``global_route -start_incremental`` and ``-end_incremental``, and
the ECO's own edits.
