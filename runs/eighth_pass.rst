Eighth pass: make signoff from a clean checkout, and more drc draws
===================================================================

More drc draws
--------------

Sign-off's drc check runs the deck on a fifth of a die's 10 um windows when the die has more than 36
(``signoff help decks``, section ASAP7), drawn by its seed. More draws ran on the signed-off GDS of each
level (the top's variant ``final`` of T11, the engine's variant ``final`` of E9), each with ``signoff run
signoff/<level>.toml --only drc --seed N -j J --out build/signoff/<folder>``, at commit 7f26f43:

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - result
     - markers in stock rules (not judged)
     - time a draw
   * - top, 374 of 1,870 windows a draw
     - S11 (default seed), seeds 1 to 4
     - PASS in every draw, 0 markers beyond the stock rules
     - 868,222 to 886,086 in 18 or 19 rules
     - 2,112 s at 12 jobs; 3,129 to 4,204 s at 4 or 6 jobs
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
     - 5
     - 1,071 of 1,870 (57.3%); 782 after three draws, 942 after four
     - 104
     - 148 to 158 of 374
   * - engine
     - 16
     - 149 of 180 (82.8%)
     - 0
     - 3 to 15 of 36

The top's draws are not independent: two draws share 148 to 158 windows, where a uniform fifth would
share about 75. The shared ones lie along the die's middle (columns 15 to 18, x 146 to 185 um, which
hold the top's own logic between the two engine columns and the H-tree's trunk), where 47 to 52 of 55
windows a column have been checked; over the engines, 19 to 39 of 55 a column. The engine's own
windows are checked at the engine level as well, where 28 of the 31 windows not yet drawn lie over and
beside the register files (x below 67 um, y below 29 um or above 77 um; sign-off reads the register
files as black boxes) and 3 at the right edge.

So 799 of the top's windows, most of them over the engines, and 31 of the engine's have not been
checked by any draw.
