r43: SDC views by corner
========================

Commands, at commit ``600d029``'s files with ``flow/handoff.mk``,
``flow/write_views.tcl``, ``scripts/check_views.py`` and
``tests/check_views/run.sh`` changed as below (the working tree's versions,
to be committed with this record), on the databases of r31 and r32 and the
sign-off runs of r31 and r32 (``build/signoff/full``,
``build/signoff/revb_full``), on cores 9 and 10:

.. code-block:: text

   taskset -c 9-10 make handoff-all HANDOFF_JOBS=2           # 284.0 s, exit 0
   taskset -c 9-10 make test-check-views HANDOFF_REV=base    # 108.3 s, exit 0

``make -n handoff-all`` was read first: the target runs only ``make
handoff`` and ``make check-views`` for each revision, from the final
databases that exist, and starts no flow step. The working tree also held
uncommitted edits of flow and ECO files (``flow/flow.mk``, ``eco/revb.mk``,
later ``flow/config.mk`` and the clock scripts), none of which these
commands run.

What changed
------------

r41 found that the one SDC view a mode, written at the typical corner,
equals sign-off's effective constraints at typical but not at slow and fast:
``constraints/pelotas_dse.sdc`` takes as ``-reference_pin`` of every port
delay the register nearest the mean clock arrival (``at_mean_arrival`` of
``/opt/signoff/sdc.tcl``), and that register differs by corner. The views
were fixed, not the check:

- ``flow/write_views.tcl`` takes the steps ``<mode>_<corner>_sdc`` and
  writes ``pelotas_dse_<mode>_<corner>.sdc`` in a session with only that
  corner's cell and SRAM Liberty and SPEF loaded, the port drivers kept, as
  before at typical. The LEF abstract and the netlists are written once, in
  ``func_typ_sdc``. The step ``<mode>_sdc`` and the corner-less file
  ``pelotas_dse_<mode>.sdc`` are gone: a top would take one file for every
  corner, so each view now names its corner.
- ``flow/handoff.mk``: ``HANDOFF_TIMING`` lists the six models and the six
  SDC views, 12 sessions run ``HANDOFF_JOBS`` at a time after the
  parasitics session.
- ``scripts/check_views.py``: 19 views expected (15 before: the two
  corner-less SDC files out, six by corner in), and ``files`` also fails if
  a corner-less ``pelotas_dse_<mode>.sdc`` is there. Each SDC view is
  compared with sign-off's ``timing/<mode>/<corner>/effective.sdc`` of its
  own corner only (whose ``sta.tcl`` must set that ``SIGNOFF_CORNER``), its
  capacitances converted from its own corner's cell Liberty unit; power's
  ``mode.sdc`` and ``ports.sdc`` (written at typical) are compared with
  the typical ``func`` view. Flat timing reads the typical ``func`` view.
- ``tests/check_views/run.sh``: the control now requires all eight SDC
  comparisons to pass on the unedited views; two bad inputs added (the slow
  ``func`` view replaced by the typical one, as r41's views were used; a
  corner-less ``pelotas_dse_func.sdc`` beside the views), and the edited
  output delay goes into the typical ``func`` view.

Views
-----

Thirteen OpenROAD sessions a revision (parasitics first, then six models
and six SDC views, two at a time on two cores), exit 0 for both revisions:

.. code-block:: text

   base: parasitics 14.72 s; models 18.42 to 20.90 s; SDC 14.46 to 16.04 s, func_typ_sdc 19.65 s
   revb: parasitics 15.58 s; models 17.64 to 21.05 s; SDC 14.98 to 19.07 s, func_typ_sdc 18.54 s
   peak 808,672 kB (func_typ_sdc, with LEF and netlists); every other session under 660,000 kB

Against r33's views of the same databases (``SHA256SUMS``): GDS, LEF,
netlists and all six models of each revision are the same files; the SPEF
differ in their ``*DATE`` line only; the typical SDC views are byte for
byte r33's ``pelotas_dse_<mode>.sdc``. The slow and fast views of a mode
differ from the typical one only in the reference pins of their 430 port
delays (checked with the ``-reference_pin`` clause blanked out, both modes,
both revisions), and those pins are the ones r41 printed for sign-off:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - corner
     - base: ``hclk`` (180 delays), ``clk`` (250)
     - revision B: ``hclk``, ``clk``
   * - slow
     - ``u_ahb_regs.hrdata[30]$_DFFE_PN0P_``,
       ``u_labeler.u_hold_ds.held[55]$_DFFE_PP_``
     - ``u_ahb_regs.hrdata[30]$_DFFE_PN0P_``,
       ``u_labeler.run_part0[38]$_DFFE_PP_``
   * - typ
     - ``u_ahb_regs.search[0]$_DFF_PN0_``,
       ``u_resolver.parent_d[3]$_DFFE_PP_``
     - ``u_ahb_regs.search[0]$_DFF_PN0_``,
       ``u_labeler.lane_value[4][5]$_DFFE_PP_``
   * - fast
     - ``u_ahb_regs.width[0]$_DFF_PN0_``,
       ``u_labeler.hot1[4]$_SDFFCE_PP1P_``
     - ``u_cdc.u_cfg.s_hold[27]$_DFFE_PP_``,
       ``u_labeler.ds_wb0_addr[3]$_DFFE_PP_``

(each pin ``/CLK``, the same in both modes).

Checks
------

``make check-views`` inside ``make handoff-all``, base (revision B's lines
where they differ):

.. code-block:: text

   PASS  files: 19 of 19 views
   PASS  spef/fast_1p32V_m40C: 2282082 lines, equal to sign-off's but for *DATE      (revb: 2281932 lines)
   PASS  spef/typ_1p20V_25C: 2282082 lines, equal to sign-off's but for *DATE
   PASS  spef/slow_1p08V_125C: 2282082 lines, equal to sign-off's but for *DATE
   PASS  lib/func/<corner>/pins: 220 pins (expected 220)                             (each corner, each mode)
   PASS  lib/func/clock_to_output: clk to m_rec_tdata[0] at 1 fF: fast 2.428 ns, typ 3.576 ns, slow 5.623 ns   (revb: slow 5.624 ns)
   PASS  lib/shift/clock_to_output: clk to m_rec_tdata[0] at 1 fF: fast 2.428 ns, typ 3.576 ns, slow 5.623 ns
   PASS  flat_sta/setup: WNS 2.0301 ns from the views, sign-off 2.0301 ns (typ, func)    (revb: 2.0293 / 2.0293)
   PASS  flat_sta/hold: WNS 0.0749 ns from the views, sign-off 0.0749 ns (typ, func)     (revb: 0.0752 / 0.0752)
   PASS  read_back: exit 0, LEF pins 220, 6 Liberty files read, 0 errors; see build/handoff/base/check/read_back.log
   PASS  sdc/func/fast_1p32V_m40C: 667 commands in the view, 667 in timing/func/fast_1p32V_m40C/effective.sdc, equal after normalization
   PASS  sdc/func/typ_1p20V_25C: 667 commands in the view, 667 in timing/func/typ_1p20V_25C/effective.sdc, equal after normalization
   PASS  sdc/func/power: 667 commands in the view, 667 in power/mode.sdc, equal after normalization
   PASS  sdc/func/power_ports: 667 commands in the view, 218 in power/ports.sdc, all of them in the view
   PASS  sdc/func/slow_1p08V_125C: 667 commands in the view, 667 in timing/func/slow_1p08V_125C/effective.sdc, equal after normalization
   PASS  sdc/shift/fast_1p32V_m40C: 667 commands in the view, 667 in timing/shift/fast_1p32V_m40C/effective.sdc, equal after normalization
   PASS  sdc/shift/typ_1p20V_25C: 667 commands in the view, 667 in timing/shift/typ_1p20V_25C/effective.sdc, equal after normalization
   PASS  sdc/shift/slow_1p08V_125C: 667 commands in the view, 667 in timing/shift/slow_1p08V_125C/effective.sdc, equal after normalization
   check-views PASS                                                                  (revb: check-views PASS)

Before and after, the items that r41 failed:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - item
     - r41 (typical view at every corner)
     - r43 (a view per corner)
   * - ``files``
     - pass, 15 of 15 views
     - pass, 19 of 19 views, none without a corner
   * - ``sdc/func/slow_1p08V_125C``
     - **fail** both revisions: 430 port delays differ only in
       ``-reference_pin`` (``clk`` +21.4 ps base, -22.9 ps revision B)
     - pass both revisions, 667 commands equal
   * - ``sdc/func/fast_1p32V_m40C``
     - **fail** both revisions: 430 differ (``clk`` -13.3 ps base, +6.2 ps
       revision B)
     - pass both revisions, 667 commands equal
   * - ``sdc/shift/slow_1p08V_125C``
     - **fail** both revisions, as ``func``
     - pass both revisions, 667 commands equal
   * - ``sdc/shift/fast_1p32V_m40C``
     - **fail** both revisions, as ``func``
     - pass both revisions, 667 commands equal
   * - ``sdc/<mode>/typ_1p20V_25C``, ``sdc/func/power``,
       ``sdc/func/power_ports``
     - pass
     - pass (now the typical ``func`` view only against power's files)
   * - ``make check-views``
     - exit 1 both revisions; ``make handoff-all`` stopped at the base
     - exit 0 both revisions; ``make handoff-all`` exit 0

``make test-check-views``:

.. code-block:: text

   PASS slow_as_fast: exit 1, lib/func/clock_to_output fails
   PASS edited_spef: exit 1, spef/typ_1p20V_25C fails
   PASS missing_lef: exit 1, files fails
   PASS empty_report: exit 1, flat_sta fails
   PASS sdc_control: all 8 SDC comparisons pass on the unedited views
   PASS typ_as_slow_sdc: exit 1, sdc/func/slow_1p08V_125C fails
   PASS typ_as_slow_sdc: the differing reference pins printed
   FAIL  sdc/func/slow_1p08V_125C: 667 commands in the view, 667 in timing/func/slow_1p08V_125C/effective.sdc: 430 differ only in -reference_pin, 0 only in the view, 0 only in sign-off's
         180 port delays differ only in -reference_pin: view u_ahb_regs.search[0]$_DFF_PN0_/CLK (hclk 0.981982 ns), sign-off u_ahb_regs.hrdata[30]$_DFFE_PN0P_/CLK (hclk 0.982744 ns)
         250 port delays differ only in -reference_pin: view u_resolver.parent_d[3]$_DFFE_PP_/CLK (clk 4.118261 ns), sign-off u_labeler.u_hold_ds.held[55]$_DFFE_PP_/CLK (clk 4.096848 ns)
   PASS cornerless_sdc: exit 1, files fails
   PASS edited_sdc: exit 1, sdc/func/typ_1p20V_25C fails
   PASS edited_sdc: the edited and the sign-off output delay printed
   FAIL  sdc/func/typ_1p20V_25C: 667 commands in the view, 667 in timing/func/typ_1p20V_25C/effective.sdc: 0 differ only in -reference_pin, 1 only in the view, 1 only in sign-off's
         - set_output_delay 3.310000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_resolver.parent_d[3]$_DFFE_PP_/CLK}] [get_ports {m_rec_tdata[0]}]
         + set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_resolver.parent_d[3]$_DFFE_PP_/CLK}] [get_ports {m_rec_tdata[0]}]
         ("-" the view only, "+" sign-off only)
   test-check-views PASS

The ``typ_as_slow_sdc`` case puts r41's situation back for one view and
gets r41's base slow lines, pin for pin and arrival for arrival.

Not done here: no flow, sign-off or constraint change; the views other
than the SDC files are r33's (the SPEF but for their ``*DATE`` line). The
views are built, not committed. ``make test-check-views`` was run on the
base views only.
