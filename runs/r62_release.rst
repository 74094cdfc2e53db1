r62: release 1.2, ``make release`` on r60's build
=================================================

In r60's checkout (the clean clone of ``7205e00``, with ``runs/signoff.csv``
as r60's ``--record`` wrote it), after r60 and the hand-off views of r61,
the one command as the README gives it, cores 0 to 13, started at 05:42 UTC
under ``/usr/bin/time -v``:

.. code-block:: text

   make release NUM_CORES=14

It runs ``make signoff RELEASE=--release``: both sign-offs with the release
bars, one after the other, each followed by its revision's own checks.
Every flow and ECO stage reported itself current (``synth: current,
nothing to do`` through ``fill``, ``revb_synth`` to ``revb_fill``), so
nothing was rebuilt. Exit 0 after 47 min 45 s of wall time:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 148 s
           note: nothing fails under the pending row pelotas_dse*:slack in signoff 1.6d: remove the row if its fault is mended
   PASS  drc          3 of 3 items passed, 1110 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pelotas_dse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks PASS
   PASS  drc          3 of 3 items passed, 1018 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pelotas_dse_revb: 31 passed; not applicable: rebuilt, levels, faults
   PASS 9 standard cells changed, budget 300
   scan shift: PASS
   compare_top_layers PASS
   FILL TIMING PASS
   make signoff PASS (see the verdict lines above)

``report.json`` of both runs says ``"release": true`` and verdict
``PASS``. The record check holds each run's figures to ``runs/signoff.csv``
as r60 wrote it. The release bars leave out the kit's extra rules for a
block of over 10,000 cells, as the note says; r60's runs, without
``--release``, ran them and passed (2,380 s and 2,515 s). The density rules
ran in both. The ``tool:`` row of ``signoff/pending`` (sign-off reads no
fill) did not stop the release: nothing fails under it, and the filled
layout's timing stays judged by the own measurement only (``FILL TIMING
PASS`` above, in both revisions' own checks).

Items of the base's ``report.json``
-----------------------------------

The release run writes into the same folder as r60's base sign-off
(``build/signoff/full``), so r60's report was replaced by this one; r60's
log holds its check lines and figures, not its items. The items that the
README, the integration notes and r60's table quote beyond those figures,
as this run's base report gives them (the build is r60's, nothing rebuilt):

.. code-block:: text

   clocks/port_skew/func/slow_1p08V_125C/hclk: 0.043554 ns (at most 0.5), u_ahb_regs.regions[6]$_DFFE_PN0P_/CLK at 0.8143, mean 0.7708
   clocks/port_skew/func/slow_1p08V_125C/clk: 0.15 ns (at most 0.5), u_rec_out.m_rec_tdata[10]$_DFFE_PN0P_/CLK at 2.429, mean 2.279
   clocks/port_skew/func/typ_1p20V_25C/hclk: 0.034857 ns (at most 0.5), u_ahb_regs.frames[11]$_DFFE_PN0P_/CLK at 0.4535, mean 0.4883
   clocks/port_skew/func/typ_1p20V_25C/clk: 0.088543 ns (at most 0.5), u_projection.rp_din[31]$_DFF_PN0_/CLK at 1.55, mean 1.461
   clocks/port_skew/func/fast_1p32V_m40C/hclk: 0.029729 ns (at most 0.5), u_ahb_regs.frames[11]$_DFFE_PN0P_/CLK at 0.2979, mean 0.3276
   clocks/port_skew/func/fast_1p32V_m40C/clk: 0.060979 ns (at most 0.5), u_rec_out.m_rec_tdata[10]$_DFFE_PN0P_/CLK at 1.059, mean 0.9978
   clocks/slew/func/typ_1p20V_25C: 122.23 ps (at most 150), u_eq0.a_rdata[5]$_DFF_P_/CLK; 0 of 6682 pins over
   ir/drop/VSS: 0.27933 % (at most 3), 3.35 mV at sram_clk_row0 (710.64, 275.55)
   ir/drop/VDD: 0.29625 % (at most 3), 3.55 mV at clkload64 (856.3, 333.131)
   mutants/all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   mutants/control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   coverage/lines: 100 % (at least 90), 1812 of 1812 covered
   coverage/branches: 99.66 % (at least 90), 879 of 882 covered

Release 1.2 is tagged ``v1.2`` on the commit that lands these records; its
flow inputs are those of ``7205e00``.
