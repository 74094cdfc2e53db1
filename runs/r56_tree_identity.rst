r56: the tree stage after the margin and pin-collection changes
================================================================

Commit ``4104c91`` moved the flow's hold margin at the SRAM clock pins from
``flow/post_cts.tcl`` into the SDC's flow branch (one setting,
``PELOTAS_MACRO_HOLD_MARGIN`` = 0.12 ns in ``flow/config.mk``), collected
the macro clock pins in one place (``flow/macro_clock_pins.tcl``) and
bounded the register moves off branch nets at 200 um. The SDC now applies the
margin when it is read after the tree, so ``flow/sram_clock_branch.tcl``
adds it back when it judges each macro's hold allowance, which still counts
from the SDC's own 0.05 ns.

To check that 1.1's tree stays as built, the tree stage ran at that commit
on r51's placed database (``3_place.odb`` and ``.sdc``, copied into a
scratch work folder), eight threads on cores 7 to 14:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=<scratch> NUM_CORES=8 do-cts

``4_cts.odb`` has the same SHA-256 as r51's (``d99938e4...``), its written
SDC is the same, and so is the clock report (``4_cts_clock.rpt``). The log
differs from r51's only in the line that ``post_cts.tcl`` printed for the
margin, now gone, and one run time:

.. code-block:: text

   Registers moved from branch nets to leaves: 25 of 25
   Longest move to a leaf driver: 158.0 um (u_ld_def.a_rdata\[10\]$_DFF_P_)

So the new bound does not act on this placement. The stages before the tree
read the same SDC branch as before, because the margin applies only once the
tree is built. The route stage and the ECO were not rerun here. The ECO now
keeps the 0.17 ns at the macro clock pins too, which changes its edits
(r58).
