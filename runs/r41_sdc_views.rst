r41: SDC views against sign-off's effective constraints
========================================================

Commands, at commit ``de160a9``'s files with the SDC comparison added to
``scripts/check_views.py`` and ``tests/check_views/run.sh`` (the working
tree's versions, to be committed with this record), on r33's views of both
revisions and the sign-off runs of r31 and r32 (``build/signoff/full``,
``build/signoff/revb_full``), on cores 9 and 10:

.. code-block:: text

   taskset -c 9-10 make check-views HANDOFF_REV=base        # 19.6 s, exit 2 (script exit 1)
   taskset -c 9-10 make check-views HANDOFF_REV=revb        # 15.9 s, exit 2 (script exit 1)
   taskset -c 9-10 make test-check-views HANDOFF_REV=base   # 71.0 s, exit 0

What sign-off writes
--------------------

Each timing session (``timing/<mode>/<corner>/sta.tcl``) sources
``constraints/pelotas_dse.sdc`` with ``SIGNOFF_MODE`` set and writes the
timer's constraints to ``effective.sdc`` (``write_sdc -no_timestamp -digits
6`` after ``set_cmd_units -time ns -capacitance fF``). The power step writes
``power/mode.sdc`` (``func``, typical, ``-digits 9``, pF) and reads
``power/ports.sdc`` (218 port drivers and loads). No session had to be run
to write them again. The check compares each SDC view with all of these for
its mode, after the normalization stated in ``doc/integration.rst``
(Hand-off views): continuation lines joined, comments and blank lines
dropped, white space collapsed, capacitances in pF, every number with six
decimals, commands sorted.

Checks
------

``make check-views``, base (the earlier lines as r33's, figure for figure):

.. code-block:: text

   PASS  flat_sta/setup: WNS 2.0301 ns from the views, sign-off 2.0301 ns (typ, func)
   PASS  flat_sta/hold: WNS 0.0749 ns from the views, sign-off 0.0749 ns (typ, func)
   PASS  read_back: exit 0, LEF pins 220, 6 Liberty files read, 0 errors; ...
   FAIL  sdc/func/fast_1p32V_m40C: 667 commands in the view, 667 in timing/func/fast_1p32V_m40C/effective.sdc: 430 differ only in -reference_pin, 0 only in the view, 0 only in sign-off's
         180 port delays differ only in -reference_pin: view u_ahb_regs.search[0]$_DFF_PN0_/CLK (hclk 0.435015 ns), sign-off u_ahb_regs.width[0]$_DFF_PN0_/CLK (hclk 0.434700 ns)
         250 port delays differ only in -reference_pin: view u_resolver.parent_d[3]$_DFFE_PP_/CLK (clk 1.792567 ns), sign-off u_labeler.hot1[4]$_SDFFCE_PP1P_/CLK (clk 1.805841 ns)
   PASS  sdc/func/typ_1p20V_25C: 667 commands in the view, 667 in timing/func/typ_1p20V_25C/effective.sdc, equal after normalization
   FAIL  sdc/func/slow_1p08V_125C: ... 430 differ only in -reference_pin, 0 only in the view, 0 only in sign-off's
         180 port delays differ only in -reference_pin: view u_ahb_regs.search[0]$_DFF_PN0_/CLK (hclk 0.981982 ns), sign-off u_ahb_regs.hrdata[30]$_DFFE_PN0P_/CLK (hclk 0.982744 ns)
         250 port delays differ only in -reference_pin: view u_resolver.parent_d[3]$_DFFE_PP_/CLK (clk 4.118261 ns), sign-off u_labeler.u_hold_ds.held[55]$_DFFE_PP_/CLK (clk 4.096848 ns)
   PASS  sdc/func/power: 667 commands in the view, 667 in power/mode.sdc, equal after normalization
   PASS  sdc/func/power_ports: 667 commands in the view, 218 in power/ports.sdc, all of them in the view
   FAIL  sdc/shift/fast_1p32V_m40C, sdc/shift/slow_1p08V_125C: as func, the same pins and arrivals
   PASS  sdc/shift/typ_1p20V_25C: 667 commands in the view, 667 in timing/shift/typ_1p20V_25C/effective.sdc, equal after normalization
   check-views FAIL: sdc/func/fast_1p32V_m40C sdc/func/slow_1p08V_125C sdc/shift/fast_1p32V_m40C sdc/shift/slow_1p08V_125C

Revision B: every line before the SDC comparison as in r33, the typical and
power comparisons pass as on the base, and the same four fail with other
pins:

.. code-block:: text

   fast: hclk view u_ahb_regs.search[0]$_DFF_PN0_/CLK 0.435475 ns, sign-off u_cdc.u_cfg.s_hold[27]$_DFFE_PP_/CLK 0.435018 ns
         clk  view u_labeler.lane_value[4][5]$_DFFE_PP_/CLK 1.812202 ns, sign-off u_labeler.ds_wb0_addr[3]$_DFFE_PP_/CLK 1.805954 ns
   slow: hclk view u_ahb_regs.search[0]$_DFF_PN0_/CLK 0.982866 ns, sign-off u_ahb_regs.hrdata[30]$_DFFE_PN0P_/CLK 0.983628 ns
         clk  view u_labeler.lane_value[4][5]$_DFFE_PP_/CLK 4.075722 ns, sign-off u_labeler.run_part0[38]$_DFFE_PP_/CLK 4.098637 ns
   check-views FAIL: sdc/func/fast_1p32V_m40C sdc/func/slow_1p08V_125C sdc/shift/fast_1p32V_m40C sdc/shift/slow_1p08V_125C

So the SDC views equal sign-off's typical constraints of their mode and
power's, loads included once written in the same unit, but not its slow
and fast ones: the SDC picks as ``-reference_pin`` the register nearest the
mean clock arrival, and at slow and fast that is another register than at
typical. The arrivals of the view's pins and sign-off's differ by up to
22.9 ps for ``clk`` (base +21.4 ps at slow, revision B -22.9 ps) and
0.8 ps for ``hclk``. ``make handoff-all`` now stops at the base's
check-views. Nothing was changed in the views or the constraints.

``make test-check-views``:

.. code-block:: text

   PASS slow_as_fast: exit 1, lib/func/clock_to_output fails
   PASS edited_spef: exit 1, spef/typ_1p20V_25C fails
   PASS missing_lef: exit 1, files fails
   PASS empty_report: exit 1, flat_sta fails
   PASS sdc_control: sdc/func/typ_1p20V_25C passes on the unedited views
   PASS edited_sdc: exit 1, sdc/func/typ_1p20V_25C fails
   PASS edited_sdc: the edited and the sign-off output delay printed
   FAIL  sdc/func/typ_1p20V_25C: 667 commands in the view, 667 in timing/func/typ_1p20V_25C/effective.sdc: 0 differ only in -reference_pin, 1 only in the view, 1 only in sign-off's
         - set_output_delay 3.310000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_resolver.parent_d[3]$_DFFE_PP_/CLK}] [get_ports {m_rec_tdata[0]}]
         + set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_resolver.parent_d[3]$_DFFE_PP_/CLK}] [get_ports {m_rec_tdata[0]}]
   test-check-views PASS

Since the unedited views already fail at slow and fast, the test first
shows that they pass the typical comparison, which the edited view then
fails.

Also in this run
----------------

Revision B's layout picture ``r32_revb_routed_layout.png``, made from
r32's ``final_all.webp.png`` (see ``r32_revb_on_r31.rst``).
