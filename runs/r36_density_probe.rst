r36: the kit's density rules on r31's layout (probe)
=====================================================

Sign-off runs the kit's DRC deck without its density rules (its note
"density not checked"), and the requirements set no density figure. This
probe ran them once on the signed-off base GDS, to tell the chip what its
fill must add. Nothing in the project was changed by it.

.. code-block:: text

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
       --path=build/flow/results/ihp-sg13g2/pelotas_dse/eco/6_final.gds --topcell=pelotas_dse \
       --density_only --density_thr=6 --run_dir=<scratch>

377 s, exit 1. The deck's density report over the whole block
(3,411,955.61 um2):

.. code-block:: text

   Activ      Density % = 33.52%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 17.65%  [Min = 15.00%]
   Metal1     Density % = 29.67%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 22.73%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 27.70%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 23.69%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 13.71%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  5.61%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  5.69%  [Min = 25.00%,  Max = 70.00%]
   LBE        Density % =  0.00%  [Max = 20.00%]
   Violated rules are : {'M3.j', 'M2Fil.h', 'TM2.c', 'M4.j', 'M1.j', 'M4Fil.h',
                         'M5Fil.h', 'M5.j', 'TM1.c', 'M2.j', 'AFil.g', 'M3Fil.h'}

The block carries filler cells but no Activ, GatPoly or metal fill, so every
layer but GatPoly is under its minimum over the whole block, and the
windowed fill rules (``*Fil.h``, ``AFil.g``) fail too. Revision B's GDS
differs in 9 cells and was not run. Fill is left to the chip (the block's
LEF abstract obstructs every layer, so the chip's fill must be drawn over
the block's GDS, not around its abstract); doc/integration.rst lists it
under Known limits. A block-level fill step was not tried.
