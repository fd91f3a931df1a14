Eighth pass: make signoff from a clean checkout, and more drc draws
===================================================================

S12: make signoff from a clean checkout
---------------------------------------

The clone made at 3da7efc in the seventh pass, with its ``make signoff`` stopped in the top ECO's last
round, was brought to 7f26f43 (``git pull``; the Makefile changed only in the CI target and in running
the flow's Makefile with one job), and ``make signoff`` was run there again to its end, alone on the
machine but for drc draws of the section below (at most 7 of 15 cores, none beside the top's
sign-off). Make found the engine's databases, the engine's views and the top's base run up to date
from the first start, and ran:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - engine sign-off (``signoff run signoff/polar_engine.toml -j 8 --record``)
     - 16 min
     - **SIGNOFF PASS polar_engine, 26 checks**; lock N/A (a clone outside the project's home has no
       lock to compare)
   * - top ECO, rounds 0 to 4, report and GDS
     - 4 min for rounds 0 to 3, 95 min for round 4 (every net routed again, 12,613 markers to 0), 6 min
       for report and GDS
     - every round's database, the final database, DEF and netlist identical to T11's variant ``eco``;
       SPEF equal but for its date line; GDS equal once its date records are left out
   * - stage eco-final, report and GDS
     - 66 min, 6 min
     - database, DEF and netlist identical to T11's variant ``final``, which S11 signed off; SPEF equal
       but for its date line; GDS equal once its date records are left out
   * - top sign-off (``signoff run signoff/pdcch_decoder.toml -j 8 --record``)
     - 44 min
     - **SIGNOFF PASS pdcch_decoder, 28 checks**; lock N/A as above; ``levels`` reads the engine's
       sign-off of this run
   * - ``make -k checks-layout``
     - 13 min
     - every check PASS with S11's figures: flat setup +8.3 ps, hold +5.0 ps; insertion 500.4 ps, skew
       47.1 ps, tap spread 9.6 ps; 18 of 18 chains; SLVT 13.3% and 9.5%; hold buffers 1.32% and 4.44%

``make signoff`` ended with status 0 after 4 h 10 min (15:24 to 19:34), at the default 8 threads. Both
sign-offs wrote their figures to the clone's ``runs/signoff.csv``, and the file stayed equal to the
committed one: every recorded figure of S8 and S11 came again (top setup +8.294 ps, hold +4.952 ps,
395.46 mW, 387,991 um of wire; engine setup +26.4 ps, hold +8.8 ps). The top's drc ran on the same 374
windows as S11 (same GDS and seed: 868,222 stock markers, none beyond). Databases were compared by
MD5, GDS files by ``scripts/compare_gds.py`` (record by record, BGNLIB and BGNSTR dates left out; seen
to report a difference between the variants ``eco`` and ``final``). Excerpt:
``excerpts/make_signoff_clean_S12.txt``.

Together with the seventh pass (the engine from its base run to GDS and views, and the top from
synthesis to its routed base, each identical to E9 and T11), every result that sign-off reads has now
been rebuilt from committed files. The engine's base run in the clone was not built in it but taken
from the clean checkout of an earlier pass, where it had come out identical to E9's base at every
stage.

More drc draws
--------------

Sign-off's drc check runs the deck on a fifth of a die's 10 um windows when the die has more than 36
(``signoff help decks``, section ASAP7), drawn by its seed. More draws ran on the signed-off GDS of each
level (the top's variant ``final`` of T11, the engine's variant ``final`` of E9), each with ``signoff run
signoff/<level>.toml --only drc --seed N -j J --out build/signoff/<folder>``, at commits 7f26f43 to
8ee62b3 (the configuration unchanged between them):

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - result
     - markers in stock rules (not judged)
     - time a draw
   * - top, 374 of 1,870 windows a draw
     - S11 (default seed), seeds 1 to 6
     - PASS in every draw, 0 markers beyond the stock rules
     - 868,222 to 886,086 in 18 or 19 rules
     - 2,112 s at 12 jobs; 3,129 to 4,204 s at 4 or 6 jobs; 2,403 to 2,409 s at 7 jobs
   * - engine, 36 of 180 windows a draw
     - S8 (default seed), seeds 1 to 15
     - PASS in every draw, 0 markers beyond the stock rules
     - 10,948 to 12,564 in 12 to 15 rules
     - 427 to 498 s at 3 jobs

Which windows a draw checked is read from its window files by ``scripts/drc_window_cover.py`` (each
file keeps the whole die outline, so its place is taken from the box of its vias, on sign-off's grid of
34 x 55 windows at the top and 15 x 12 at the engine). The script stops with an error on a window file
without vias (seen on a copy of a window with every layer but the outline cleared) and on a window
count that differs from sign-off's (seen with ``--windows 1800``).

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows checked at least once
     - in every draw
     - shared by two draws
   * - top
     - 7
     - 1,273 of 1,870 (68.1%); 782 after three draws, 942 after four, 1,071 after five
     - 101
     - 146 to 165 of 374
   * - engine
     - 16
     - 149 of 180 (82.8%)
     - 0
     - 3 to 15 of 36

The top's draws are not independent: two draws share 146 to 165 windows, where a uniform fifth would
share about 75. The shared ones lie along the die's middle (columns 15 to 18, x 146 to 185 um, which
hold the top's own logic between the two engine columns and the H-tree's trunk), where 50 to 54 of 55
windows a column have been checked; over the engines, 27 to 49 of 55 a column. The engine's own
windows are checked at the engine level as well, where 28 of the 31 windows not yet drawn lie over and
beside the register files (x below 67 um, y below 29 um or above 77 um; sign-off reads the register
files as black boxes) and 3 at the right edge.

So 597 of the top's windows, most of them over the engines, and 31 of the engine's have not been
checked by any draw.

Project checks on the signed-off databases
------------------------------------------

The RTL checks and the placement check's floorplan and scan targets were run again at c852da6 on the
build folder's results, which S12 showed equal to the clean checkout's:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-four_state``
     - PASS: 0 cycles with an unknown control output after rising edge 7, both ``axi_aclken`` phases
   * - ``make check-llr_latency``
     - PASS: 8 cycles to the farthest engine at N = 128 and 512 (limit 8)
   * - ``check_floorplan.py``, engine variant ``final``
     - PASS: utilization 53.8% of 16,081 um2 (target 53 +- 3), no pin channel under 9.5 um and none
       holding cells, clock pin at the east edge's midpoint on M6, 517 of 517 M6 tracks kept for the top,
       89% of the engine's M6 tracks free of straps, 2 chains of 3,155 flops
   * - ``check_floorplan.py``, top variant ``final``
     - PASS after the change below: engine channels at most 10.02 um (limit 12.0), engines centred
       within 0.09 um, clock pin at the north edge's midpoint on M7, 2 chains of 2,715 and 2,716 flops

The top's run of the floorplan check failed first on its scan targets (chains of length 0), and it fails
so on every top database since b79fa31: from that commit each scan input and output of the top passes an
AND gate with ``scan_mode`` (the top's ``test_gate`` cells), and the check followed a chain only through
buffers and inverters. The top's placement check (``make pdcch_decoder-check``) is run by neither CI nor
``make signoff``, so the failure went unseen since that commit; the scan shift simulation, which
shifts a pattern through every chain of the sign-off netlists, passed throughout. The check now follows a
chain through an AND2 whose other input is the ``scan_mode`` port's net (through buffers only). It was
seen to fail with that gate's other input moved to ``scan_en`` (chain 16 stops after 0 flops), and on the
generated engine layout of ``make floorplan-case``. The floorplan and scan targets now run on both
levels' final databases as ``make check-floorplan``, part of ``make checks-layout`` and so of ``make
signoff``.
