r23: route stage with repair rounds, routed to GDS
==================================================

r19's flow, database and tree (from ``4_cts.odb``, unchanged inputs) with the
route stage of commit ``bffef22``: the stock stage, then three repair rounds
with incremental routing open (``flow/post_grt.tcl``), antenna repair, the
overflow check, detailed routing and the final stage. Eight threads, seed 17.

Route stage
-----------

.. code-block:: text

   [INFO RSZ-0040] Inserted 96 buffers.          (stock stage, setup)
   [INFO RSZ-0051] Resized 308 instances: 308 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 51 hold buffers.
   [INFO GRT-0015] Inserted 59 diodes.
   route-stage round 1: setup -0.930 ns, TNS -3.57 ns, hold 0.050 ns
   route-stage round 2: setup -0.762 ns, TNS -3.46 ns, hold 0.050 ns
   route-stage round 3: setup -0.859 ns, TNS -1.98 ns, hold 0.050 ns
   [INFO GRT-0015] Inserted 6 diodes.            (antenna repair after the rounds)
   Total          1575194        459009           29.14%             0 /  0 /  0
   worst slack max -0.86
   worst slack min 0.05
   tns max -1.98

The rounds took the stage from -1.17 ns (TNS -21.2) to -0.86 ns (TNS -1.98),
with no overflow. In each round repair_timing's own table ends between
-0.16 and -0.085 ns, and the reroute after detailed_placement takes it back
to -0.76 to -0.93 ns, always on ``u_labeler.ds_wb0_data[12]``. The same three
rounds run in a fresh session on this stage's ``5_1_grt.odb``
(``flow/probe/route_rounds.tcl``, four threads, on a copy of the database)
read -0.087 ns after the first repair and -0.114 ns after its reroute
(-0.114 ns, TNS -0.16 ns after three):

.. code-block:: text

   SNAP r0 wns -0.859 tns -1.98 hold 0.050
   SNAP r1_rt wns -0.087 tns -0.14 hold 0.050
   SNAP r1_reroute wns -0.114 tns -0.22 hold 0.050
   SNAP r2_rt wns -0.088 tns -0.14 hold 0.050
   SNAP r2_reroute wns -0.176 tns -0.92 hold 0.050
   SNAP r3_rt wns -0.098 tns -0.13 hold 0.050
   SNAP r3_reroute wns -0.114 tns -0.16 hold 0.050

This probe decided nothing in the flow; it is recorded here, not as a run
of its own. So the
rounds inside the stage session lose to their reroute what the same rounds
in a new session keep; the cause is not found. r22's probe was also a new
session, which is why ``flow/post_grt.tcl`` quotes -0.12 ns for the rounds.

The violating endpoints at the end of the stage (global-route estimate):

.. code-block:: text

   u_labeler.ds_wb0_data[12]$_DFFE_PP_/D   -0.86
   u_labeler.ds_wb0_data[14]$_DFFE_PP_/D   -0.43
   u_labeler.ds_wb0_data[15]$_DFFE_PP_/D   -0.27
   u_labeler.ds_wb0_data[17]$_DFFE_PP_/D   -0.11
   u_frame_ctrl.row[7]$_DFFE_PN0P_/D       -0.11
   u_labeler.ds_wb0_data[19]$_DFFE_PP_/D   -0.08
   u_labeler.ds_wb0_data[18]$_DFFE_PP_/D   -0.06
   u_frame_ctrl.row[6]$_DFFE_PN0P_/D       -0.04
   u_labeler.u_hold_ds.held[6]$_DFFE_PP_/D -0.01

The worst path (``u_labeler.back_hit[2]`` to ``ds_wb0_data[12]``, 8.5 ns of
data path in 21 stages) still has weak cells on long wires: a ``buf_1``
driving 160 fF (0.75 ns), a ``nand2_1`` driving 59 fF (0.80 ns) and an
``a221oi_1`` driving 41 fF (0.80 ns).

Detailed routing was started on this database, since the misses are a few
endpoints that the timing ECO on the routed database is meant for.

Routed
------

Detailed routing reached 0 violations after 5,165 s; the antenna rounds
after it ended with 0 net and 0 pin violations. The final report, on the
flow's own nominal extraction: setup -1.05 ns (TNS -7.62 ns, 22 endpoints),
5 hold endpoints, 3 slew pins, 1 fanout pin.

.. image:: r23_routed_layout.png
   :width: 640

Sign-off
--------

The whole ``signoff run signoff/pelotas_dse.toml -j 8`` on this layout
(a first run at ``-j 6`` was ended by mistake after its macros check, with
the same figures up to there, and run again):

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
     fail slew/func/slow_1p08V_125C: 4 pins over; worst u_ds0.u_macro/B_DIN[4] 0.8432 ns (at most 0.5952), u_eq3.u_macro/B_WEN 0.6921 ns
     fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_cl.u_macro/A_DOUT[2] 66.97 fF (at most 64), u_rp.u_macro/A_DOUT[25] 65.64 fF
     fail slew/func/typ_1p20V_25C: 1 pins over; worst u_ds0.u_macro/B_DIN[4] 0.4902 ns (at most 0.476)
     (the same in mode shift)
   PASS  corners      note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   OPEN  slack        37 of 42 items passed
     fail setup/func/slow_1p08V_125C: -1.7488 ns (at least 0), u_labeler.back_hit[2]$_DFFE_PN0P_/Q to u_labeler.ds_wb0_data[12]$_DFFE_PP_/D; 132 of 13928 endpoints miss, by 46.46 ns in all
     fail hold/func/typ_1p20V_25C: -0.033641 ns (at least 0), m_rec_tready to u_rec_out.m_rec_tvalid$_DFFE_PN0P_/D; 1 of 13921 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.090712 ns (at least 0), m_rec_tready to u_rec_out.m_rec_tvalid$_DFFE_PN0P_/D; 3 of 13921 endpoints miss, by 0.1063 ns in all
     (hold the same in mode shift)
   OPEN  clocks       14 of 16 items passed
     fail slew/func/typ_1p20V_25C: 153.87 ps (at most 150), u_closing.cl_x[8]$_DFFE_PN0P_/CLK; 1 of 6682 pins over
   PASS  ir           drop/VSS 0.35225 %, drop/VDD 0.42417 % (at most 3)
   PASS  power        58.76 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  drc          ran 862 KLayout rules (density was not checked)
   PASS  lvs          12 of 12 items passed
   PASS  mutants      all 30 of 30 caught; control 18 of 20 caught (survivors 102, 103)
   PASS  coverage     lines 100 %, branches 99.66 %
   SIGNOFF OPEN pelotas_dse (not signed off): 26 passed; open: slack, clocks, electrical, record

Recovery passes (+3.834 ns at slow), port skew passes (clk 0.2915 ns at slow, limit 0.5 ns; hclk 0.027 ns), and no SRAM input is among the hold misses (3 endpoints at fast: ``u_rec_out.m_rec_tvalid`` -0.091 ns and ``frame_count[6]`` -0.009 ns from the input ``m_rec_tready``, and ``u_closing.cl_y[9]`` to ``u_labeler.s0_y[9]`` -0.007 ns; 1 at typ; none at slow, where the worst hold is +0.005 ns on ``u_rp.u_macro/A_DIN[16]``).
Worst paths of each mode, corner and check: ``r23_timing_excerpt.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (sign-off)
     - r23 (sign-off)
   * - setup at slow
     - -3.683 ns, 661 endpoints, TNS -310 ns
     - -1.749 ns, 132 endpoints, TNS -46.46 ns
   * - hold, fast
     - -0.217 ns
     - -0.091 ns, 3 endpoints (two from the input m_rec_tready)
   * - recovery
     - -0.359 ns
     - met
   * - slew / capacitance pins at slow
     - 92 / 57
     - 4 / 3 (all on SRAM pins)
   * - clock-pin slew at typ
     - 404 ps
     - 153.87 ps
   * - IR drop, strap-end feeds
     - 0.50% VDD, 0.42% VSS (r21)
     - 0.42% VDD, 0.35% VSS

Reading
-------

The flow's final report reads -1.05 ns on nominal extraction, sign-off
-1.749 ns with capacitance times 1.12 at slow: the route stage's repair and
the final report never saw sign-off's corner. The SRAM pins over slew and
capacitance are the same effect on the macros' tighter pin limits. The
hold miss is an input-port path, which the flow's hold repair at the
fast corner with nominal capacitance saw as met.

Next, from these figures: the flow's layer RC per corner scaled as sign-off
scales it (1.12 slow, 0.88 fast), the repair rounds moved into a new
session before detailed routing, and the ECO's detailed routing made to
work on a few hundred nets (r24).
