Pelotas-DSE integration notes
=============================

These notes are for the chip team that places Pelotas-DSE in the image
processor. The ports, registers and records are specified in
``interface.rst``.

Operating the block
-------------------

1. After both resets, write ``SIZE``, ``THRESH``, ``SEARCH`` and ``GAIN``,
   and set ``IRQ_EN`` as needed. Wait 0.4 us before the first frame, so that
   the configuration has reached the pixel domain.
2. Send pass one of the frame pair on both inputs, ``tuser`` on the first
   beat and ``tlast`` on the last beat of each line.
3. Wait for ``STATUS.shift_ready`` (or its interrupt), read ``SHIFT`` and
   clear the bit. Both ``tready`` stay low until the shift is in ``SHIFT``,
   and the block does not wait for the read or the clear.
4. Send pass two with the reference moved by the integer part of the shift,
   clamped at the image edges.
5. Take the records until the summary record (``tlast``). ``STATUS.frame_done``
   and ``RESULT`` follow in the fabric domain.

The record sink may stall for any time; the block then stops pass two and
drops ``tready``. The reader must therefore never assume a fixed rate.

Clocks and resets
-----------------

``clk`` is 120 MHz and ``hclk`` 60 MHz, with no phase relation. In scan shift
both run at 25 MHz. ``rst_n`` may be asserted at any time and released
asynchronously; ``hresetn`` must be released on an ``hclk`` edge, as AMBA
requires, because it is timed as a synchronous release. Each reset clears
only its own domain, so they may come in any order. The minimum lengths are
3 ``clk`` cycles for ``rst_n`` and 1 ``hclk`` cycle for ``hresetn``
(Pelotas-DSE interface, Resets).

Both clocks are distributed inside the block by its own trees, so the chip
delivers each to its port only. The port budgets below count from the mean
clock arrival at the block's registers, which the chip's tree must allow
for. Sign-off's mean arrivals after the port, by release (runs r31, which
r34 rebuilt identically, r51, r60 with r62's report items for 1.2's
typical and fast ``hclk`` and typical ``clk``, and r73, which r69's
figures equal):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - release 1.0
     - release 1.1
     - release 1.2
     - release 1.3
   * - ``clk``, slow
     - 4.097 ns
     - 2.282 ns
     - 2.279 ns
     - 2.260 ns
   * - ``clk``, typical
     - 2.622 ns
     - 1.463 ns
     - 1.461 ns
     - 1.446 ns
   * - ``clk``, fast
     - 1.806 ns
     - 1.000 ns
     - 0.998 ns
     - 0.985 ns
   * - ``hclk``, slow
     - 0.983 ns
     - 0.771 ns
     - 0.771 ns
     - 0.595 ns
   * - ``hclk``, typical
     - 0.630 ns
     - 0.488 ns
     - 0.488 ns
     - 0.377 ns
   * - ``hclk``, fast
     - 0.435 ns
     - 0.327 ns
     - 0.328 ns
     - 0.254 ns

Release 1.3 was laid out again. Its ``clk`` arrivals are 1.2's within
20 ps, but its ``hclk`` registers come 0.18 ns earlier at slow, 0.11 ns at
typical and 0.07 ns at fast, so a chip balanced on 1.2's views must
rebalance ``hclk``. 1.3's views were not compared arc by arc with 1.2's.
Release 1.2 kept 1.1's trees, so its arrivals were 1.1's within 3 ps. Against 1.1's
views (``make compare-arcs``, run r61) the base's 627 arc tables are the
same arcs, the clock-tree path delays to the outputs move by 16 ps or less
and the ``clk`` outputs by -0.073 to +0.028 ns at slow. The timing ECO's
50 hold buffers (1.1: 11) lengthen some input paths: the ``hclk`` inputs
need up to 0.62 ns more setup and up to 0.60 ns less hold at slow (0.25
and 0.25 ns at fast; the greatest ``hclk`` setup arc is then 4.52 ns at
slow, against the 16.666 ns ``hclk`` period), and the ``clk`` inputs
between 0.14 ns less and 0.05 ns more setup and up to 0.10 ns more hold at
slow. The 1.1 views of this comparison were built again from ``v1.1``'s
flow (run r61); their slow-corner summary, the least and greatest value of
each kind of arc and clock, is the one that r52 gave for 1.1's hand-off
views. In 1.1 the ``hclk`` registers came 0.21 ns earlier at slow, 0.14 ns at typical
and 0.11 ns at fast than in 1.0 (the ``hclk`` tree was built again with the
floorplan's new ``clk`` trunk; the cause of the shift was not traced), so a
chip balanced on 1.0's views must rebalance ``hclk`` as well. These are sign-off's
figures, without the fill's capacitance (Fill, below).

The ``clk`` tree (Pelotas-DSE block specification, Clock plan for release
1.1) has a trunk from a root buffer by the port up the east column to a
junction, one hub a region, matched routes to the five clock gates and
three taps, and 13 stages from the port to a register on average. The SRAM
clock pins hang on branches of their own from the root and the junction,
ahead of the register side, so that each SRAM is clocked 0.90 to 1.27 ns
ahead of the mean register clock at slow and 0.38 to 0.55 ns at fast
(``make clock-cost`` on r51); their read data then has that much more of
the cycle, and their data inputs, which need up to 0.98 ns of hold at slow,
meet it on the flow's own layout before the timing ECO (the worst +0.37 ns
at slow and +0.14 ns at fast, r51).

**Release 1.1 changes the block's clock insertion, and the chip must
balance its tree again on the 1.1 views.** Against release 1.0 (sign-off's
means: 4.097 ns at slow and 1.806 ns at fast) the ``clk`` registers are
reached 1.82 ns earlier at slow and 0.81 ns earlier at fast; in the timing
models (run r52) the ``clk`` clock-tree path fell from 4.40 to 4.64 ns to
2.44 to 2.45 ns at slow and from 2.05 to 2.13 ns to 1.08 to 1.09 ns at fast,
every ``clk`` output comes 1.32 to 2.28 ns earlier at slow and 0.64 to
1.02 ns earlier at fast, and the ``clk`` inputs need 0.42 to 0.85 ns less
hold and 0.42 to 0.90 ns more setup at fast. ``hclk``'s insertion fell by
0.20 to 0.30 ns at slow and 0.10 to 0.15 ns at fast. A chip balanced on
1.0's views would clock its own registers about 1 ns too late at fast
against the block's outputs and miss hold there.

Timing at the ports
-------------------

The block is timed with these budgets, counted from the mean clock arrival
at its registers:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_def_*``, ``s_ref_*``
     - ``clk``
     - 3.7 ns
     - 3.7 ns
   * - ``m_rec_*``
     - ``clk``
     - 3.3 ns
     - 3.3 ns
   * - AHB-Lite ports, ``hresetn``, ``irq``
     - ``hclk``
     - 8.3 ns
     - 8.3 ns
   * - scan and test ports (shift)
     - 40 ns
     - 40%
     - 40%

Every port is modelled with an ``sg13g2_buf_4`` driver and 20 fF of load.
Every output comes straight from a flip-flop.

Physical view
-------------

The pixel inputs are on the west edge and the record output on the east edge,
on Metal3. AHB-Lite, clocks, resets and test pins are on the south edge, east
of the ``RP`` macro. Signals use Metal2 to Metal5. Every pin with its edge,
layer and position is listed in the pin table (Pelotas-DSE pins), which
``make pin-table`` generates from the final database.

Fill
----

From release 1.2 the block's GDS carries its own Activ fill and metal fill
on Metal1 to Metal5, TopMetal1 and TopMetal2 (datatype 22), and passes the
kit's density rules on its own (Pelotas-DSE block specification, Fill).
The chip must not fill over the block. Its LEF abstract obstructs every
layer, so a chip's fill step that honours obstructions leaves it alone.
Fill stays inside the outline by each layer's fill-to-metal spacing, 0.42 um
on Metal1 to Metal5, 3.0 um on TopMetal1 and TopMetal2 and 1.1 um for Activ,
so the chip's wires and fill may run up to the abstract's edge. Revision B
carries the base's fill, redrawn on Metal1 to Metal5 only around its
changes, with the TopMetal fill exactly the base's.

The fill is floating metal and adds capacitance that the hand-off SPEF and
timing models do not hold, because they are extracted from the database,
which has no fill, as sign-off extracts it. The project's own measurement
with the fill as grounded metal, an upper bound (``make fill-timing``, run
r73), gives the change on the signed-off base layout:

.. list-table::
   :header-rows: 1

   * - figure
     - without fill (the views)
     - with fill, grounded
   * - setup slack at slow
     - +0.314 ns
     - +0.160 ns
   * - hold slack at fast
     - +0.066 ns
     - +0.065 ns
   * - ``clk`` mean arrival, slow / fast
     - 2.260 / 0.985 ns
     - 2.309 / 1.004 ns
   * - worst ``clk`` clock-pin slew at typical
     - 109.9 ps
     - 107.2 ps

A chip that times the block flat with the hand-off SPEF should allow the
block's ``clk`` insertion up to 0.05 ns later at slow and 0.02 ns at fast
than the views give, and inside the block up to 0.15 ns less setup slack
(revision B: +0.314 ns without and +0.161 ns with the fill, r73).

Supplies
--------

The block's grid has TopMetal1 straps running north to south and TopMetal2
straps running west to east, 2.2 um wide at a pitch of 75.6 um, which is the
platform's own grid. VDD and VSS alternate 37.8 um apart. Metal5 straps cross
the SRAMs and rise to TopMetal1. The TopMetal1 straps end inside the block,
and every TopMetal2 strap is a pin along its whole length and reaches both
the west and the east edge.

.. list-table::
   :header-rows: 1

   * - net
     - TopMetal2 straps
     - first and last centre (y)
   * - ``VDD``
     - 19
     - 62.74 um, 1423.54 um
   * - ``VSS``
     - 20
     - 24.94 um, 1461.34 um

Because the block uses both top metals, the chip can't feed it from above.
The chip's grid joins it only at the strap ends on the west and east edges,
either with its own TopMetal2 straps running on into the block's (a chip grid
at the same pitch lines up when the block is placed on that pitch) or with a
ring along those edges. The sign-off settings shared by both revisions
therefore feed the static IR check at exactly those points, at x = 1.1 um and
x = 2261.14 um on every strap, 38 points for VDD and 40 for VSS. Note that the strap pins alone would feed every strap
along its whole length, and the same layout then showed only 0.20% (2.45 mV),
because no current had to cross the block.

.. list-table::
   :header-rows: 1

   * - rail
     - worst static drop
     - where (um)
     - limit
   * - ``VDD``
     - 3.55 mV (0.296%)
     - ``clkbuf_4_3_0_clk_tap_b_net`` (861.56, 333.09)
     - 3%
   * - ``VSS``
     - 3.36 mV (0.280%)
     - ``sram_clk_row0`` (710.64, 275.55)
     - 3%

These figures are from the sign-off of release 1.1's base layout (run r51),
at 50.17 mW on the workload at the typical corner (release 1.0: 0.385% and
0.343% at 61.39 mW, r31); revision B gives the same to the microvolt. The
worst points lie between the two feed lines, 711 and 862 um from the west
edge in r51 (run r21 on the r10 layout: 0.50% and 0.42%, nearer the middle
of the die). The 3% per rail is the block's share, and the chip's own
drop up to the strap ends comes on top. A chip that reaches only one edge
leaves half the feed points unused, and the block has not been judged that
way.

Hand-off views
--------------

``make handoff-all`` builds and checks the views of both revisions, from
the database that ``signoff/pelotas_dse.toml`` judges and from revision B's
ECO database. The views of one final database are built with::

   make handoff HANDOFF_ODB=build/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.odb HANDOFF_REV=base
   make handoff HANDOFF_ODB=build/revb_flow/results/ihp-sg13g2/pelotas_dse/revb/6_final.odb HANDOFF_REV=revb

The signed-off base layout is the timing ECO's (flow variant ``eco``), and
revision B's is the functional ECO on it. ``HANDOFF_ODB`` defaults to the
signed-off base database, and the filled GDS (``6_filled.gds``) is taken
from beside it. The target never starts the flow. It writes into
``build/handoff/<HANDOFF_REV>/``, runs ``HANDOFF_JOBS`` OpenROAD sessions at a
time (3 by default), one thread each, and fails if any session fails. Each
session's log and time are kept under ``logs/``, and ``SHA256SUMS`` holds the
checksums of the views and of the database they came from. The views are not
committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``pelotas_dse.gds``
     - the layout with its fill, a copy of the filled GDS (``6_filled.gds``)
   * - ``pelotas_dse.lef``
     - abstract: outline, pins, and an obstruction on every layer from Metal1
       to TopMetal2 over all of the block but a 10.7 um strip along the north
       edge, where the block has no shapes
   * - ``pelotas_dse_<mode>_<corner>.lib``
     - timing model for the modes ``func`` and ``shift`` at each corner
   * - ``pelotas_dse.v``, ``pelotas_dse_pg.v``
     - gate netlist, and the same with supply pins for LVS
   * - ``pelotas_dse_<corner>.spef``
     - parasitics at each corner
   * - ``pelotas_dse_<mode>_<corner>.sdc``
     - the block's constraints for the modes ``func`` and ``shift`` at each
       corner; there is no SDC view without a corner

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The kit has no fast SRAM view at -40 C, so the fast views
use the SRAMs' -55 C Liberty, as the flow does.

Every timing model is written in an OpenROAD session of its own. With the
slow corner also loaded, the fast model of r10 gave 3.754 ns from ``clk`` to
``m_rec_tdata[0]``, against 1.621 ns in a session of its own, which would hide
hold misses at the top (r10's clock tree was shallower than release 1.0's:
1.0's fast model gave 2.428 ns, release 1.1's gives 1.473 ns, r52). The models are made without the SDC's
``sg13g2_buf_4`` port drivers, because each input keeps one setup and one hold
margin and the top adds its own driver. OpenSTA also leaves out port delays,
loads and derates when it makes a model, so the top applies its own. The block's clock tree is inside the clock-to-output
delays and the margins. There is a model for each mode because in shift
``test_mode`` bypasses the reset synchronizer, so ``rst_n`` reaches every
``clk`` register. Its recovery and removal arcs then differ by up to 7.3 ns
at slow. Every other arc is the same in both modes within a picosecond.

The netlists leave out the filler cells and keep the antenna diodes, which the
SPEF files name. The kit's extraction rules are nominal only, so the
parasitics are extracted with them as sign-off extracts them and their
capacitance is scaled by 1.12 at slow and 0.88 at fast (the SPEF's
``C_UNIT``).

The SDC files are the project's constraints as sign-off reads them at each
corner, with the mode set and the clock tree built, written out by
``write_sdc``, and are read as they are. Their port delays refer to a register clock pin inside the
block (``-reference_pin``), so they serve flat timing with the netlist and
SPEF, not the Liberty models. That register is the one nearest the mean clock
arrival at the corner (``at_mean_arrival``), and it differs from corner to
corner, so each SDC view is written, like each model, in an OpenROAD session
of its own with only its corner loaded, and belongs to that corner only: a
top timed flat at a corner reads ``pelotas_dse_<mode>_<corner>.sdc`` with
the gate netlist, ``pelotas_dse_<corner>.spef`` and the kit's cell and SRAM
Liberty of the same corner (at fast the SRAMs' -55 C view). The
views of one mode differ only in the reference pins of their 430 port
delays. There is no corner-less ``pelotas_dse_<mode>.sdc`` (until run r43
there was, written at typical), because a top would take it for every
corner, and ``make check-views`` fails if one is there.

The views of release 1.1's signed-off layouts of both revisions (run r51)
were built and checked by the steps of ``make handoff-all`` in run r52
(both ``check-views`` PASS), and every port arc compared with release
1.0's views (``make compare-arcs``: the same 627 arc tables in each view,
the changes above). Release 1.0's views were built by ``make handoff-all``
in run r43, with the SDC views by corner:
13 sessions a revision (parasitics, six models, six SDC views), two at a
time on two cores; each session took 14 to 21 s and under 0.81 GB, and the
whole target 284 s. ``make check-views`` (the script
``scripts/check_views.py``) judges them against the whole sign-off run of
the same database. Run r41 added the comparison of the SDC text, which
failed at slow and fast on the views written at typical only; in r43 every
check passes on both revisions:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - check
     - result (r43)
   * - all 19 views present, and no SDC view without a corner
     - pass
   * - SPEF of each corner against sign-off's parasitics
     - equal but for the ``*DATE`` line
   * - 220 pins in each of the six models
     - pass
   * - clock-to-output ``clk`` to ``m_rec_tdata[0]`` at 1 fF, rising from
       fast to typ to slow in each mode
     - 2.428, 3.576 and 5.623 ns (base; revision B 5.624 ns at slow)
   * - OpenSTA on the netlist, typical SPEF and typical ``func`` SDC only, against
       sign-off's worst ``func`` items at typical (within 2 ps)
     - base setup 2.0301 ns, hold 0.0749 ns; revision B setup 2.0293 ns,
       hold 0.0752 ns; equal to sign-off's
   * - LEF abstract and every Liberty file read back into OpenROAD
     - no error, 220 pins in the abstract
   * - text of each SDC view against the constraints sign-off wrote for the
       same mode at the view's own corner only:
       ``timing/<mode>/<corner>/effective.sdc`` and, for the typical
       ``func`` view, power's ``mode.sdc`` (all of it) and ``ports.sdc``
       (each of its commands in the view), after the normalization below
     - equal, 667 commands in each of the six views, both revisions;
       power's ``mode.sdc`` equal, its ``ports.sdc`` (218 commands) in the
       view (r41, with one view a mode written at typical: slow and fast
       **failed**, 430 port delays a mode differing only in
       ``-reference_pin``, below)

The SDC text is compared with what sign-off itself wrote: each timing
session of sign-off (``timing/<mode>/<corner>/sta.tcl``) sources
``constraints/pelotas_dse.sdc`` with ``SIGNOFF_MODE`` set and writes the
timer's constraints to ``effective.sdc`` with ``write_sdc -digits 6`` in ns
and fF; the power step writes ``power/mode.sdc`` (``func``, typical,
``-digits 9``, pF) and reads ``ports.sdc``, its port drivers and loads.
Both sides are normalized the same way before the comparison: a line ending
in a backslash is joined to the next, blank lines and lines starting with
``#`` are dropped, runs of white space become one space, the figures of
``set_load``, ``set_max_capacitance`` and ``set_min_capacitance`` are
converted to pF from the unit of the session that wrote the file (the
view's from its corner's cell Liberty's ``capacitive_load_unit``, sign-off's from
the ``set_cmd_units`` of its script), every number standing alone between
white space or braces is rewritten with six decimals, and the commands are
compared as sorted lists (``write_sdc`` writes the timer's state, in which
no command overrides another). Time must be ns in every file. Any command
left on one side only fails the check and is printed; port delays that
differ only in ``-reference_pin`` are printed as one line a pair of
reference pins, with both pins' clock arrivals from sign-off's ``sta.tsv``
of that corner.

Up to r41 there was one SDC view a mode, written at the typical corner. It
equalled sign-off's typical constraints in each mode, but not the slow and
fast ones: the SDC takes as ``-reference_pin`` the register nearest the
mean clock arrival (``at_mean_arrival``), and sign-off, which sources the
SDC at each corner, picks a different register there for both clocks.
Sign-off's clock arrivals of the two pins (typical view's minus
sign-off's), same in both modes (r41):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - corner, clock
     - base
     - revision B
   * - slow, ``clk`` (250 port delays)
     - +21.4 ps (4.1183 against 4.0968 ns)
     - -22.9 ps (4.0757 against 4.0986 ns)
   * - slow, ``hclk`` (180)
     - -0.8 ps
     - -0.8 ps
   * - fast, ``clk`` (250)
     - -13.3 ps (1.7926 against 1.8058 ns)
     - +6.2 ps (1.8122 against 1.8060 ns)
   * - fast, ``hclk`` (180)
     - +0.3 ps
     - +0.5 ps

A top timed at slow or fast with that view placed the block's port
budgets up to 23 ps away from where sign-off placed them. Since r43 each
corner has its own view, whose reference pins are sign-off's at that
corner (base, slow: ``u_ahb_regs.hrdata[30]`` and
``u_labeler.u_hold_ds.held[55]``; fast: ``u_ahb_regs.width[0]`` and
``u_labeler.hot1[4]``), and the typical views are byte for byte those of
r33. Loads differ only in their unit (pF in the view, fF in
``effective.sdc``), as on r10's views.
On r10's views a typical ``func`` model written with every derate set to
1.0 was identical to the one written with the SDC's derates, not repeated.

``make test-check-views`` shows the check failing on a fast model replaced
by the slow one, an edited SPEF capacitance, a missing LEF, a sign-off
report without slack items, the slow ``func`` SDC view replaced by the
typical one (the 430 differing reference pins printed), a corner-less
``pelotas_dse_func.sdc`` beside the views, and the typical ``func`` SDC
view with one output delay edited (``m_rec_tdata[0]``, 3.3 to 3.31 ns),
which fails the comparison and prints both lines; the unedited views pass
all eight SDC comparisons (run r43). A fast
model with the slow corner's clock-to-output, as described above, fails the
order check.

Revisions
---------

Revision B (4-connected labeling: two defects that touch only at a corner
become two repair shapes) is a functional ECO on the base layout: 62 cells
added and 16 removed, the same outline, macros, pins, power grid and clock
tree (Revision B: 4-connected labeling). Both revisions have the same ports, pin
positions, budgets and views; the chip chooses one by taking that
revision's GDS, netlist and views. Nothing in the block selects a revision
at run time, and software tells them apart by the revision byte of ``ID``
(0x0A base, 0x0B revision B).

Known limits
------------

- Release 1.3's revisions were signed off on the layouts of run r73, built
  from a clean checkout; releases 1.0, 1.1 and 1.2 stay buildable from the
  tags ``v1.0``, ``v1.1`` and ``v1.2``.
- The static IR figures depend on the chip feeding the TopMetal2 strap
  ends on both the west and the east edge (Supplies).
- Sign-off reads no fill in its extraction, so its timing figures are
  those of the layout before fill. ``signoff/pending`` lists two slack
  items of mode ``func`` for this reason, setup at slow and hold at every
  corner, and the project's own fill-aware measurement judges exactly
  those (Fill). Every other slack item, mode ``shift`` and the recovery,
  removal, gating and pulse-width checks among them, is judged by
  sign-off alone, without fill.
- The labeler handles defect regions within its chain limit
  (Pelotas-DSE block specification, Chain limit).

Test
----

Nine scan chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 7 on
``clk`` and chain 8 on ``hclk``. Hold ``test_mode`` and ``scan_en`` high in
shift; ``test_mode`` also bypasses the ``rst_n`` synchronizer. The SRAMs'
BIST ports are tied off inside the block.
