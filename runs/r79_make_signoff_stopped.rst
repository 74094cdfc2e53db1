r79: first build with the SRAM antenna diodes, stopped at global route
======================================================================

A fresh clone of ``5ae304d`` with an empty ``build/``, cores 0 to 11,
started at 17:36 UTC:

.. code-block:: text

   make signoff RECORD=--record NUM_CORES=8

Synthesis, floorplan, placement and the clock tree ran. Before global
placement, ``flow/pre_gpl.tcl`` fixed one diode in front of each of the
3,132 SRAM inputs (3 of them beyond reach of their pin):

.. code-block:: text

   macro diodes: 3132 fixed in front of SRAM inputs, 3 of them beyond reach

On the placed database, 16 SRAM inputs had lost their diffusion in reach:
placement's repair had put a buffer in front of the pin, beyond reach, and
left the diode on the buffer's input net. Before global routing
(``flow/macro_diodes_grt.tcl``), the insertion added the diodes of the
gates that the SRAMs drive and of those inputs, in two rounds:

.. code-block:: text

   macro diodes: 305 added, 21 at SRAM inputs, 284 at gates that SRAMs drive, 55 of them fixed over movable cells, 0 left to detailed_placement
   max displacement           64.3 u
   macro diodes: 3416 points, 3 without a diffusion in reach
   macro diodes: 3 added, 2 at SRAM inputs, 1 at gates that SRAMs drive, 2 of them fixed over movable cells, 0 left to detailed_placement
   macro diodes: 3416 points, 0 without a diffusion in reach
   [WARNING DPL-0005] Overlap check failed (4).
    macro_diode_3292 (sg13g2_antennanp) overlaps macro_diode_3291 (sg13g2_antennanp)
   ...
   [ERROR DPL-0033] detailed placement checks failed.

The run stopped there, about 35 minutes in. A diode fixed over movable
cells was given its fixed status after its sites were recorded, so the next
such diode counted those sites as free and took the same site. ``e5bc2fe``
records the status first. The same hook, run on this build's
``4_cts.odb`` in a scratch session, then added the same 305 and 3 diodes
and passed ``check_placement``. r80 is the next build.
