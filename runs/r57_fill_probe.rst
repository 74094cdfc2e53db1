r57: fill on release 1.1's layout (probes)
==========================================

Before the fill joined the flow, ``flow/fill.py`` ran on release 1.1's
signed-off GDS (r51's ``eco/6_final.gds``, with its clock wires from
``flow/clock_wires.py``), at commit ``8a9763f``, and the result was judged
four ways. Nothing here is a signed-off layout.

.. image:: r57_fill_detail.png

The east edge of the ``EQ3`` macro on Metal3 (left), with the fill pieces of
Metal3 cut around the channel's wires, 50 x 35 um (``make fill-pictures``,
at the fill of commit ``334d83b``).

Density
-------

The kit's density deck alone, as r36 ran it on release 1.0 (316 s):

.. code-block:: text

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=<filled>.gds \
       --topcell=pelotas_dse --density_only --density_thr=6 --run_dir=<scratch>
   Activ      Density % = 41.37%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 40.12%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 38.27%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 48.35%  [Min = 25.00%,  Max = 70.00%]
   KLayout DRC Check Passed: No DRC violations detected in the layout.

``flow/probe/fill_density.py`` on the same GDS gives the same block figures
and the worst of the deck's 15 windows of 800 um, with the fill's clearance
to the outline (332 s):

.. code-block:: text

   layer        block          rule  worst low worst high          rule  fill to edge
   Activ       41.37%     35 to 55%     39.27%     42.47%     25 to 65%       1.10 um
   GatPoly     17.77%       15% min     16.46%     20.16%          none       no fill
   Metal1      39.58%     35 to 60%     39.05%     39.87%     25 to 75%       0.42 um
   Metal2      40.12%     35 to 60%     35.04%     46.77%     25 to 75%       0.42 um
   Metal3      39.51%     35 to 60%     31.69%     46.97%     25 to 75%       0.42 um
   Metal4      42.15%     35 to 60%     35.27%     46.22%     25 to 75%       0.42 um
   Metal5      38.27%     35 to 60%     31.82%     42.31%     25 to 75%       0.42 um
   TopMetal1   48.35%     25 to 70%     47.74%     48.71%          none       3.00 um
   TopMetal2   48.39%     25 to 70%     47.73%     48.64%          none       3.00 um

A first try with 1.0 um gaps on every metal gave Metal4 48% and Metal5 54%
on the fill's own count, more metal than the rules need, so the gaps of
Metal1, Metal4 and Metal5 were widened to bring each layer near 40%, and
Metal2's narrowed (0.6 um, 0.5 um from drawn shapes), which brought it from
36% to 40%.

Sign-off's decks
----------------

The same fill on r55's incrementally routed ECO of 1.1
(``signoff run ... -D layout=eco_incr -D gds=6_filled.gds --only drc,lvs
-j 8``): LVS passed (12 of 12 items, 644 s), and so did every density rule,
but the extra rules failed on the fill itself (1,966 s):

.. code-block:: text

   fail rule/M2Fil.a1: 1081 of 'Min. Metal2:filler width = 1.00'
   fail rule/M2Fil.b: 475 of 'Min. Metal2:filler space = 0.42'
   fail rule/M3Fil.a1: 116 ...   M3Fil.b: 59 ...   M4Fil.a1: 84 ...   M4Fil.b: 39 ...
   fail rule/M5Fil.a1: 4 ...     M5Fil.b: 1
   fail pending/rule/*.j: nothing fails under the pending row pelotas_dse*:drc:rule/*.j: remove the row

Cutting the free area by grid cell and opening it by half the minimum
width leaves pieces that touch at a corner, or keep a notch narrower than
0.42 um inside one grid cell. ``flow/fill.py`` now drops every piece that
KLayout's own width and space checks (1.0 and 0.42 um, 5.0 and 3.0 um on
the TopMetal layers) flag. On the same layout that drops 1,338 pieces of
Metal2 (8,753 um2, 0.26% of the block) and fewer on the other layers, and
the checks then find nothing. The density rows of ``signoff/pending`` went,
since a row under which nothing fails fails the check. The decks ran again
on the release build (r58).

What sign-off's extraction reads
--------------------------------

``flow/probe/fill_extraction.sh`` puts 5 um squares 0.42 um beside the
segments of one net, ``sram_clk_leaf_u_eq0_net`` (the ``sg13g2_buf_4`` leaf
that clocks ``u_eq0``), wherever no other shape is in the way (two of the 26
places on this net, both on Metal3 below its Metal3 segment), as odb fill
objects, as special wires of a floating net of type ``GROUND``, or not at
all, and extracts each database as sign-off's
script does (OpenRCX with the kit's rules and sign-off's cut resistances).
It then runs sign-off's own parasitics group on the database with the fill
objects:

.. code-block:: text

   total capacitance of sram_clk_leaf_u_eq0_net (fF)
     fill.spef                                10.313
     special.spef                             10.707
     none.spef                                10.313
     signoff/parasitics/typ_1p20V_25C.spef    10.313

The SPEF with fill objects is the reference's byte for byte apart from its
header, and so is sign-off's (whose own database export kept the two fill
objects, ``FILLS 2``); the two special wires add 0.197 fF to each of two
nodes. Fill objects are not read, by the probe's extraction or by sign-off's, and
fill in the GDS alone is never seen by an extraction of the database.
Special wires are read, as grounded metal. So sign-off judges a filled
layout's timing as if it were unfilled, which ``signoff/pending`` records
as a ``tool:`` row, and the fill-aware measurement below adds the fill as
such special wires.

Timing with the fill
--------------------

``scripts/fill_timing.sh`` on r51's signed-off database with this fill
(326,207 boxes, the fill pieces cut into rectangles), mode ``func``, 132 s
at three jobs:

.. code-block:: text

   figure                             limit       without      with    change  verdict
   setup slack, slow                  >= 0         0.4867    0.2917   -0.1950  PASS
   hold slack, slow                   >= 0         0.1713    0.1841   +0.0128  PASS
   hold slack, fast                   >= 0         0.0397    0.0495   +0.0098  PASS
   hold slack, typ                    >= 0         0.1086    0.1101   +0.0015  PASS
   clk clock-pin slew, typ            <= 0.150     0.1211    0.1222   +0.0011  PASS
   clk register latency mean, slow    <= 2.5       2.2822    2.3319   +0.0497  PASS
   clk register latency mean, fast    <= 1.4       0.9997    1.0182   +0.0185  PASS
   FILL TIMING PASS

The figures without fill equal sign-off's of r51 (+0.487, +0.040 ns,
121.1 ps, 2.282 and 1.000 ns), so the measurement times as sign-off does.
Grounded fill overstates floating fill, so the changes are bounds. Setup
loses most, on the long correlator paths, and hold gains a little, since
the data paths slow more than the clocks. The clock-pin slew moves by
1.1 ps, because the clock wires keep 2 um of clearance. The timing ECO now
keeps 0.2 ns more setup and 0.02 ns more hold (the fast mean shift) for
the fill (``flow/eco_timing.tcl``). The ``shift`` mode was not measured.

After the mend
--------------

The timing ECO of ``334d83b`` (the SRAM margin from the SDC, 0.4 / 0.07 ns
margins, the incremental route) ran on r51's routed base in a scratch
folder at eight threads (1,105 s with its report and GDS; sign-off's timing
groups: setup +0.447 ns, hold +0.048 ns), and ``flow/fill.py`` of
``334d83b`` filled its GDS (71 s). Sign-off's DRC with density on that
layout, ``-j 7``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2074 s

and ``scripts/fill_timing.sh`` on it:

.. code-block:: text

   setup slack, slow                  >= 0         0.4473    0.2678   -0.1795  PASS
   hold slack, slow                   >= 0         0.1663    0.1647   -0.0016  PASS
   hold slack, fast                   >= 0         0.0483    0.0498   +0.0015  PASS
   hold slack, typ                    >= 0         0.0979    0.0959   -0.0020  PASS
   clk clock-pin slew, typ            <= 0.150     0.1222    0.1234   +0.0012  PASS
   clk register latency mean, slow    <= 2.5       2.2789    2.3281   +0.0492  PASS
   clk register latency mean, fast    <= 1.4       0.9978    1.0163   +0.0185  PASS
   FILL TIMING PASS

On this layout hold moves by 2 ps or less either way with the fill, so the
0.02 ns that the ECO keeps for it covers the change ten times over.
