Pelotas-DSE block specification
===============================

Pelotas-DSE is the defect-to-repair shape extractor of a photomask repair
tool's image processor. It compares a SEM defect image with the reference die
image, finds the shift between them, aligns the reference, thresholds the
difference into a mask, closes the mask and labels its connected regions. The
consumer gets one run record per mask run while the frame streams and one
record per region at frame end. It is one flat block on IHP SG13G2 with 13
SRAM macros, clocked at 120 MHz.

The ports, registers and records are specified in ``interface.rst``. This page
defines the arithmetic of every step exactly, so that the reference model
(``model/``) and the RTL give the same bits, and it fixes the units, their
interfaces, the cycle budget, the clocking and the floorplan.

Operation
---------

Each frame pair (defect ``d`` and reference ``r``, ``W`` x ``H`` pixels of 8
bits) arrives twice. Pass one builds row and column profiles of both images.
Between the passes the correlator finds the shift. In pass two the block
interpolates the reference by the fractional part of the shift (the reader has
already applied the integer part), scales it by a per-line gain, thresholds
the difference, closes the mask with a 5x5 square and labels it. Pass two runs
at one pixel pair per clock, like pass one.

Notation: ``>>`` is an arithmetic shift right (floor division by a power of
two), ``clamp(v, lo, hi)`` limits ``v`` to the range, and division written
``floor(a / b)`` is exact integer floor division.

Projection (pass one)
---------------------

For every column ``x`` and row ``y`` of each image the block forms the 18-bit
sums ``Sc[x] = sum over y of p(x, y)`` and ``Sr[y] = sum over x of p(x, y)``.
Each profile value is the sum rounded to 16 bits::

   P = (S + 2) >> 2            (at most 65,280 at 1024 x 1024)

The column sums accumulate in place. The upper 16 bits of each running sum
stay in ``CP_DEF`` or ``CP_REF`` (one word holds columns ``2j`` in [15:0] and
``2j+1`` in [31:16]) and the two low bits in the same image's line-delay
memory (``LD_DEF``, ``LD_REF``; word ``j`` holds column ``2j`` in [1:0] and
``2j+1`` in [3:2]), which is idle in pass one. On the last row the rounded
profile replaces the sum in ``CP_*``. Rounding each pixel before the sum is
not allowed, because it can erase a profile whose columns differ by less than
the rounding step.

Row sums accumulate in registers. At the end of each odd row the two rows'
profiles are written to ``RP`` word ``y >> 1`` as [15:0] defect row ``2j``,
[31:16] reference row ``2j``, [47:32] defect row ``2j+1``, [63:48] reference
row ``2j+1``. If ``H`` is odd, the last row is written with the upper half 0.

Correlation
-----------

The correlator runs once per axis, on the column profiles (axis ``x``,
``N = W``) and the row profiles (axis ``y``, ``N = H``), with defect profile
``a[i]`` and reference profile ``b[i]``, ``0 <= i < N``.

1. Means: ``ma = floor((sum of a + floor(N/2)) / N)`` and ``mb`` likewise.
2. For each shift ``s`` from -16 to +16 (33 jobs an axis, 66 in all), over the
   window ``i = 16 .. N-17`` (``M = N - 32`` terms)::

      cov(s) = sum (a[i] - ma) * (b[i+s] - mb)      signed, fits 44 bits
      en(s)  = sum (b[i+s] - mb)^2                  unsigned, fits 43 bits

3. Score: ``score(s) = sign(cov) * floor(|cov| / (isqrt(en) + 1))``, where
   ``isqrt`` is the integer square root (floor). The score is the covariance
   normalized by the reference window's energy, so neither a bright patch
   entering the window nor a brightness offset moves the peak. It fits 24
   bits signed.
4. Peak: with search range ``R = min(SEARCH, 16)``, the shifts ``s`` with
   ``|s| <= R`` are scanned in the order 0, -1, +1, -2, +2, ... and the best
   changes only on a strictly greater score. Ties therefore go to the smaller
   ``|s|``, and then to the negative shift.
5. Parabolic fit: with the peak at ``p``, if ``|p| = R`` the fraction is 0.
   Otherwise ``A = score(p-1)``, ``B = score(p)``, ``C = score(p+1)`` and
   ``den = A - 2B + C``. If ``den >= 0`` the fraction is 0. Otherwise::

      num  = 8 * (A - C)
      frac = sign(num) * sign(den) * floor((2|num| + |den|) / (2|den|))
      frac = clamp(frac, -8, 8)

6. Shift in sixteenths: ``16 * p + frac``, for each axis, signed 16 bits in
   ``SHIFT``. A positive shift means that the defect image matches the
   reference image further right (or down): ``d(x) ~ r(x + shift/16)``.

The integer part is ``ix = shift_x >> 4`` and the fraction ``fx = shift_x &
15`` (0 to 15), and likewise ``iy``, ``fy``.

Interpolation (pass two)
------------------------

The pass-two reference ``r'`` is already moved by ``(ix, iy)``. The block
moves it by the remaining fraction::

   A = r'(x, y)      B = r'(x+1, y)      C = r'(x, y+1)      D = r'(x+1, y+1)
   ri(x, y) = ((16-fx)(16-fy)A + fx(16-fy)B + (16-fx)fy C + fx fy D + 128) >> 8

with ``x+1`` clamped to ``W-1`` and ``y+1`` to ``H-1``. Output row ``y`` is
formed while input row ``y+1`` arrives, from ``LD_REF`` (the previous
reference line) and the incoming line. ``LD_DEF`` delays the defect image by
the same line.

Gain
----

The gain of line ``y`` is the ratio of the line sums of the defect and the
interpolated reference, smoothed from line to line. The line sums come from
the row profiles in ``RP``, which is idle in pass two, so the gain of each
line is known before the line is scaled::

   R0 = Pr_ref[clamp(y + iy, 0, H-1)]
   R1 = Pr_ref[clamp(min(y+1, H-1) + iy, 0, H-1)]
   Rint[y] = ((16 - fy) * R0 + fy * R1) >> 4
   D[y]    = Pr_def[y]

``Rint`` is the row sum of the interpolated reference line, up to the columns
that the integer shift moves in at the image edge. Then, with ``floor`` from
``GAIN[31:16]`` and ``k`` from ``GAIN[2:0]``::

   if Rint[y] < max(floor, 1):   g[y] = g[y-1]
   else:
       ratio[y] = min(4095, floor(1024 * D[y] / Rint[y]))     Q2.10
       g[y] = g[y-1] + ((256 * ratio[y] - g[y-1]) >> k)        Q2.18
   g[-1] = 2^18 (a gain of 1.0)
   g10[y] = g[y] >> 8                                          Q2.10
   q(x, y) = min(255, (ri(x, y) * g10[y] + 512) >> 10)

Word lengths follow the method of "An FPGA Based Architecture for Moving
Target Indication (MTI) Processing Using IIR Filters", section II.B. The
filter ``g[n] = g[n-1] + a(r[n] - g[n-1])`` with ``a = 2^-k`` has the impulse
response ``a(1-a)^n``, whose absolute sum is 1, so the gain never leaves the
range of the ratio, 0 to 4 (two integer bits). The truncation of the shift
adds an error of less than one unit of the state's last place in each step,
and the path from that error to the output has the absolute sum ``1/a =
2^k``. At the largest ``k`` of 7 and 18 fractional bits the output error stays
below ``2^(7-18) = 2^-11``, half the ratio's quantization step of ``2^-10``.
The state is therefore 20 bits unsigned. Below the floor the previous gain is
kept, so black lines never divide by zero or blow up the ratio.

Threshold
---------

``e = d(x, y) - q(x, y)`` (signed). The mask bit is 1 when ``e > tb`` (bright
defect) or ``-e > td`` (dark defect), with ``tb`` and ``td`` from ``THRESH``.

Closing
-------

The mask ``m`` is closed with a 5x5 square: a dilation
``u(x, y) = OR of m over |dx| <= 2, |dy| <= 2`` with pixels outside the image
taken as 0, then an erosion ``c(x, y) = AND of u over the same square`` with
pixels outside the image taken as 1. Both are done separably. ``CL`` holds
eight binary lines (four of ``m``, four of ``u``) as word ``j`` = bits of
columns ``2j`` and ``2j+1``, so row ``y`` of ``c`` leaves the unit while input
row ``y+5`` arrives (one line in the interpolation, two in each half of the
closing).

After the closing, every background gap between two foreground pixels of a
row is at least five pixels wide. So the previous-row positions ``x-1`` to
``x+2`` of a pixel pair hold at most one run, and a pair holds at most one
run of its own row. The labeler depends on this.

Labeling
--------

The closed mask is labeled into regions, 8-connected in the base revision
and 4-connected in revision B. A run is a maximal horizontal sequence of 1s in
a row. Rows are processed top to bottom, each row pair by pair from the left.

For revision A, a pixel at ``x`` touches the previous-row pixels ``x-1``,
``x`` and ``x+1``; for revision B only ``x``. A run sees in pair ``j`` the
previous-row runs that its own pixels in that pair touch (at most one).

Provisional labels (numbered 0 to 511, allocated in increasing order from 0
in each frame) and a union-find table define the result:

1. First label. A run takes the root of the previous-row run that it sees in
   its first pair. If it sees none there and continues into the next pair, it
   takes the root of the run that it sees in that pair. Otherwise it
   allocates the next label. If all 512 labels are in use it stays
   unlabeled. This label is the run's provisional label, reported in its run
   record.
2. Merges. In every later pair, a labeled run that sees a previous-row run
   whose root differs from its own root unites the two sets: the larger root
   is linked under the smaller, and the run's root becomes the smaller. The
   root of every set is therefore its smallest label.
3. An unlabeled run takes part in no merge, and the next row sees no label at
   its pixels.

"Root" always means the root in the table as it stands after every earlier
merge in pixel order. The hardware keeps previous-row labels in ``PL`` and
four copies of the table in ``EQ0`` to ``EQ3``. Its labeling rule, which keeps
every label still readable from ``PL`` close enough to its root that each
lookup returns the root in time, is given in the section Labeler below, with
the exhaustive model check that shows it and the one known limit.

Each region's descriptor (bounding box and area) is kept in ``DS0`` and
``DS1`` under its root, updated at the end of each run and combined into the
surviving root at each merge. At frame end the resolver flattens the table in
one increasing pass (every parent is smaller than its child) and streams the
end records.

Labeler
-------

The labeler takes one closed-mask pair per tick and gives every run its
provisional label by the rules of the section Labeling. A tick is a clock edge
where ``p2_en`` is high and a pair (or, after the last pair, one of eight
drain slots) is present. Every register and memory enable of the labeler
moves only on ticks (the record pulse and ``lab_done`` last one clock), and the read data of each memory is held across the
cycles between ticks, so the schedule below is the same with or without
stalls and gaps.

Memory words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - memory
     - word
     - contents
   * - ``PL``
     - pair ``j`` of the last row
     - [1:0] pixels of columns ``2j`` and ``2j+1`` that belong to a labeled
       run, [10:2] the run's ``PL`` label
   * - ``EQ0``-``EQ3``
     - label ``L``
     - [8:0] parent of ``L``; a root is its own parent, and every parent is
       smaller than its child
   * - ``DS0``
     - label ``L``
     - [9:0] first column, [19:10] last column, [29:20] first row
   * - ``DS1``
     - label ``L``
     - [9:0] last row, [30:10] area

An unlabeled run is written to ``PL`` as background, which is how the next
row sees no label at its pixels. A new label's ``EQ`` word is written with the
label itself when it is allocated. Nothing is cleared between frames.

Pipeline
~~~~~~~~

The merge stage works on pair ``j`` while pair ``j+1`` waits in front of it,
so it knows whether the run ends in ``j``. It sees the previous row's words
``j-1``, ``j`` and ``j+1`` and, when word ``j+1`` starts a previous-row run,
that run's root. From then on it keeps the root of the previous-row run in
the window in a register and updates it at every merge. Since the runs of a
row are at least five pixels apart, the window never holds two of them.

The root comes from a lookup lane. The lane registers the ``PL`` address of
pair ``j+1`` sixteen ticks before pair ``j`` reaches the merge stage, which
is fifteen pairs ahead of the input. If the word starts a run, the lane walks
its label up the table, one link per ``EQ`` copy: copy 0 reads the label's
word, copy 1 the word of the result, and so on. A link takes three ticks
(address register, macro, read register), so the fourth result arrives one
tick before the merge stage needs it. The row must therefore be longer than
the lane, which holds from the narrowest frame of 24 pairs on.

The merge stage makes at most one ``EQ`` write a tick: the new label's own
word, or the link from the larger root to the smaller. The write-back
register drives port B of all four copies. Merges are at least two pairs
apart, because two previous-row runs are at least five pixels apart, so an
anchor write (below) normally goes in the tick after its merge. It waits one
more tick only when a run on the last pair of a row merges and a run on the
first pair of the next row allocates.

Labeling rule
~~~~~~~~~~~~~

A label read back from ``PL`` must lead to its root within the lane's four
reads. Two parts keep it there.

The anchor. Each run writes a single label into ``PL`` at all its pixels,
its ``PL`` label. The merge stage remembers the anchor, the ``PL`` label of
the last labeled run, together with that run's root. When the next run's
first label equals that root, the run is in the anchor's set and writes the
anchor into ``PL``; otherwise its own first label becomes the anchor. When a
run's root loses a merge, the anchor's ``EQ`` word is rewritten with the
winner in the next free write slot (the same tick or the one after). So all
the runs of a set that a row builds up run by run, as in the staircase, point
one link from the root. In the staircase of the design review, row 14 leaves
``PL`` label 3 with ``EQ[3] = 0``, and row 15 reads root 0 at x 25.

The walk. The lane's four reads follow up to three links and see the root as
a word that points to itself. A link grows only when a set's root loses while
the anchor belongs to another set, so deeper chains need runs of other sets
between the merges of one set. On random masks the walk has never needed
more than three links.

Forwarding
~~~~~~~~~~

A read whose address is registered at tick ``t`` misses the writes registered
at ``t``, ``t+1`` and ``t+2``; the first of these lands on the edge where the
macro samples the read, so the macro's data is unpredictable then. Each read
is therefore forwarded by its address: the latest of the three writes to the
same word replaces the read data, whatever the macro returned. The fourth
read is treated in one more way: a forwarded word was a root when it was
written, and if a newer write in the window has linked it since, the walk
follows that write too. The merge stage then follows the write registered in
the tick before it, so the root it uses includes every merge up to the
previous pair. The descriptor reads are forwarded by address in the same way.

Chain limit
~~~~~~~~~~~

If the fourth read does not show a root, the walk result is marked. When a
run uses a marked root (for its first label or a merge), the labeler sets
``chain_error`` for the frame, and that frame's labels and regions cannot be
trusted. Nothing is lost silently: every root that the merge stage uses was
either shown to be a root or is marked.

The smallest known mask that sets the flag is a row of five U shapes, each
with an island inside, whose labels fall to the right and whose bottoms are
joined by bridges in one row (the model's ``ring_row(5)``, 128 x 17). Each
island run moves the anchor away from the bridges' set, so every bridge adds
one link for the first bridge's label, and the row below reads four links.
Four such rings still pass.

Revision B
~~~~~~~~~~

The diagonal candidates (previous-row ``x-1`` and ``x+1`` for pixel ``x``)
pass through one gate in the merge stage, ``diag_gate``, enabled by
``diag_enable``. Revision B ties ``diag_enable`` low, and the rule, the lane
and the check are the same for both revisions.

Descriptors
~~~~~~~~~~~

A run sums its descriptor in an accumulator: the root's ``DS`` word is read
at the first label (taken from a previous-row run) and at every merge, each
read is added when it returns three ticks later, and three ticks after the
run ends the sum with the run itself is written into the run's root. Two
accumulators are used in turn, because a run on the last pair of a row and a
run on the first pair of the next row overlap in this pipeline. A label
that loses a merge keeps a stale word, which nobody reads. ``lab_done``
follows the eighth drain tick, when every ``EQ`` and ``DS`` write has landed.

Resolver
~~~~~~~~

The resolver reads ``EQ[L]`` for ``L = 0, 1, ...`` one label a clock. A label
whose word points to itself is a root and gets a region record from
``DS[L]``. Any other label reads its parent's word, which is already flat
because the parent is smaller and was written back earlier, gets a map record
and writes its own flat root back to all four copies. The parent read misses
the three write-backs before it, which are forwarded by address. The whole
pipeline stops while a record waits for ``rec_ready``, so 512 labels take
about 520 clocks with a ready sink.

Model check
~~~~~~~~~~~

``model/labeling_rule.py`` is a tick-by-tick model of the labeler: the ``PL``,
``EQ`` and ``DS`` contents, when each read is sampled and used, the
write-back history, the forwarding, the anchor and the resolver. The memories
start with random contents, and a read on the edge where the same word is
written returns random data. It compares every run record, end record,
region count, label count and overflow flag with the plain union-find of
``model/pelotas_model.py``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - masks (each in both revisions)
     - masks
     - failing
   * - every mask of 4 rows x 6 columns with the gap property
     - 234,256
     - 0
   * - every mask of 3 rows x 8 columns
     - 74,088
     - 0
   * - every mask of 2 rows x 12 columns
     - 42,025
     - 0
   * - staircase, zigzag of seven bars, four rings, 608 dots (overflow)
     - 4
     - 0
   * - random closed masks 48 to 128 wide (blobs, noise, bars, combs, rings)
     - 2,000
     - 0
   * - with ``--full``: every mask of 4 x 8 and every mask of 3 x 12
     - 3,111,696 and 8,615,125
     - 0

The default run takes about two and a half minutes on two processes, and
``--full`` about an hour. The small masks sit at the right edge of a 48-pixel
row, the narrowest frame. The five-ring row must come out flagged, and does. The check exits
with an error on any mismatch. ``--break`` plants a fault to show that it
fails: ``anchor`` (no anchor: the zigzag is flagged), ``forwarding`` (read
data used as returned), ``hops`` (one read per walk) and ``merge-order``
(smaller root linked under the larger) each fail.

Clocking and resets
-------------------

``clk`` (8.333 ns) runs everything but the AHB-Lite slave, which runs on
``hclk`` (16.666 ns). The two are asynchronous. Two four-phase crossings join
them: the configuration (62 bits, ``hclk`` to ``clk``) and the status (shift,
frame results, ``clk`` to ``hclk``). Each holds its word in a register that
has no reset and loads only while request and synchronized acknowledge are
both low; the receiving synchronizers of each handshake line are not reset by
the local domain's reset, and a sender waits a guard time after its request
falls before it loads again (2 ``hclk`` cycles for the configuration, 12
``clk`` cycles for the status). The reasoning for every reset in every cycle
of a transfer is written at the top of ``rtl/cdc_handshake.v``. In the SDC
each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
``clk`` period with the hold check removed; no clock groups are used, because
they would remove the bound.

``rst_n`` is asserted asynchronously and released through ``reset_sync``
(two flops), which ``test_mode`` bypasses. ``hresetn`` drives the ``hclk``
flops directly and is timed as a synchronous release with the AHB budget.

Five clock gates (``clock_gate`` around ``sg13g2_slgcp_1``, test enable on
``scan_en``) stop the projection, the correlator, the pass-two front end, the
labeler and the resolver while they are idle. ``frame_ctrl`` drives their
enables from registers. The front end and labeler keep their clocks through
``p2_en`` stalls, because ``rdata_hold`` must capture during a stall.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The macros need long hold on their inputs: 0.85 ns at the slow corner and
0.34 ns at the fast corner for a sharp clock (address pins; Liberty hold
tables), while a scan flop's fastest clock-to-output is 0.27 ns at slow and
0.12 ns at fast. With a register driving the pin and 50 ps of hold
uncertainty, the macro clock must arrive earlier than the register clock by
at least 0.85 + 0.05 - 0.27 x 0.95 = 0.64 ns at slow and
0.34 + 0.05 - 0.12 x 0.95 = 0.28 ns at fast, before any wire delay on the
data. The clock tree therefore hangs the macro clock pins on an early point of
the tree, about 1.0 ns ahead of the registers at slow and 0.4 ns at fast,
which leaves 0.36 ns and 0.12 ns of hold margin.

The macros get a clock branch of their own. Their clock pins are taken off
``clk`` before the tree builder runs, so it balances the registers only.
After the tree is built, a root buffer by the ``clk`` port drives one buffer
in the middle of each macro row's pin edge, and that drives one leaf buffer
beside each macro's clock pins. The register tree is about 3.4 ns deep at
slow, because of the die's size and the clock gates, while the branch is
much shorter. Delay cells in front of each leaf then bring every macro to
1.0 ns ahead of the mean register clock at slow, to within 0.15 ns. The
advance at fast follows from the same cells at about 0.4 ns, because delay
cells and buffers scale alike between the corners. A delay cell is left out
where it would take a macro's fast-corner advance under 0.30 ns (the derived
0.28 ns with margin). The measured arrivals are in the run records.

The advance also helps the read path: the macro's clock-to-output is 6.36 to
6.50 ns at slow, so its data reaches the wrapper's register at about 5.5 ns
on the register clock, leaving about 2.2 ns before setup and uncertainty, and
about 1.9 ns with the 5% late derate. The write path loses the advance and
still has about 7 ns, since the macro's setup times are small or negative.

Clock and reset trees
~~~~~~~~~~~~~~~~~~~~~

The register tree is built by the flow's tree builder with at most seven
sinks a leaf, under Liberty's fanout limit of 8, which holds on clocks too.
Clock nets route on Metal4 and Metal5 and the tree is balanced on their wire
RC. A register that the builder leaves on a branch net is moved to the
nearest leaf with a free slot, because a branch wire can run for hundreds of
microns (404 ps of clock slew in run r10). Leaves of seven keep a slot free
in every leaf for these moves: with leaves of eight the nearest free leaf
lay 650 to 724 um away (runs r23, r28), with seven at most 224.5 um (r27).

The tree builder splits the die by geometry, so one branch can hold sinks on
both sides of a macro row. Below TopMetal1 no layer crosses the macros from
north to south, so the router takes such a branch around through the east
opening, up to three times its straight length. Register latency on
global-route parasitics then reaches 4.3 ns against at most 3.2 ns as built
(run r15), and hold fails by up to 1.9 ns. Routed up to
TopMetal1 the same tree holds (run r16), but the layer rule forbids that.
The ``clk`` tree therefore has a trunk that follows the floorplan
(``flow/clock_trunk.tcl``). Before the tree is built, the sinks are split
into channel A, channel B and the east column (east of the middle macro rows
and their halos). A root buffer by the port drives one tap at the centre of
each region, and the tree builder works only below the taps, the clock gates
and ``hclk``. The builder does not balance those nets against each other, so
after the tree, delay cells in front of the first cell of each group (a clock
gate, or the root of a tap's register tree) bring every group to the latest
group's mean latency. The register latency is then about 4.0 ns at slow,
within 0.24 ns after the tree, and the route stage's hold repair needed 51
buffers where it had stalled without the trunk (run r19).

``rst_n_sync`` reaches about 1,500 registers and must release them all in
one ``clk`` cycle, with its recovery check at slow. It gets its own tree
after global placement, before the placement repair: the loads are split by
recursive bisection into groups of at most eight, each with a buffer at its
centre, and the same again on the buffers up to a root beside the
``test_mode`` multiplexer (``sg13g2_buf_4`` at the leaves, ``buf_8`` and
``buf_16`` above, four levels). The fanout repair alone built a chain that
crossed the die several times (r10, -0.36 ns of recovery). ``hresetn`` has
187 loads in the ``hclk`` domain and is left to the repair.

Clock plan for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The two sections above describe release 1.0's tree (tag ``v1.0``). This
plan is release 1.1's tree (tag ``v1.1``), signed off in run r51.

Release 1.0 reaches the ``clk`` registers about 4.1 ns after the port at slow
(23 stages on average, 26 at most) and spends 21.9 mW of its 61.4 mW in the
clock network at typ (run r44). Three things make it deep: the tree builder
buffers every branch each 100 um with ``sg13g2_buf_16``, the gated groups
hang behind a tap's own tree, and 54 delay cells then bring every group to
the latest one. Release 1.1 builds the ``clk`` tree from the floorplan
instead, and the targets are a mean register latency of at most 2.5 ns at
slow and 1.4 ns at fast, a spread no wider than 1.0's, and at most 90% of
1.0's clock power.

The trunk (``flow/clock_trunk.tcl``) starts with a root buffer at the south
``clk`` port. Because nothing below TopMetal1 crosses the macro rows from
north to south, it climbs the east column to a junction at the height
between the channels (about 739 um). The junction drives one hub for each
region: channel A's hub and channel B's hub stand in the east column at the
middle height of their channels, about 370 um above and below the junction,
and the east column's hub stands at the junction. Each hub drives one
route for every group root in its region. The group roots are the five clock gates, each moved to
the centre of its own registers (outside the macro halos), and one tap
buffer for each region's ungated registers. Every route has exactly two
repeaters, evenly spaced, up or down the east column and then along the
channel, so that all groups are the same number of stages from the port.
Routes run vertically on Metal4 and horizontally on Metal5.

The repeater spacing follows from the wire's RC at slow. A ``sg13g2_buf_16``
has about 0.31 kOhm of output resistance (its Liberty delay rises from
0.083 ns at 1 fF to 0.198 ns at 374 fF) and 16 fF of input. Metal5 has
0.68 Ohm/um and, with sign-off's 1.12 at slow, 0.217 fF/um. Over a span of
L um the delay is about 0.083 + 0.31 (0.217 L + 16) fF + 0.38 r c L2, which
is 0.15 ns at 600 um (0.25 ns/mm) and gives a transition near 0.15 ns at the
far end. Longer spans gain little delay per millimetre and raise that
transition, so repeaters are at most 600 um apart. Below the group roots
the tree builder uses ``sg13g2_buf_8`` between levels, at most 400 um apart
(about 100 fF for a ``buf_8``, the same transition), and ``sg13g2_buf_4``
at the leaves, with clusters of at most seven registers under Liberty's
fanout limit of 8. A ``buf_4`` leaf drives its seven clock pins (19 fF) and
about 15 fF of wire in 0.15 ns, where 1.0 used a ``buf_16``.

Matched stage counts leave the routes' lengths (104 to 1,305 um from the
hub) and the groups' own tree depths to balance. Delay cells in front of a
group root take up that remainder, up to the latest group as it stands
before any cell goes in (a target taken again each round rose with every
cell that landed inside the tolerance, run r49). The plan allows at most
0.5 ns of it at slow for any group.

The SRAM rows hang ahead of the hubs, the two rows of channel B on the
trunk's root and the two of channel A on the junction, whichever is nearer:
a feed buffer (``buf_16``) there, so that the register side's net sees one
input pin rather than the route's first span, a route from it to the
middle of the row's pin edge, repeated at the same spacing,
one ``buf_16`` there for a row of up to 2,141 um and one ``buf_4`` beside
each macro's clock pins (``flow/sram_clock_branch.tcl``). Without the feed
buffers, the register mean at slow after the tree stood about 0.1 ns above
the group means taken before the rows were hung on (run r49, first tree);
with them, the same gap held one hub buffer of about 0.1 ns (second tree). The common clock
path of a register and a macro then runs up to the root or the junction,
and the delay
that makes the advance sits on the register side alone, as buffers in front
of the hubs. Buffers keep about half of their slow delay at fast and delay
cells only 0.40 to 0.43, so buffers move the fast advance further for the
same slow latency.

The advance is derived from the data pins, whose hold is the largest: the
Liberty tables of ``A_DIN`` give 1.01 ns at slow and 0.38 ns at fast with
0.06 ns transitions on clock and data (the address pins need 0.85 and
0.34 ns). The fastest scan flop gives 0.27 ns at slow and 0.12 ns at fast
from clock to output, and hold has 0.05 ns of uncertainty. The 5% derate
makes the launching register's clock early and the macro's late on the part
of the path that they do not share. With A the advance of the macro against
that register and U the register's latency beyond the point that its clock
shares with the macro's (the trunk's root or junction), hold is met when
1.05 A >= h + 0.05 - 0.95 t + 0.10 U. With U taken as the whole 2.5 ns and
1.1 ns of the targets, less the root (about 0.15 and 0.07 ns), that is
0.99 ns at slow and 0.41 ns at fast against a register at the mean.

That figure is not a bound on any one macro. The register that drives a
macro pin can sit below the mean by the balancing residue and the spread in
its group, and most paths have wire and logic after the register's output;
a window against the mean (1.15 ns at slow and 0.50 ns at fast with 1.0's
spread below the mean counted in, as the plan first had it) is both too
loose for the earliest launching register and too tight for the rest
(design review, case 6). On the signed-off layout of run r51, 8 of the 13
macros lie below that first window at slow or fast, and every macro input
meets hold at sign-off. The branch script therefore holds each macro to
its own inputs: it reads hold at every input pin of each macro, from the
registers that really launch into it, at slow and at fast on the tree
stage's estimate, and the worst pin of each macro must keep an allowance
for what hold loses between that estimate and sign-off's extraction of the
routed layout (case 7): 0.25 ns at slow and 0.12 ns at fast. Release 1.0
lost 0.28 ns at slow on its worst SRAM input between its global-route
estimate and sign-off (run r39), over 25 register and 10 SRAM stages; this
tree has about 16 and 6, and the fast corner's delays are less than half
the slow corner's. A macro short of its allowance at either corner puts a
``sg13g2_buf_8`` in front of every hub, one round at a time, which moves
every register later; the flow stops with an error (FLW-0944) if twenty
rounds do not bring every macro there (seen once, run r49, with an
allowance of 5 ns). The bound is one-sided: the read path has about 1.9 ns
to spare at 1.15 ns of advance (the macros' clock-to-output reaches 6.56 to
6.73 ns at slow in the 512x32 macro's Liberty table, times 1.05) and gains
with a larger advance, and writes have about 7 ns. No delay cells go in
front of the leaves, since a later macro clock would only take slack from
its read paths. The branch reports each macro's advance against the mean
beside its hold slack, and how many macros lie below the mean-based 1.15
and 0.50 ns, as a check of the derivation that does not stop the run.

From the tree stage to the route stage the flow's repair times the macro
inputs with the SDC's 0.05 ns hold uncertainty plus the fast allowance,
0.17 ns at the macro clock pins (``flow/post_cts.tcl``; the flow's SDC of
each later stage carries it), so that its hold repair keeps that margin on
its own estimates. Release 1.0's repair met hold at the macro inputs on its
estimates and left 24 of them short at sign-off (run r39). Sign-off, the
timing ECO on sign-off's extraction and the hand-off views keep the SDC's
0.05 ns.

The mean register latency is then the trunk delay to the junction plus the
larger of the register depth below the junction and the SRAM depth below
the junction plus the advance that the macros' inputs ask for. With the
repeaters' real input transitions (about 0.1 ns) a 600 um span takes about
0.20 ns at slow, so the root, the repeater and the junction take about
0.55 ns at slow and 0.28 ns at fast. The register side is the hub, two
repeaters, the group root and the builder's tree; the latest group was
2.30 ns from the port at slow before balancing (run r49). With the advance
read from each macro's own inputs, the SRAM side asks for at most one
buffer in front of the hubs in run r49 (``PL``'s data inputs,
0.13 ns of hold at fast with it), so the registers govern: 2.43 ns at slow
and 1.05 ns at fast after the tree in that run. Which side governs is read
from the tree-stage report of each run (``flow/post_cts.tcl``).

The signed-off layout of release 1.1 (run r51) reaches the ``clk``
registers 2.282 ns after the port at slow and 1.000 ns at fast on sign-off's
figures, 1.82 and 0.81 ns earlier than 1.0 did (4.097 and 1.806 ns), with a
spread of 0.341 ns at slow, and its clock network draws 10.94 mW of 50.17 mW
at typ. A chip whose tree is balanced on 1.0's views would therefore miss
hold at the block's outputs (design review, case 3): every ``clk`` output
comes 0.64 to 1.02 ns earlier at fast (run r52). The chip must balance its
tree again on the 1.1 views; the integration notes give the change at each
corner.

Scan chains
~~~~~~~~~~~

The nine chains are stitched after the first global placement, by place:
each ``clk`` chain takes a strip of the die, climbs its west half and comes
down its east half, so both ends meet the south pins. Within each half the
flops behind one clock gate are taken together, gate by gate in the
direction of travel, so that a chain changes tree branch a few times (3 to
11 a chain) rather than at every band (36 to 292). Shift paths between
branches are where hold buffers are needed, and the gate grouping took them
from 631 to 337 after the tree (runs r13 and r14) for 40% more chain wire.

Parasitic estimates
~~~~~~~~~~~~~~~~~~~

The flow's estimates use the platform's layer table except on Metal5, whose
capacitance is set to 1.94e-4 pF/um from a fit to sign-off extraction (run
r13), and on the vias, whose resistances follow sign-off's extraction
settings. The platform table puts Metal5 at half of every other layer, which
is why long nets read twice their estimate after routing in r10.

The estimates still read long nets early. On r80's longest port path
the global-route estimate was 0.23 ns ahead of sign-off's extraction (66
against 83 fF on one net, run r87). The timing ECO therefore reads
sign-off's extraction for every net it leaves alone and the global-route
estimate only for the nets it changes.

The global router takes each pin's position from the access points found
before the routes were made. Sizing does not renew them, so a net on a
sized cell's pin can keep a route to the old pin position, in the
neighbouring tile. Detailed routing reaches such a pin off its guides, but
a repair that builds buffer trees from global routes stops on it
(RSZ-0074). Pin access and a full global route renewed every position
before detailed routing, but undid the pre-route rounds' gains (run r88),
and on the routed database they renewed none (run r87). The flow
therefore leaves such pins to detailed routing and reports them
(``flow/route_guides.tcl``). The timing ECO, whose repair builds buffer
trees, keeps their nets out of its repair, and also any net whose route
read back from its guides makes a repair stop.

Floorplan
---------

The outline follows from the first flat synthesis (run r03): 798,710 um2 of
standard cells after scan-flop replacement at 56% starting utilization need
1,426,000 um2 of rows. The 13 macros take 1.52 mm2 and their 40 um halos
another 0.43 mm2 or so, and a 1.5:1 rectangle that holds all three is
2262.24 x 1508.22 um. The core is 10 um inside the die on each side.

The macros stand in four rows. Their pins are on one long edge (R0 puts them
on the bottom edge, MX on the top), and every pin edge faces a logic channel:

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - orientation
     - pins face
   * - north
     - ``PL``, ``EQ0``, ``EQ1``, ``DS0``
     - R0
     - channel A
   * - upper
     - ``DS1``, ``EQ2``, ``EQ3``
     - MX
     - channel A
   * - lower
     - ``CP_DEF``, ``CP_REF``, ``CL``
     - R0
     - channel B
   * - south
     - ``LD_REF``, ``LD_DEF``, ``RP``
     - MX
     - channel B

Channel A is 309 um between pin edges and holds the labeler, the resolver and
the record FIFO, so the four ``EQ`` copies face one register bank across the
channel, with ``PL`` beside ``EQ0``, and the record output leaves at the east
edge. Channel B is 283 um and holds the front end, the projection and the
correlator, next to the line delays, the profile memories and the west
inputs. Channel A gets 52% of the height between the rows because about
2,000 macro pins line both of its sides. At an even cell density in both
channels (a 44% share, run r06) global routing overflowed in channel A after
the clock tree; at 52% the labeler side runs at 44% cell density and the rest
at 63% (run r08). The upper and lower rows stand back to back, so the channels join
only through the 457 um opening east of the lower row, which carries the
resets, the configuration and the closed mask, and which also meets the
south pins, and is where the clock trunk must cross. Metal5 straps run
east to west over the macros; the grid is on TopMetal1 and TopMetal2.

Fill
~~~~

From release 1.2 the block carries its own Activ and metal fill, because the
kit's density rules are part of its DRC and the LEF abstract obstructs every
layer, so the chip cannot fill over the block. ``flow/fill.py`` draws the
fill after the timing ECO, into the GDS alone (datatype 22 of each layer),
and the database stays as routed and signed off. Sign-off's decks allow
extra shapes in the GDS's top cell, and its extraction reads no fill in
either place (see Timing with fill below), so nothing would be gained by
carrying it in the database. Every fill shape lies in a cell of a grid
anchored at the die's origin, so the same layout always gets the same fill
and an ECO can redraw it cell by cell.

.. list-table::
   :header-rows: 1

   * - layer
     - grid cell and gap (um)
     - kept from drawn shapes (um)
     - kept from clock wires (um)
     - kept inside the outline (um)
     - also kept off
   * - Metal1
     - 5.0, 2.2
     - 0.42
     - (no clock wires)
     - 0.42
     - the macros
   * - Metal2
     - 5.0, 0.6
     - 0.50
     - 2.0
     - 0.42
     - the macros
   * - Metal3
     - 5.0, 1.0
     - 0.60
     - 2.0
     - 0.42
     - the macros
   * - Metal4
     - 5.0, 1.9
     - 0.60
     - 2.0
     - 0.42
     - the macros
   * - Metal5
     - 5.0, 2.75
     - 0.60
     - 2.0
     - 0.42
     -
   * - TopMetal1, TopMetal2
     - 10.0, 3.0
     - 3.0
     - (no clock wires)
     - 3.0
     -
   * - Activ
     - 5.0, 1.0
     - 1.5 from every cell outline
     -
     - 1.1
     - every cell and macro

Within each grid cell the fill is the free area (die less the drawn shapes,
pins included, grown by the spacing) cut to the cell and opened by half the
minimum width, so each piece is 1 to 5 um wide on Metal1 to Metal5 and Activ
(5 to 10 um on the TopMetal layers), within the kit's fill widths (MFil.a2,
TM1Fil.a, AFil.a). Pieces follow the routing instead of being fixed tiles,
because fixed 2 x 5 um tiles at 1.2 um cannot bring Metal2 to 35% in the
space that the macros (1.52 mm2, obstructed on Metal1 to Metal4) and the
rows' pin landings leave (design review of the fill plan, case 2). The gaps set each layer
near 40%, above the 35% minimum with room below the 60% maximum, and keep
open areas under 70% locally, below the 75% window maximum. Clock wires (the
nets of signal type CLOCK, read from the database by ``flow/clock_wires.py``)
keep 2 um of clearance on their own layer, so that their capacitance grows
little (design review of the fill plan, case 1). Fill stays inside the outline by each
layer's fill-to-metal spacing, since the chip's wires may run up to the
abstract's edge (case 3), and so clears the supply pins at the strap ends
and every signal pin by the same rule. No GatPoly fill is drawn: GatPoly
meets its only rule, the 15% global minimum, at 17.8% without it, and fill
on it would add nothing for the rules.

On release 1.2's base layout the fill gives these densities (run r60, the
own check ``make fill-density``; worst of the 15 windows of 800 um that the
kit's deck lays), and sign-off's decks pass the kit's density rules:

.. list-table::
   :header-rows: 1

   * - layer
     - unfilled
     - filled, whole block
     - filled, windows
     - rule, whole block and windows
   * - Activ
     - 33.5%
     - 41.4%
     - 39.3 to 42.5%
     - 35 to 55%, 25 to 65%
   * - GatPoly
     - 17.8%
     - 17.8% (no fill)
     - 16.5 to 20.2%
     - 15% minimum
   * - Metal1
     - 29.7%
     - 39.6%
     - 39.1 to 39.9%
     - 35 to 60%, 25 to 75%
   * - Metal2
     - 22.7%
     - 39.8%
     - 34.5 to 46.6%
     - 35 to 60%, 25 to 75%
   * - Metal3
     - 27.7%
     - 39.5%
     - 31.6 to 47.0%
     - 35 to 60%, 25 to 75%
   * - Metal4
     - 23.7%
     - 42.2%
     - 35.3 to 46.2%
     - 35 to 60%, 25 to 75%
   * - Metal5
     - 13.7%
     - 38.2%
     - 31.7 to 42.3%
     - 35 to 60%, 25 to 75%
   * - TopMetal1
     - 5.6%
     - 48.4%
     - 47.7 to 48.7%
     - 25 to 70%
   * - TopMetal2
     - 5.7%
     - 48.4%
     - 47.7 to 48.6%
     - 25 to 70%

The unfilled figures are release 1.0's (r36), except GatPoly's. The pieces
that would break the fill's width or space rules are dropped (r57), which
costs Metal2 about 0.3%.

Revision B starts from the filled base. Its fill stage keeps the base's fill
in every grid cell whose neighbourhood the ECO left alone (it checks that
the fill it would draw there is the base's), redraws Metal1 to Metal5 and
Activ only in the cells around what the ECO changed, and copies the base's
TopMetal1 and TopMetal2 fill as it is, stopping if those layers changed. So
the top layers, which revision B's frozen check covers, keep the base's fill
exactly (case 4).

Timing with fill
~~~~~~~~~~~~~~~~

Fill adds capacitance to the nets beside it. Sign-off extracts the database
with OpenRCX and builds coupling from net wires only, so it reads no fill
and shows a filled layout's timing as unfilled (the one-net probe of r57:
fill objects beside the ``u_eq0`` SRAM clock leaf leave its 10.313 fF
unchanged, in the probe's extraction and in sign-off's). The project's own
measurement (``scripts/fill_timing.sh``) extracts the same database with the
fill added as special wires of a grounded net, which the extraction does
read (10.707 fF on that leaf), and times both at every corner in mode
``func``. Grounded fill overstates floating fill, so its changes are upper
bounds. On release 1.2's base layout (run r60):

.. list-table::
   :header-rows: 1

   * - figure
     - without fill
     - with fill
     - target
   * - setup slack at slow
     - +0.447 ns
     - +0.268 ns
     - >= 0
   * - hold slack at slow / typical / fast
     - +0.166 / +0.098 / +0.048 ns
     - +0.165 / +0.096 / +0.050 ns
     - >= 0
   * - worst ``clk`` clock-pin slew at typical
     - 122.2 ps
     - 123.4 ps
     - at most 150 ps
   * - ``clk`` mean latency at slow / fast
     - 2.279 / 0.998 ns
     - 2.328 / 1.016 ns
     - at most 2.5 / 1.4 ns

The timing ECO runs before the fill and keeps room for it: its setup
margin is 0.4 ns (0.2 ns for its estimates of the nets it changes and 0.2 ns for the
fill's 0.195 ns on 1.1's layout, r57) and its hold margin 0.07 ns (the
flow's 0.05 ns and 0.02 ns for the fill's shift of the mean ``clk``
arrival at fast). Clock wires keep 2 um of clearance from fill; with it
the worst clock-pin slew moved by 1.2 ps (r60).

Antenna protection at the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After release 1.3 every SRAM input, and every gate that an SRAM output
drives, has an antenna diode near it (``flow/macro_diodes.tcl``, runs r80
and r88).

The antenna rule of the technology LEF (a cumulative metal-to-gate area
ratio of 200) counts the gates and wires inside a macro too. The flow's
``check_antennas`` and sign-off's antenna check see an SRAM only through its
LEF abstract, and the kit's antenna deck counts a driver's or a diode's
diffusion on every layer once any metal joins it. On 1.3's GDS, five SRAM
address inputs (``u_cl`` A_ADDR[4], A_ADDR[5], B_ADDR[6], B_ADDR[7] and
``u_ds0`` B_ADDR[1]) are over the bar on Metal3. That ratio sums the
layers up to Metal3, with the SRAM's own wire and gate and with the
driver counted only from the metal that joins it. The strict check below
reads 227.5 to 241.7 on those five nets of 1.3's base layout, and three
more nets at 208 to 219 (run r78). Every check of 1.3 passed.

The protection:

- Before global placement, one ``sg13g2_antennanp`` for every SRAM input
  is fixed on the free site nearest to the pin, in the first four rows
  outside the 40 um halo (``pelotas_macro_diode_rows``). The placer then
  packs the logic behind the diodes. In 1.3's placement the rows in front of
  ``EQ0`` were 95 to 98% full. There, diodes legalised after placement
  moved up to 85 um, and the tie cells that drive unused SRAM pins stood up
  to 75 um from them.
- Before global routing, after the pre-route repair rounds, and in both
  ECOs, a diode is added for every point that has no diffusion in reach:
  a gate that an SRAM drives, or an SRAM input whose net a repair changed
  (``pelotas_macro_diodes``). The diode goes on the free site nearest to
  the point. Before detailed routing, where no site in reach is free, the
  diode is fixed on the nearest site and the movable cells there are
  legalised around it.
- In the ECOs, where the base's cells are locked, an SRAM input that a new
  hold or slew buffer took onto a new net first gets the fixed diode in
  front of its pin. That diode is moved over to the pin's net when no SRAM
  pin is left on its old net, the buffer's input net
  (``flow/macro_diodes_eco.tcl``). That net is an ordinary net of standard
  cells, which ``check_antennas`` judges.
- Reach, as a Manhattan distance between pin centres, is the halo plus
  40 um for an SRAM input and 30 um for a gate. A diode counts, and so does
  the output of a standard cell (a buffer or a tie cell driving the pin).
  An SRAM input's own wire takes up to 41% of the bar: the LEF's
  ``ANTENNAMAXAREACAR`` is 74 for a 512x16 address pin over a 0.2 um2 gate.
  80 um of 0.2 um wide wire adds 80 more, so that the pin stays under the
  bar even if its diode joins it only on the top layer of their path. A
  standard cell's gate has 0.1 um2 or more, and 30 um of wire adds 60 at
  most.

On r88's base layout there are 3,456 diodes: 3,132 fixed before
placement, 304 added before global routing and 20 after the pre-route
rounds. The timing ECO moved one fixed diode onto the new net of its
buffer at ``u_pl``. They add 3,456 cells of 5.44 um2, and the cell area is
905,899 um2 against 888,140 um2 in r73.

Two own checks judge the result on the signed-off databases of both
revisions. ``make check-macro-diodes`` finds every point with a diffusion
in reach. ``make antenna-strict`` runs a run-time copy of the kit's
antenna deck with three changes: no ratio is judged against the
with-diode bar, each layer's ratio counts only where no diffusion over
0.16 um2 is joined by that layer or those below it, and the rule reads
the SRAMs' own metal and gates in the filled GDS. A marker of the
cumulative metal rule whose ratio is at most 220 stands and is listed
('signoff help closing', ihp-sg13g2). Every other marker fails the check.
It took 798 s on four threads (r80) and runs beside sign-off. ``make ci`` runs the
check's own test on six generated layouts (``tests/antenna_strict``). The
``diode_metal4`` case there fails the strict copy, while the kit's deck as
shipped passes it (r78's record). ``make ci`` also runs the insertion on the placed
database (``make test-macro-diodes``). Neither test can show a fault of
the routed layout, which ``make ci`` does not build: those faults appear
only in the GDS, and only the two own checks of ``make signoff`` read it.

On 1.3's base layout both checks fail (r78): the strict check on the five
nets above, and the diode check on 1,311 points, the five among them. On
r88's layouts both pass, in both revisions. The strict check finds no
gate over 220, and one input buffer of a south-edge port, away from the
SRAMs, at 200.4 from Metal3 up.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``5fe618e``, after the setup fixes that the first
clock-tree runs asked for (runs r08 and r09). Later RTL changes need a reason
from a report, a review or a failing test. Release 1.3 changes the RTL for
three faults, each with a failing bench run (``ccd114b``: the pixel inputs'
handshake, the projection's frame constants; revision B's ``ID`` byte in
its patch). After release 1.3, ``frame_ctrl`` decodes ``tready`` for both
outcomes of the input handshake and lets ``take`` select between them
(``c9726c6``), because the pixel inputs' path through the line and pass
end compare missed setup at slow on r80's layout (run r87). The
outline that the 56% starting
utilization gives, for the limits:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2262.24 x 1508.22 um (1.5:1)
   * - die_area_um2
     - 3,411,955.6
   * - core
     - 2242.08 x 1485.54 um, 10.08 um inside the die in x and 11.34 um in y
   * - starting utilization
     - 55.91% on the frozen RTL (796,701 um2 of cells on 1,425,090 um2 of
       rows, ``scripts/check_floorplan.tcl``, run r10)

Known limits
------------

These follow from the design as built and are shown by the model or the
benches named.

- Labeling: a chain of more than three links between a label in ``PL`` and
  its root is flagged, not resolved (the row of five islands in U shapes,
  ``model/labeling_rule.py``). The frame's summary then has the chain-error
  bit set.
- Shift: the score is normalized by the reference window only, so the
  scores on either side of the peak are not symmetric, and identical smooth
  images can give a fraction of one sixteenth (case ``c04``: -1/16 in y, with
  an empty mask). On smooth images large defects can pull the shift by up to
  about two pixels in the model; the test cases with exact shifts carry
  thin lines to avoid this. On smooth images the shift can also miss by
  several pixels with no defect at all, because the content that a move
  brings in at the borders changes the other axis's profile and the mean of
  the moved axis's own profile, which is taken over the whole profile. On
  smooth synthetic scenes moved by up to 10 pixels on both axes, the
  specified arithmetic misses by up to 7.7 pixels at 192 x 128, 6.1 pixels
  at 512 x 512 and 8.5 pixels at 1024 x 1024, and by up to 5.5, 5.8 and
  8.5 pixels for moves along one axis (run r66).
- Closing: because pixels outside the image count as 1 in the erosion,
  foreground within two pixels of the image edge is filled out to the edge.
- Configuration: a write takes up to 0.4 us to reach the pixel domain.
- Fabric reset: an ``hresetn`` that comes after the shift has reached the
  ``SHIFT`` register clears it with the other registers, but pass two still
  starts; a reader that resets the fabric between the passes must reuse the
  shift it read before, or restart the frame.

Units
-----

One module per file. Every unit in the pixel domain runs on ``clk`` (through
its clock gate where it has one) with the synchronized reset ``rst_n_sync``.
The 13 memories are instantiated in the top through wrappers; each unit has
ports for the macro pins that it drives, and the top gives each macro port to
the unit whose memory enable is high (the units that share a memory are never
active together). Every pass-two register, the merge loop and every pass-two
memory enable advance only while the registered pass-two enable ``p2_en`` is
high.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - unit
     - function
     - memories
   * - ``frame_ctrl``
     - AXI4-Stream handshake and holding register of each input, pair take,
       pass and line counters, configuration snapshot, pass-two slot stream
       and flush, ``p2_en``, clock enables
     -
   * - ``projection``
     - row sums in registers, column sums in memory, rounding, profile sums
       for the means
     - ``CP_DEF``, ``CP_REF``, ``LD_*`` (pass one), ``RP`` (write)
   * - ``correlator``
     - means, ``LANES`` lanes over 66 jobs, scores, peak search, parabolic fit
     - ``CP_*``, ``RP`` (read)
   * - ``corr_lane``
     - one multiply-accumulate lane: ``cov`` and ``en`` of one job
     -
   * - ``corr_score``
     - integer square root and division of one job's score
     -
   * - ``corr_stream``, ``corr_peak``, ``corr_csa_tree``, ``prefix_adder``
     - profile reader and reference window of one axis; peak search and
       parabolic fit; the lanes' carry-save multiplier tree; a Brent-Kung
       adder
     -
   * - ``interp``
     - bilinear interpolation, defect line delay
     - ``LD_REF``, ``LD_DEF`` (pass two)
   * - ``gain``
     - line sums from ``RP``, ratio, smoothing, scaling
     - ``RP`` (read)
   * - ``threshold``
     - bright and dark thresholds
     -
   * - ``closing``
     - 5x5 dilation and erosion
     - ``CL``
   * - ``labeler``
     - run detection, label allocation, merge loop, ``PL`` update, descriptor
       queue and read-modify-write, run records
     - ``EQ0``-``EQ3``, ``PL``, ``DS0``, ``DS1``
   * - ``resolver``
     - frame-end flattening, map and region records
     - ``EQ*``, ``DS*``
   * - ``rec_out``
     - record FIFO, high-water hold, summary record, ``m_rec_*``
     -
   * - ``ahb_regs``
     - AHB-Lite slave and registers, ``irq``
     -
   * - ``cdc``
     - configuration and status handshakes, reset synchronizer
     -
   * - ``sram_2p_512x16``, ``sram_2p_512x32``, ``sram_1p_512x64``
     - macro wrappers: ties, registered read data
     - one macro each
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - wrappers of ``sg13g2_slgcp_1``, of a two-flop synchronizer and of the
       ``rst_n`` synchronizer
     -
   * - ``cdc_handshake``
     - one four-phase crossing around a held word
     -
   * - ``rdata_hold``
     - keeps a memory word that was read just before a ``p2_en`` stall,
       because the wrapper's read register loads on every clock
     -

Memory wrappers
~~~~~~~~~~~~~~~

A wrapper passes its request inputs straight to the macro pins (each unit
drives them from registers, so the SRAM input hold is met by the clock
advance) and registers the macro's read data in a register with no logic in
front of it, loaded on every clock. A read requested in cycle ``t`` (inputs
valid before edge ``t+1``) is in the wrapper's ``rdata`` after edge ``t+2``.
The macro holds its output while it is not read, so ``rdata`` holds too.

Internal streams
~~~~~~~~~~~~~~~~

``frame_ctrl`` drives the pass-one stream (``p1_valid``, pair index
``p1_x[8:0]``, row ``p1_y[9:0]``, ``p1_def[15:0]``, ``p1_ref[15:0]``) and the
pass-two slot stream (``p2_valid``, ``p2_x[8:0]``, ``p2_y[10:0]`` from 0 to
``H+4``, ``p2_def[15:0]``, ``p2_ref[15:0]``). Slots with ``p2_y >= H`` are the
five flush lines, with pixel data 0, which carry the last rows out of the line
delays. A slot advances on an accepted pair for ``p2_y < H`` and on every
enabled cycle during the flush. Every unit passes pixel pairs downstream with
their coordinates and a valid bit, and emits a bubble (valid low) for a slot
whose output row is outside the image. The closing delivers the closed mask
to the labeler as ``cl_valid``, ``cl_x[8:0]``, ``cl_y[9:0]``,
``cl_mask[1:0]`` (bit 0 is column ``2x``), every row complete, rows 0 to
``H-1`` in order.

Cycle budget
------------

A frame pair may take ``W*H + 33(W+H)/LANES + 4000`` cycles. The two
passes take ``W*H`` of them at one pixel pair a clock, and the correlation
between the passes takes about ``33(W+H)/LANES``. Everything else has to fit
in the 4,000: the projection's last writes, the means, the fill of every
correlation round, the last scores and fits, the shift crossing and the
reader's restart, the pass-two pipeline fill, the five flush lines and the
resolver.

Correlation steps
~~~~~~~~~~~~~~~~~

The projection writes its last profile word and pulses ``proj_done`` 4
cycles after the last pass-one beat.

The correlator starts with the four means, one restoring division after the
other at two quotient bits a cycle, which takes 37 cycles.

Then come ``ceil(66/LANES)`` rounds of ``LANES`` jobs, the shorter axis
first. A round streams ``M = N - 32`` steps. Before the first step the
reference window has to be filled with ``LANES - 1`` values, one more when
the round's first reference index is odd, and the reads go in pairs of
cycles, so a round on a long axis takes ``M + LANES`` or ``M + LANES + 1``
cycles on average. At ``M = 992`` and 4 lanes that is 996 or 997 cycles. The lane
pipeline and the scoring of one round overlap the next round, so they cost
nothing there.

A score unit needs 46 cycles a job, because its square root and division
each produce one bit a cycle (two bits a cycle did not meet the clock at
the slow corner). The next round can only start once the units have taken
the previous results and the peak search has read them. On a short axis
(``M = 16`` at ``H = 48``) this, not the streaming, sets the round length,
which is then about 47 cycles with 2 lanes and 53 with 6.

After the last round the lanes drain, the last scores are formed and the
second axis gets its peak and fit (33 cycles for the fit, whose adder has
registered operands). This tail takes 84 to 88 cycles. The first axis is
fitted while the later rounds run.

Measured counts
~~~~~~~~~~~~~~~

The counts below are from the projection and correlator unit bench, from
``corr_start`` to ``corr_done``. At 48 x 1024 the counts equal those at
1024 x 48, because the axes swap.

.. list-table::
   :header-rows: 1

   * - frame
     - lanes
     - means
     - rounds
     - round cycles
     - tail
     - correlator total
   * - 1024 x 1024
     - 2
     - 37
     - 33
     - 32,810
     - 84
     - 32,931
   * - 1024 x 1024
     - 3
     - 37
     - 22
     - 21,896
     - 85
     - 22,018
   * - 1024 x 1024
     - 4
     - 37
     - 17
     - 16,940
     - 84
     - 17,061
   * - 1024 x 1024
     - 6
     - 37
     - 11
     - 10,986
     - 88
     - 11,111
   * - 1024 x 48
     - 2
     - 37
     - 33
     - 17,681
     - 84
     - 17,802
   * - 1024 x 48
     - 3
     - 37
     - 22
     - 11,488
     - 85
     - 11,610
   * - 1024 x 48
     - 4
     - 37
     - 17
     - 9,363
     - 84
     - 9,484
   * - 1024 x 48
     - 6
     - 37
     - 11
     - 6,241
     - 88
     - 6,366

Share of the 4,000
~~~~~~~~~~~~~~~~~~

We subtract the correlator total from ``33(W+H)/LANES + 4000``, and then the
flush (5 lines of ``W/2`` slots, 2,560 at ``W = 1024``) and about 100 cycles
for the shift crossing and the reader's restart. What is left has to cover
the resolver (about 600 cycles), the pass-two pipeline fill and the frame
controller's own delays.

.. list-table::
   :header-rows: 1

   * - frame
     - lanes
     - ``33(W+H)/LANES``
     - correlator total
     - left after flush and crossing
   * - 1024 x 1024
     - 2
     - 33,792
     - 32,931
     - 2,201
   * - 1024 x 1024
     - 3
     - 22,528
     - 22,018
     - 1,850
   * - 1024 x 1024
     - 4
     - 16,896
     - 17,061
     - 1,175
   * - 1024 x 1024
     - 6
     - 11,264
     - 11,111
     - 1,493
   * - 1024 x 48
     - 2
     - 17,688
     - 17,802
     - 1,226
   * - 1024 x 48
     - 3
     - 11,792
     - 11,610
     - 1,522
   * - 1024 x 48
     - 4
     - 8,844
     - 9,484
     - 700
   * - 1024 x 48
     - 6
     - 5,896
     - 6,366
     - 870

The tightest case is 1024 x 48 with 4 lanes. Its nine long rounds alone take
8,970 cycles against the 8,844 of the correlation term, and the eight short
rounds of the row axis add about 390 more, so the resolver and the pass-two
fill have about 700 cycles there.

Whole frames
~~~~~~~~~~~~

The testbench measures whole frames at two lanes (run r07), from the first accepted
pass-one beat to the accepted summary beat, with the sink ready and the
shift read as soon as it is flagged:

.. list-table::
   :header-rows: 1

   * - frame
     - cycles
     - limit
     - margin
   * - 1024 x 1024 (run ``workload``)
     - 1,084,201
     - 1,086,368
     - 2,167
   * - 1024 x 48 (run ``wide``)
     - 69,617
     - 70,840
     - 1,223
