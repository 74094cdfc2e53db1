r87: why r80 missed setup, probed on r80's databases
====================================================

r80's layout missed setup at slow by 0.134 ns on ``s_ref_tvalid`` to
``u_frame_ctrl.def_ready`` (three endpoints, ``def_ready``, ``ref_ready``
and ``in_ready``), and its timing ECO's rebuffering failed 173 times
(RSZ-0075). These probes ran on copies of r80's databases under
``/var/cache``, in the flow's environment (ORFS ``run`` with a
``RUN_SCRIPT``, four threads or fewer, cores 0 to 14), and wrote nothing
back. Three causes were found.

The path crosses the block twice
--------------------------------

The handshake decoded the line and pass ends between the stream valids
and ``tready``: ``s_ref_tvalid`` to ``take``, to ``state_next`` (with
``pass_end``, the ``col == col_end`` and ``row == row_end`` compare), to
``in_ready_next`` and ``def_ready``. Global placement put that compare
far from the pixel pins, so the path runs out and back along the lower
channel (cell positions in um):

.. list-table::
   :header-rows: 1

   * - cell
     - r80
     - 1.3 (r78's build)
   * - ``_082879_`` (after ``s_ref_tvalid``), ``def_ready``
     - x 60, x 64
     - x 78, x 85
   * - ``_099989_`` (``and4``, pass end with the handshake)
     - x 1877 (x 1882 after global placement)
     - x 1369
   * - ``_101135_`` (``a22oi_1``, next state)
     - x 1633, 71 fF, 0.94 ns slew
     - x 1370

At placement the three endpoints read -0.234, -0.20 and -0.12 ns
(``flow/probe/place_timing.tcl``); on sign-off's extraction of the routed
base, before the ECO, -0.050 ns. The global-route estimate reads the same
path at +0.182 ns, 0.23 ns early on its four long nets (66 against 83 fF
at the ``and4``, 198 against 232 fF after ``wire9244``), so the pre-route
rounds saw no need to repair it.

Mend (``rtl/frame_ctrl.v``): ``tready`` is decoded for both outcomes of
the handshake from the same next-state function, without the valids, and
``take`` selects between them. The next state and every register are as
before. On the new netlist (``make place`` in a scratch build, four
threads) the path reads +0.233 ns at placement. The worst endpoint there
is now ``u_labeler.draining`` at -0.713 ns (-0.598 ns after the
placement repair), on weak gates that drive long wires (a ``nor4_2`` at
93 fF, a ``nand2_2`` at 125 fF), which the later repairs buffer. The
bench passes (``signoff run --only design,bench``: 16 of 16 items).

Timing-driven global placement (``GPL_TIMING_DRIVEN=1``) was tried
first on r80's floorplan: its placement repair stood at -3.85 ns with
904 endpoints failing after 1,480 iterations, against -0.197 ns and 5
for r80, and it was stopped.

The ECO timed its changes without wire
--------------------------------------

The timing ECO read sign-off's SPEF and no estimate, so a net that repair
changed was timed on wire-load models with no wire (EST-0027). It swapped
pins on the worst path, read +0.149 ns for it, and sign-off found the
same cells 0.084 ns worse than before the ECO:

.. code-block:: text

   sign-off, slow       before the ECO   after the ECO
   _082879_/Y           0.1433           0.1574
   _099989_/X (and4_2)  0.7102           0.7342
   _101135_/Y           0.8000           0.8173
   _101139_/Y           0.1029           0.1171
   slack                -0.0501          -0.1341

``flow/probe/eco_estimates.tcl`` runs the ECO's setup repair on r80's
base with sign-off's SPEF:

.. code-block:: text

   PROBE_MODE=spef       [ERROR RSZ-0074] Failed to build tree from global routes for pin
                         '_082879_/Y' and net '_005904_' ...: found route to 1 pins, expected 2
   PROBE_MODE=placement  RSZ-0075 six times, then the same RSZ-0074
   PROBE_MODE=grt        probe extracted: setup -0.028 ns
                         final | 0 | 8 | 46 | 0 | 8 | ... | -0.039 | ... u_frame_ctrl.def_ready
                         no RSZ-0074 or RSZ-0075

With the estimate from global routes read first and the SPEF over it,
the repair rebuffers and judges each move on the new net's route. It
could not mend r80's path either: the ``a22oi_1`` has no larger size and
the route back is 1.8 mm long. ``flow/eco_timing.tcl`` now does this.

Global routes that miss their pins
----------------------------------

``flow/probe/guide_pins.tcl`` counts the nets with a pin outside every
one of their guides:

.. code-block:: text

   r80  5_1_grt.odb          0 of 58,333 nets
   r80  5_1_grt_rounds.odb   45 of 58,340
   r80  5_2_route.odb, 6_final.odb, eco/6_final.odb   45
   1.3  5_1_grt_rounds.odb, 6_final.odb                21

``flow/probe/route_rounds_guides.tcl`` (the rounds of
``flow/pre_drt.tcl`` with a count after each global route) found them
after the first round's repair. One incremental global route around one
repair move at a time on ``5_1_grt.odb`` (``flow/probe/stray_pins.tcl``,
setup only, no last gasp) left 0 pins outside their guides around
nothing, 34 around sizing, 0 around pin swaps and 0 around unbuffering. The router's own pin positions
(``grt::write_pin_locations``) show why: ``rebuffer13511/A``, sized from
``buf_1`` to ``buf_8`` in the rounds, has its pin at y 1.0939 to 1.0943
mm, and the router places it in the tile above, where the ``buf_1``'s
pin was. The router takes a pin's position from the access points that
``pin_access`` found before the first global route, and sizing does not
renew them. A full global route alone left 45 pins so; ``pin_access``
and then a full global route left none.

Detailed routing reaches such a pin off its guides (r80 ended with no
violation), but a repair that builds buffer trees from global routes
stops on such a net. The timing ECO, estimating from global routes, did
so on ``_052161_`` (RSZ-0074), a net of the 45.

Mends. The first commit of the mend (``c9726c6``) found pin access again
and routed the block globally after the pre-route rounds wherever a pin
lay outside its guides. On r80's ``5_1_grt.odb`` that left none, at
-0.295 ns on the flow's estimate (-0.347 ns before). On r88's netlist it
undid the rounds' gains (r88's record), so ``flow/route_guides.tcl`` now
only reports such pins after the rounds, and detailed routing reaches them
off their guides.

The timing ECO then needs routes that reach every pin it repairs. On r80's
routed base, pin access and a full global route at the ECO's start left
all 46 pins where they were (FLW-0964), unlike the same step before
detailed routing. With the 45 nets of those pins kept out of repair
(``set_dont_touch``), slew repair still stopped on RSZ-0074 on a net whose
guides do cover its pins (``net7736``): the route read back from the
guides misses one. The ECO now keeps each net that a repair stops on out
of that repair and runs it again (FLW-0966). On r80's base this kept 12
more nets out, after which slew repair fixed 11 slew and 11 capacitance
violations with 7 buffers, and setup and hold repair ran through (the
ECO's setup repair: 45 buffers, 12 cells sized, 11 pin swaps, -0.035 ns on
its own estimate at ``u_frame_ctrl.ref_ready``). That probe ran the
ECO's script, as committed in ``e1a49e9`` but for two comments, on seven
threads, through the incremental route (no violation left after 442 s), the antenna
check (none) and the fill cells. Its last command then failed, because
the script's comments were edited while it ran and OpenROAD reads its
script as it goes; its timing after the route was not measured. An
earlier probe with the script of ``c9726c6`` (its start check turned
into a report, slew repair stopped by the first RSZ-0074) ran to its end:
incremental route with no violation after 754 s, no antenna violation.

Also in this change: ``flow/pre_drt.tcl`` stops the run on an SRAM point
left without a diode (FLW-0961 is an error), as its comment said.

Not checked
-----------

The clean build with these mends is r88. The timing-driven placement
trial was stopped, not finished. The single-move counts were taken with
``-skip_last_gasp`` and setup only. In earlier scratch runs, not
committed, with hold repair and the last-gasp phase (which sizes and
swaps whatever the sequence), unbuffering alone and cloning with
splitting each left 22 nets.
