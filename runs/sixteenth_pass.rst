Sixteenth pass: the engine rebuilt again, and the top's rebuild to global routing
=================================================================================

The build folder of the fifteenth pass was not kept, so the rebuild from the committed files started
again from an empty build folder, at cc75eed, with ``make NUM_CORES=8 pdcch_decoder-eco`` (14:30).

E15 and S26: the engine
-----------------------

* Base flow: setup +14.29 ps in the flow's final report, as E14. Detailed routing, 8 threads: 19,497,
  2,786, 2,409, 89, 10, 10 and 0 markers after iterations 0 to 6 (96 minutes, peak 18.8 GB; E14 took 47
  minutes on another machine of the same kind at the same thread count).
* ECO: its routing round 10,096, 1,409, 1,336, 351, 278, 1 and 0 markers (80 minutes, peak 21.3 GB);
  setup +26.77 ps in the flow after it, as E14. Views and the final variant written at 18:44, 4 hours
  14 minutes after the start (E14: 2 hours).
* ``make NUM_CORES=5 polar_engine-signoff`` (S26, beside the top's flow, 18:45 to 19:33): **SIGNOFF PASS
  polar_engine, 28 checks**, and the 14 figures that it wrote to ``runs/signoff.csv`` equal S21's and
  S25's (no change to the file): setup +15.3 ps, hold +6.8 ps, 22.03 mW, 49,114 cells. Its drc draw
  passes on 36 of 180 windows. Its mutant check catches 26 of 30 and 18 of 20, with S25's survivors:
  ``list_decoder`` line 413, ``engine_control`` line 297, ``pointer_table`` line 46 and ``partial_sum``
  line 91 in the first set, and the two ``rst_n`` mutants of ``crc_check`` and ``chain_stage`` in the
  second (doc/verification.rst).

E15 repeats E14 in every figure above.

T18: the top, to the start of detailed routing
----------------------------------------------

The same command went on to the top on E15's views (18:44): synthesis 69,677.43 um2, H-tree taps 325.2
to 325.4 ps, 82 hold buffers, the engine pin step (FLW-0972, FLW-0973) as in T17, and global routing at
19:20 with no overflow and setup -3.89 ps at SS on its parasitics, all equal to T17. Detailed routing had
reached 60% of its first iteration (5,276 markers, 14 minutes) when the run was stopped at 19:39, so that
the working session could end between runs. ``5_1_grt.odb`` and the stages before it are in the build
folder, which is not kept with the repository; the top's detailed routing, ECO, eco-final, sign-off and
layout checks have not run on the rebuild.

On this machine the engine's stages took about twice E14's time, while the top's stages to global
routing took 36 minutes (T17: about 28). ``make signoff`` from an empty build folder, which routes the top
five times (base, the ECO's last round, and eco-final's three routing rounds), took more than one working
session at 8 threads on both machines.
