Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan only and working concrete cases through it. Each fault below was shown by
its failing case. The plan and the specification were changed as listed, and
each case names the test or run that covers it. The second table holds the
cases of a later review of the same kind, found by reading the plan, with what
the design does about each.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Label chains: in an 80 x 24 staircase mask a label written to ``PL``
       is absorbed twice in one row, the next row's lookup returns a label
       that is no longer a root, and one defect becomes two regions.
     - high
     - A labeling rule that keeps every label still readable from ``PL``
       close enough to its root, shown by an exhaustive model check on small
       masks against a plain union-find (spec, Labeling).
     - ``model/labeling_rule.py`` check; bench run ``cases`` (staircase, random
       masks)
   * - 2
     - Output back-pressure: a comb of 1-pixel teeth gives a run record every
       3 cycles, and a sink held off for 600 cycles overflows any practical
       FIFO.
     - high
     - Pass two stops as a whole on one registered enable at the FIFO's
       high-water mark, and both ``tready`` fall.
     - bench run ``backpressure``
   * - 3
     - Cycle budget: five lanes, single-axis rounds, or a resolver that adds
       descriptors at frame end miss the frame limit by 131 to 720 cycles.
     - high
     - ``LANES`` of 2, 3, 4 or 6 with rounds that mix the axes; descriptors
       combined at merge time; every pipeline fill budgeted, also at 1024 x 48.
     - bench runs ``workload`` and ``wide``
   * - 4
     - A write-back of an ``EQ`` word on the edge where another pair reads it:
       the macro has no collision handling, so forwarding by read value
       passes simulation and fails in silicon.
     - high
     - Forwarding by lookup address, including the merge written on the same
       edge; the same for the descriptor read-modify-write.
     - bench SRAM models return random data on such a read, in every run
   * - 5
     - The four-row floorplan does not fit the 56% outline: one planned row
       is 2,176 um against about 2,030 um of width.
     - high
     - The arrangement is designed in the first floorplan task under the
       arrangement rules, with the nearest feasible outline reported if none
       fits.
     - floorplan run record with placement picture; ``check_floorplan``
   * - 6
     - No north-south route between the channels: the macros block Metal1 to
       Metal4 and Metal5 carries east-west straps.
     - high
     - Channels are joined only through gaps of at least 100 um plus halos.
     - floorplan and global-route run records (congestion at the gaps)
   * - 7
     - SRAM clock advance of 0.5 ns leaves hold misses of 0.05 to 0.17 ns on
       about 560 SRAM input pins.
     - medium
     - An advance of about 1.0 ns at slow and 0.4 ns at fast, derived in the
       plan and built by the clock tree script.
     - clock tree run record; sign-off hold slack
   * - 8
     - ``hresetn`` in the two cycles between acknowledge and capture clears
       the shadow while the pixel side takes it; clock groups would also
       remove the bound that sign-off needs.
     - high
     - Shadow and holding registers without reset, loaded only while request
       and acknowledge are low; crossings bounded by ``set_max_delay``.
     - bench run ``resets``; sign-off ``constrained`` and ``crossings``
   * - 9
     - A synchronized ``hresetn`` release drops the first AHB write after
       reset.
     - medium
     - ``hresetn`` drives the fabric domain directly and is timed with the
       AHB budget.
     - bench run ``resets`` (access in the first cycle after release)
   * - 10
     - Two free gain constants make the word lengths underivable, and a
       reference line sum of 0 gives no ratio.
     - medium
     - One constant ``a = 2^-k``, ratio clamped, previous gain kept below a
       floor; widths derived for the largest ``k``.
     - bench run ``cases`` (black and bright lines, largest ``k``)
   * - 11
     - An empty mask produces no record, so nothing carries ``tlast``.
     - medium
     - Every frame ends with a summary record.
     - bench run ``cases`` (empty mask)
   * - 12
     - The size bar of 62,000 cells allows three times the estimate.
     - low
     - Not changed: the bar guards against runaway synthesis; nearness to
       31,000 is set by ``LANES`` and reported per unit.
     - first synthesis run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 30

   * - #
     - failing case
     - what the design does
     - covered by
   * - 1
     - Identical images whose profile has bright columns that enter the
       reference window at the largest shift: the plain sum of products peaks
       at +16.
     - The correlator removes each profile's mean and divides the covariance
       by the square root of the reference window's energy (spec,
       Correlation).
     - bench run ``cases`` (scaled bright-edge case, expected shift 0)
   * - 2
     - The gain of a line is known only after the line has been scaled.
     - The line sums come from the row profiles in ``RP``, so each line's gain
       is ready before the line (spec, Gain). The initial gain is 1.0.
     - bench run ``cases`` (bright lines)
   * - 3
     - The shift-ready flag can reach the reader before the new shift.
     - ``shift_ready`` is set on the ``hclk`` edge that loads ``SHIFT``, and
       pass two starts only after that transfer is acknowledged.
     - bench runs ``workload`` and ``cases`` (the reader reads the shift as
       soon as the flag is seen)
   * - 4
     - Rounding each pixel before the column sum can erase the profile.
     - The two low bits of each column sum are kept in the line-delay memory,
       and the complete 18-bit sum is rounded once (spec, Projection).
     - bench run ``cases`` (fractional and integer shift cases)
   * - 5
     - Revision B allocates a label in every second row of a slanted shape
       and runs out of labels on about 50 diamonds.
     - A new run waits one pixel pair before it allocates a label and takes
       a label that it sees in that pair (spec, Labeling).
     - ``model/check_labeling.py`` (label count of the diamond in both
       revisions); bench run ``cases`` (diamonds)

Clock plan for release 1.1
--------------------------

The clock plan for release 1.1 (specification) was read against the
requirements and the release 1.1 targets in two passes. The first pass found
cases 1 to 3, which were fixed in the plan before it was written down. The
second pass read only the requirements, the written plan and the kit's
Liberty files, after the trial tree stage r45 had been run in a scratch
folder but before any recorded run, and found cases 4 to 7. The junction
feed, the row drivers and the buffers as register-side delay of cases 4 and
5 are in the scripts since r46, and the per-macro hold of case 6 with the
allowance of case 7 since r49.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A 1.0 ns advance under a 1.2 ns fast register latency leaves the
       SRAM branch about 0.7 ns from the port at fast, less than a route
       from the south port to the north row and its buffers takes.
     - medium
     - The fast target is 1.4 ns, and the advance is derived at both
       corners (specification, Clock plan for release 1.1).
     - clock report at both corners (``scripts/clock_cost.tcl``); r45 after
       the tree: 1.308 ns at fast
   * - 2
     - An advance derived from the address-pin hold (0.85 ns at slow)
       misses the data-pin hold (1.01 ns) by about 0.12 ns at slow.
     - high
     - The advance is derived from ``A_DIN``'s hold with the derates and
       the register spread: 1.15 to 1.45 ns at slow, at least 0.50 ns at
       fast, enforced by FLW-0944. Since r49 replaced by each macro's own
       hold (case 6), which counts every input pin's real hold.
     - sign-off's hold on the SRAM inputs of the flow's own routed layout
       before the timing ECO: r51, sign-off timing passes on that layout,
       worst SRAM input +0.37 ns at slow and +0.14 ns at fast
   * - 3
     - The 1.1 tree reaches the registers about 1.6 ns earlier at slow and
       0.6 ns earlier at fast than 1.0's, so a chip whose tree is balanced
       on 1.0's views misses hold at the block's outputs by about 0.48 ns at
       fast (worked from the targets when the plan was read; no run has
       measured it yet).
     - high
     - The integration notes and the README state that the chip rebalances
       its tree for 1.1, with the change of insertion at each corner.
     - comparison of every port arc of the 1.1 Liberty views with 1.0's in
       the hand-off record: r52 (``clk`` outputs 0.64 to 1.02 ns earlier at
       fast, insertion about 1.0 ns earlier at fast and 2.0 ns at slow)
   * - 4
     - Mean latency at slow: the trunk's repeaters see 0.1 ns transitions,
       not 0.02 ns, so a 600 um span takes about 0.20 ns and the trunk to
       the hub 0.72 ns; one ``buf_8`` drives a north row of at least
       2,141 um (186 to 332 fF, 0.29 ns at the far leaf), so the SRAM branch
       takes 0.68 to 0.84 ns below the hub. With the SRAMs governing the
       mean is 2.55 to 2.71 ns against 2.5 ns.
     - high
     - SRAM routes taken off the junction instead of the hubs; each row
       driven so that no leaf is more than 400 um from its driver (a
       ``buf_16`` or two half-row drivers); the latest macro's clock
       budgeted at 1.30 ns or less from the port at slow; the sums redone
       from Liberty at realistic transitions.
     - clock report of each run at both corners; after the tree 3.060 ns at
       slow in r45, 2.870 ns and 2.806 ns in r46 (missed), 2.426 ns in r49;
       sign-off 2.282 ns in r51 (met)
   * - 5
     - The fast bound sets the trim: delay cells keep 0.40 to 0.43 of their
       slow delay at fast, a ``buf_16`` stage 0.52, so a macro trimmed to
       1.15 ns at slow has about 0.46 ns at fast, under 0.50 ns.
     - medium
     - Trim derived at both corners and about 1.25 ns at slow carried in
       the latency budget; register-side delay made from buffers rather
       than delay cells.
     - r45 and r46: trimmed macros at 1.29 to 1.43 ns at slow and 0.55 to
       0.61 ns at fast, the fast bound governing
   * - 6
     - The window is checked against the mean register latency. A register
       that drives a data pin and sits 0.12 ns (balancing residue) and
       0.16 ns (spread inside its group) below the mean needs 1.24 ns of
       advance, and misses hold by about 0.09 ns at 1.15 ns while the
       window check passes.
     - medium
     - Each macro held to the hold slack at its own input pins (data,
       mask and address), read from the registers that launch into them at
       both corners, with the allowance of case 7; buffers in front of the
       hubs until every macro has it, FLW-0944 otherwise; the mean-based
       window reported beside it as a check (r49).
     - sign-off's hold on every macro input pin at slow and fast on the
       flow's own routed layout before the timing ECO: r51, +0.37 and
       +0.14 ns
   * - 7
     - The window keeps about 10 ps: the fastest scan-flop output at slow is
       ``Q_N`` at 0.253 ns (1.139 ns needed), and at fast the 1P macro's
       data-pin hold at 0.03 ns transitions is 0.395 ns (0.491 ns needed),
       with nothing for the change from the tree to routing (1.0 moved by
       more than 0.1 ns).
     - low
     - An allowance of 0.25 ns at slow and 0.12 ns at fast on each macro's
       worst input (from r39's 0.28 ns, scaled to this tree's stages), and
       the flow's repair timing the macro inputs with 0.17 ns of hold
       uncertainty up to the route stage (r49).
     - as case 6: ``PL``'s worst input read +0.51 / +0.17 ns on the
       global-route estimate after the flow's repair (r49) and +0.37 /
       +0.14 ns on sign-off's extraction of the routed layout (r51), a
       loss of 0.14 and 0.03 ns against the allowance of 0.25 and 0.12 ns

Fill plan for release 1.2
-------------------------

The fill plan for release 1.2 (specification, Fill and Timing with fill) was
read once against the budgets and the limits before any fill was drawn. The
reader had the requirements, the plan's fill paragraph, release 1.1 as
built (README, runs r36 and r51, the integration notes and revision B's
sign-off configuration), sign-off's help and the kit's fill rules. Nothing
was run for the reading, which stopped at four faults. All four are fixed
in the plan and the scripts.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Sign-off's extraction reads no fill. It extracts the database afresh
       and builds coupling from net wires only, so fill in the database or
       in the GDS leaves 1.1's figures unchanged (setup +0.487 ns, hold
       +0.040 ns at fast, clock-pin slew 121.1 ps). At about 1 ps per fF on
       the ``sg13g2_buf_4`` leaf at typ, 29 fF more on the ``u_eq0`` leaf
       would break the 150 ps limit unseen, and the hand-off SPEF and
       Liberty views share the gap.
     - high
     - The fill keeps 2 um from clock wires. The fill's effect is measured
       by an extraction that reads it (``scripts/fill_timing.tcl``), the
       timing ECO keeps margins for it, the item stands open with a
       ``tool:`` reason and the integration notes say what the views leave
       out.
     - the one-net probe ``flow/probe/fill_extraction.tcl`` and the
       fill-aware measurement on 1.1's layout (r57); the same measurement
       on the release build (r60)
   * - 2
     - The platform's fill cannot bring Metal2 to 35%. Metal2 needs
       418,647 um2 more over 3,411,956 um2, the macros' 1,522,722 um2 are
       obstructed, 2 x 5 um tiles at 1.2 um fill at most half of the
       464,144 um2 of halos and margins, and the rows' pin landings leave
       about 8% of 31 um2 boxes clear, so Metal2 would reach about 31%.
     - high
     - Fill pieces cut from the free area of each grid cell, 1 to 5 um
       wide, so that they follow the routing between the pin landings;
       a density probe on 1.1's GDS before the fill joined the flow.
     - the kit's density deck and ``flow/probe/fill_density.py`` on 1.1's
       filled GDS (r57: Metal2 40.1%, windows 35.0 to 46.8%); sign-off's
       decks with density on both revisions (r60)
   * - 3
     - Fill up to the outline breaks the chip's rules beside the block. The
       chip sees an abstract that obstructs every layer, so its wires come
       to 0.21 um of the edge on Metal2 to Metal5 and 1.64 um on TopMetal1,
       against fill-to-metal spacings of 0.42 um and 3.0 um.
     - medium
     - Fill kept inside the outline by each layer's fill-to-metal spacing;
       the integration notes state it.
     - the edge clearance of ``flow/probe/fill_density.py`` (r57, and an own
       check of both revisions in r60), which fails on fill closer than
       the spacing (``tests/fill_density/run.sh``)
   * - 4
     - Filling revision B's changed area again breaks its frozen check of
       TopVia1 to TopMetal2 (wires, vias and fill). Fill drawn again lands
       on a shifted grid or overlaps the old.
     - medium
     - Fill on grids anchored at the origin; revision B's fill stage keeps
       the base's fill except in the grid cells around its changes, redraws
       Metal1 to Metal5 and Activ only there, and copies the TopMetal fill.
       Sign-off's frozen check reads the databases, which carry no fill, so
       ``scripts/compare_top_layers.py`` holds the two GDS files' TopVia1 to
       TopMetal2, fill included, to each other.
     - revision B's sign-off with its frozen check and
       ``make revb-top-check`` (r60); ``tests/compare_top_layers/run.sh``
       fails on a moved fill shape, a lost cut and an unfilled base
