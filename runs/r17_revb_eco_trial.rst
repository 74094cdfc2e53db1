r17: revision-B ECO, trial on the r10 layout
============================================

The revision-B ECO (``eco/revb.mk``, ``flow/eco_revb.tcl``,
``scripts/eco_patch.py``) ran on a kept copy of the r10 routed database,
since the base folder of ``build/flow`` was being rebuilt. Working tree on
``9d7d769`` with the files of this record uncommitted, four threads:

.. code-block:: sh

   R10=/var/cache/pelotas_dse/r10/results/ihp-sg13g2/pelotas_dse/base/6_final.odb
   make -f Makefile -f eco/revb.mk revb-eco REVB_BASE_ODB=$R10
   make -f Makefile -f eco/revb.mk revb-check test-eco-cells REVB_BASE_ODB=$R10
   make -f Makefile -f eco/revb.mk test-eco-patch
   make -f Makefile -f eco/revb.mk revb-scan REVB_CORES=2
   make -f Makefile -f eco/revb.mk revb-signoff REVB_BASE_ODB=$R10 REVB_CORES=2
   signoff run signoff/pelotas_dse_revb.toml -D base_odb=$R10 \
       --only structure,placement,routing,antenna -j 2 --out build/signoff/revb_layout

Synthesis and patch
-------------------

The flow synthesis of the revision-B copy took 31 s and has 6,681 registers,
one fewer than the base. The same command on the base RTL, with the
working tree's ``flow/config.mk``, gave a ``1_2_yosys.v`` equal byte for byte
to r10's, so both revisions share the flow settings.

On 4,096 random patterns, 162 endpoints of the base layout differ from
revision B, all in the labeler. ``scripts/eco_patch.py`` found one net that
explains all of them, the output of ``_58379_``, which forms ``touch``. The
patch has four new cells and removes six, and on 4,096 fresh patterns every
endpoint agrees:

.. code-block:: text

   merged register: u_closing.read_q$_DFFE_PN0P_ is u_closing.k1_valid$_DFFE_PN0P_
   register only in the base: u_labeler.lane_bits[15][1]$_DFFE_PN0P_
   endpoints that differ: 162
   rectified at _15912_ (driver _58379_) by _16468_, 4 new cells
   dead register u_labeler.lane_bits[15][1]$_DFFE_PN0P_, chain joined around it (0 buffers on its scan output)
   cells added: 4, removed: 6
   patched netlist, fresh patterns: 0 endpoints differ

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - change
     - cells
   * - added
     - ``revb_eco_0``, ``revb_eco_1`` (``inv_1``), ``revb_eco_2`` (``nand2_1``),
       ``revb_eco_3`` (``o21ai_1``)
   * - removed
     - ``_58379_``, ``_58373_``, ``_58375_``, ``_58378_``, ``_69976_``,
       ``lane_bits[15][1]``
   * - resized, moved
     - none

Placement and routing
---------------------

Seventeen nets were routed again, the four new ones among them. The
legalizer moved only the four new cells, by 7.7 um at most. The incremental
global route started from the guides stored in the database, and the
detailed router worked only near the touched nets. It reached zero
violations in four iterations (156, 87, 87, 0) in 5.5 minutes, after 4
minutes of pin access. ``check_antennas`` found nothing, so no repair round
was needed. From the start of synthesis to the
GDS the run took 15 minutes. The layout checks of ``signoff`` on the result
(placement, structure, antenna, routing) are below.

Two earlier versions of the patch routed as cleanly but cost timing. The
first reused an existing inverter of ``s1_bits[0]`` 90 um away, whose net
then carried 0.175 pF, and the path through the new ``touch`` lost 0.75 ns
(total negative slack -328.9 ns, eight more setup misses). The second
copied that inverter but placed each new cell at the mean position of
everything on its nets, which put the ``nand2`` halfway between two flops
760 um apart (-0.137 ns on that path). Now an existing gate output is read
only within 30 um, and new cells start where the replaced gate stood.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - ``make revb-check`` (cells changed, budget 300)
     - PASS, 10 (4 added, 6 removed, none resized or moved)
   * - ``make test-eco-cells``
     - 4 of 4. Fails as it must with a budget of 9 and with 301 shifted
       cells, and exits 2 without a database.
   * - ``make test-eco-patch``
     - 2 of 2. With 8 search patterns no difference shows, and the fresh
       patterns then reject the empty patch (197 endpoints differ, exit 1).
   * - ``signoff`` lock, design, bench
     - PASS, 14 of 14 bench runs on the revision-B RTL
   * - ``signoff`` equiv (ECO layout against the revision-B synthesis)
     - PASS. 6,681 of 6,681 registers (next state, clock, reset), 103
       outputs and 3,132 macro inputs proved equal, with ``scan_en`` low.
   * - ``signoff`` frozen (against the r10 database)
     - PASS, 11 of 11. Outline, pins, pin order, ports, placement, clock
       tree and every shape from ``TopVia1`` up unchanged, with the six
       removed cells under ``except``. 83 nets rerouted.
   * - ``signoff`` placement, structure, antenna
     - PASS. Placement legal, no unlisted latch, loop or undriven net, no
       antenna violation.
   * - ``signoff`` routing
     - PASS, 5 of 5. No rule violation, open or short on 58,408 signal
       nets, nothing above Metal5 (356 s).
   * - ``make revb-scan``
     - PASS, all nine chains. Chain 2 is 795 flops long, the others as
       in r10 (796, and 314 on chain 8).

The ``signoff`` runs are in ``build/signoff/revb_eco`` and
``build/signoff/revb_layout``. ``build/signoff/revb_eco_r10`` holds the
same five checks on the first version of the patch, which passed as well.

Timing
------

The stock final report of the variant against r10's, each on its own
extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - r10 base
     - revision-B ECO
   * - setup WNS, TNS
     - -2.84 ns, -310.09 ns
     - -2.84 ns, -310.26 ns
   * - setup, hold misses
     - 661, 218
     - 661, 217
   * - slew, capacitance, fanout misses
     - 75, 29, 3
     - 75, 29, 3
   * - worst path through ``touch`` (to ``hot0[36]``)
     - +0.015 ns through ``_58379_``
     - +0.373 ns through ``revb_eco_3``

The path figures come from ``report_checks -through`` on each layout's
final SPEF. The r10 layout misses setup elsewhere, so timing was not a
criterion here.

Not run
-------

Timing sign-off (slack, clocks, electrical) was not run on the ECO layout,
since the r10 start misses setup. Gate simulation, the ``rtl`` check,
crossings, power, IR drop, DRC and LVS were not run on it either, and
neither were mutants and coverage on the revision-B RTL. The shift mode of
the joined chain link (``lane_start[7]`` to ``s1_last``) was judged only by
the final report's hold count and the scan shift simulation.

The ECO has not run on the closed base database, which did not exist yet.
The ``except`` list of ``[frozen]`` names the gates of the r10 patch and
must be taken again from the patch of that run.
