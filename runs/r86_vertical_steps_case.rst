r86: a tall frame for the vertical step count
=============================================

No bench run caught a ``steps_y`` cut to nine bits in ``rtl/correlator.v``
(line 54, ``wire [8:0] steps_y``). Every file case was at most 256 rows
high, and by the model's arithmetic the two procedural frames give the same
vertical shift over the shorter window (-32 sixteenths for both, with 480
steps in place of 992 at 1024 rows). For any frame of 544 to 1024 rows the
cut shortens the vertical correlation and changes ``SHIFT[31:16]``.

Case ``c20`` was added to ``model/gen_cases.py``: ``SIZE`` 0x02E8_0032 (50
wide, 744 high), ``THRESH`` 0x0000_1113, ``SEARCH`` 16, ``GAIN``
0x0040_0002. Both images are smooth bumps from a generator of their own
(seed 909), with the defect image rendered at an offset of +1.3, -0.8
pixels and given one bright and one dark ellipse. The model expects
``SHIFT`` 0xFFF6_0018 (x 24, y -10 sixteenths) and 23 records in two
regions. The bumps lie below row 290, so that the first 232 rows, all that
a 200-step window reaches, are flat in both images. A shortened vertical
correlation then finds no peak. The model, with its scores taken over 200
steps in place of 712, gives ``SHIFT`` 0x0000_0018.

The width is 50 and not 48, because the bench's ``SIZE`` clamp check runs
the first case 48 pixels wide, ahead of ``c02`` (48 high), and a 48-wide
case would have taken that check over. The case is numbered after the
generator's list of cases, because revision B's patch (``eco/revb.patch``)
appends its own case to that list. With the new entry in the list the patch
failed on ``model/gen_cases.py`` (hunk 10 of 10, in a dry run). As it
stands, the patch applies and revision B's copy holds the corner case as
``c20`` and the tall frame as ``c21``. The generator's file limit is now the
bench's own, 65,536 pixels, in place of 256 on each side.

Commands
--------

The case files were written by ``python3 model/gen_cases.py`` and
``python3 model/gen_bench_cases.py``. Only ``count.hex``, ``index.txt`` and
the new ``c20`` folder changed under ``tests/cases``. Every bench run used
cores 12 to 14 and an out folder of its own outside the work tree
(``$OUT`` below):

.. code-block:: text

   taskset -c 12-14 signoff run signoff/pelotas_dse.toml --only design,bench -j 3 --out $OUT/rtl

The same command was run in a copy of the work tree before the case was
added, and in a second copy, made with ``rsync -a --exclude build --exclude
.git``, where line 54 of ``rtl/correlator.v`` was changed by ``sed`` to
``wire [8:0] steps_y``. Revision B was checked in a third copy with
``eco/apply.sh build/eco/revb`` and then ``signoff run
signoff/pelotas_dse_revb.toml -D copy=build/eco/revb --only design,bench``.

Results
-------

The RTL as it stands passes with the new case:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 100 s
   tests/cases/c20: 50x744 shift x 24 y -10, 23 records, 50438 cycles
   BENCH PASS

The copy with the 9-bit ``steps_y`` fails the ``cases`` run on ``c20``
alone, on ``SHIFT`` and then on the records:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 98 s
           fail run/test=cases: BENCH FAIL: 2 errors, after: ERROR at 3611991.193 ns (clk cycle 433456): tests/cases/c20: SHIFT 00000018 (x 24, y 0), expected fff60018 (x 24, y -10)
   ERROR at 3700456.142 ns (clk cycle 444072): tests/cases/c20: record 4 is 0000006881101e00 tlast 0 (run row 418 first 17 length 15 label 0 unlabeled 0), expected 0000006881101800 tlast 0 (run row 418 first 17 length 12 label 0 unlabeled 0)
   tests/cases/c20: 50x744 shift x 24 y 0, 36 records, 41735 cycles, MISMATCH
   SIGNOFF FAIL pelotas_dse (not signed off): 1 passed; failed: bench; ...

Revision B's bench passes, 16 of 16 items in 96 s, with ``c20`` (64x48, 19
records) and ``c21`` (50x744, 24 records).

Bench time
----------

Before the case, the bench group took 86 s (its twelve runs 34.3 s, the
``cases`` run 3.6 s and 435,941 clock cycles). With it, the group took 94 s
and 100 s in two runs (the twelve runs 33.6 s and 32.8 s, the ``cases`` run
4.7 s and 3.3 s, 486,477 cycles). A build of the block's layout ran on the
other cores, so the wall times vary by more than the case adds. The new
frame costs 50,438 cycles, about a second of simulation, in each ``cases``
run. The mutant copy's runs took 44 s in all, and signoff noted that this
is over its 40 s aim. The same runs took under 35 s in the three passing
runs.

Not run
-------

The ``lock``, ``coverage``, ``mutants`` and ``gatesim`` groups, ``make
ci`` and ``make revb-model`` were not run. The change to CI time was
therefore not measured. The case adds one frame to each repetition of the
``cases`` run, which the mutant and gate-level checks repeat many times.
