r67: first build of the 1.3 RTL, and the three flow faults it showed
======================================================================

The RTL of release 1.3 (``ccd114b``: each pixel input with its own
holding register, the projection's frame constants decoded instead of
registered, and revision B's ``ID`` byte) built in the working checkout,
from an empty ``build/``, cores 0 to 7, ``make fill NUM_CORES=8``, with
sign-off groups run on the way. It decided three changes to the flow
before the release build (r69).

Reset tree (FLW-0951)
---------------------

Placement stopped at once:

.. code-block:: text

   [ERROR FLW-0951] Reset tree: net rst_n_sync not found.

Synthesis of the new RTL put a ``buf_1`` between the test-mode multiplexer
of the reset synchronizer and ``rst_n_sync``, and floorplan's removal of
synthesis buffers (``REMOVE_ABC_BUFFERS``) kept the multiplexer's own net,
``_022522_``, so the name was gone. ``flow/reset_tree.tcl`` now finds the
net from the synchronizer's last flop through that multiplexer when the
name is missing (``213bea2``):

.. code-block:: text

   [INFO FLW-0953] Reset tree: net _022522_, 1546 pins.

Functional check of the RTL
---------------------------

``signoff run --only lock,design,bench,mutants,coverage`` on the 1.3 RTL,
cores 8 to 14: bench 16 of 16 items (the 12 runs, ``masters`` and
``powerup`` among them), coverage 4 of 4, mutants 2 of 2 with the same
two survivors as before (102 and 103, ``make mutant-proofs``). The runs
took 46 s in all with the flow beside them, over the 40 s that design.json
states; sign-off only notes it.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 133 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     4 of 4 items passed, 151 s
   PASS  mutants      2 of 2 items passed, 418 s

The flow up to the timing ECO
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 90,204 cells with 38,289 synthesis buffers
   * - tree stage
     - setup +0.04 ns, hold +0.05 ns on the estimate; 16 of 17 registers
       moved from branch nets to leaves, the longest 161.6 um; one
       (``u_closing.k2_y[6]``) stays on its branch net, its nearest free
       leaf 238.1 um away (FLW-0901), so the 200 um bound acted for the
       first time
   * - global route
     - setup -0.17 ns before the pre-route rounds, -0.002 ns after them
       (``u_correlator.g_lane[0].u_score.remainder[0]``), no overflow
   * - detailed route
     - 0 violations, 31 min
   * - timing ECO
     - start +0.21 / -0.01 ns on sign-off's extraction; 1 cell resized,
       6 buffers in 13 nets, 71 hold buffers (many on the inputs of the
       new holding registers, ``u_frame_ctrl.def_hold`` and ``ref_hold``),
       162 nets routed again, 0 violations after 333 s

The first sign-off of that layout failed
----------------------------------------

``make signoff-base`` on that layout, cores 0 to 6 and later 12 to 14,
was stopped after LVS once these had failed:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 108 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_cp_ref.u_macro/A_ADDR[3] 0.7038 ns (at most 0.5952), u_cp_ref.u_macro/A_ADDR[0] 0.6126 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout13519/X 357.2 fF (at most 300), fanout13518/X 304.3 fF (at most 300)
   FAIL  slack        41 of 42 items passed, 114 s
           fail setup/func/slow_1p08V_125C: -0.94453 ns (at least 0), u_labeler.back_hit[1]$_DFFE_PN0P_/Q to u_labeler.ds_wb0_data[60]$_DFFE_PP_/D; 79 of 13969 endpoints miss, by 31.87 ns in all
           note: nothing fails under the pending row pelotas_dse*:slack:setup/func/slow in signoff 1.6d: remove the row if its fault is mended

The worst path runs through ``fanout13518``, a ``sg13g2_buf_1`` with
304 fF of load, 1.91 ns of slew and 1.50 ns of delay. The timing ECO's
``repair_design`` had split three nets over the fanout limit of 8
(``fanout12953``, ``max_cap11667``, ``wire9964``, from the flow's own
repairs) with ``buf_1`` buffers. Their new nets have no parasitics in the
ECO's session, which times them on wire-load models (EST-0027), so the
smallest buffer looked sufficient, and once routed it drove several hundred
micrometres of wire. The two address pins of ``CP_REF`` are driven by an
``o21ai_1`` 370 um away and were already over the limit when the ECO
started (``eco_before_electrical.rpt``); ``repair_design`` left them.

The pending row did not act: sign-off names the item
``setup/func/slow_1p08V_125C``, so the key ``setup/func/slow`` matched
nothing. The key now names the corner (``3be80fa``). With the key right,
this miss would have given SIGNOFF OPEN, which ``make signoff`` now
reports as not signed off.

The fix
-------

``flow/eco_timing.tcl`` (``3be80fa``), after ``repair_design``: every new
``buf_1`` or ``buf_2`` becomes a ``buf_4``, and every macro input over its
slew limit gets a ``buf_4`` placed beside the pin, which the legalizer then
moves out of the halo. The ECO again on the same routed database, cores 8
to 14:

.. code-block:: text

   ECO: 6 new buffers made buf_4
   ECO: buffer eco_macro_slew_0 beside u_cp_ref.u_macro/A_ADDR[3]
   ECO: buffer eco_macro_slew_1 beside u_cp_ref.u_macro/A_ADDR[0]
   ECO: 166 nets with changed or moved pins
   ECO: incremental route ended with 0 violations after 514 s

and sign-off's own groups on the result:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 164 s
   PASS  electrical   19 of 19 items passed, 164 s
   PASS  slack        42 of 42 items passed, 164 s
   figures: period_ns=8.333 setup_slack_ns=0.31411 hold_slack_ns=0.06589

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - first ECO
     - with the fix
   * - setup at slow
     - -0.944 ns, 79 endpoints
     - +0.314 ns
   * - capacitance over the limit
     - 2 pins (357.2 fF)
     - none
   * - slew over the limit
     - 2 macro pins (0.704 ns)
     - none

The revision-B patch
--------------------

The first revision-B ECO on this base found 153 endpoints that differ, all
in the labeler, patched them and passed its own final check, yet it did not
set the ``ID`` byte: ``hrdata[0]`` differs only in a read of address 0x000,
about one pattern in 8,000, and none of the 4,096 patterns showed it.
With 65,536 patterns 230 endpoints differ, ``hrdata[0]`` among them, but
the search then took a partial labeler point that left 276 endpoints
differing, and a search over the whole read multiplexer of ``hrdata[0]``
had not ended when the run was stopped, 8 minutes after its start (a
second try, with the wide run and the unit grouping below, was stopped in
the same search 3 minutes after it began). ``scripts/eco_patch.py`` (``b0f0951``) now runs
65,536 patterns first and keeps four patterns of each differing endpoint
for the search, takes the differing endpoints one top-level unit at a
time, rectifies a unit with a lone endpoint at that endpoint's own input
net, and checks the result on 65,536 fresh patterns:

.. code-block:: text

   wide run: 65536 patterns, 270 endpoints differ, 82 patterns kept for the search
   rectified at _034791_ (driver _114023_) by _001536_, 59 new cells
   rectified at _024340_ (driver _102450_) by _024338_, 3 new cells
   cells added: 62, removed: 16
   patched netlist, fresh patterns: 0 endpoints differ

The labeler's point is the one the 4,096-pattern search found. The ``ID``
bit is drawn again from revision B's read multiplexer for that bit, 59
cells, because the base's multiplexer is structured differently and only
its last gate is replaced. ``make test-eco-patch`` passes its three cases;
without the cell locations the search reuses a far net for ``hrdata[0]``
that its own patterns cannot tell apart, and the wide final check rejects
that patch (1 endpoint differs), which the test now expects.

Not run
-------

On this working build the base's sign-off was stopped after LVS (DRC not
finished), and no own check ran; the whole sign-off is r69's.
