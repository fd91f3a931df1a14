Tenth pass: clock gating in the engine (release 1.1)
====================================================

Release 1.0 spends 387 of the block's 395.5 mW in the engines, and 27.2 of each engine's 48.4 mW on the
register files' clock pins, which the view charges on every edge. This pass gates those clocks and ten
register groups (``doc/plan.rst``, clock gating in the engine; review rows DR-22 to DR-27), rebuilds the
engine with a new outline, and starts the top on it.

Baseline (S16)
--------------

The release-1.0 engine was rebuilt in a work tree at fb80757 (the RTL, constraints and flow of
release 1.0) with an empty build folder, and signed off with ``make polar_engine-signoff`` (8 threads,
15:02 to 16:52). **SIGNOFF PASS polar_engine, 28 checks**, with the figures of S8 and S15: setup
+26.4 ps, hold +8.8 ps, 48.393 mW, 16,664 um2, 53.8%. Sign-off's instance powers
(``power/instances.tsv``) and its activity of the workload run in ``u_engine_0`` gave the figures of
the plan's table: 27.16 mW in the five register files (5.29 mW of each in their clock pins), 5.90 mW in
the 6,310 flops, 6.42 mW in the tree buffers and 2.52 mW in the flops of the groups now gated. The
enables of the partial-sum and leaf slots are not registers in release 1.0, so the activity has no
figure for them, and ``u_engine_0`` heads the result chain, so its FIFO never loads.

RTL and function
----------------

Commits 1e7a1ac and 5ccb7dc put 68 gates in the engine (``rtl/clock_gate.v``, ``SE`` on ``scan_en``):
two on each register file and 58 on the register groups, split to about 64 flops a gate. Every enable is
the select of the hold mux it replaces.

.. list-table::
   :header-rows: 1

   * - check
     - commit
     - result
   * - ``signoff run ... --only design,bench`` at both levels
     - 1e7a1ac, and again after 5ccb7dc
     - PASS, 15 of 15 items at each level; decode 1,624 cycles, slot 14,491 (unchanged)
   * - ``make check-gate_equivalence``
     - working tree with 5ccb7dc's RTL
     - PASS: 68 gates over 2,750 flop bits and 10 register-file pins, every register, output and
       register-file input proved equal to release 1.0 (78 s)
   * - ``make check-four_state``
     - 1e7a1ac
     - PASS, 0 cycles with an unknown output after rising edge 7
   * - ``signoff run ... --only coverage,mutants``, engine
     - 5ccb7dc
     - PASS: lines 99.79%, branches 99.17%; mutants 26 of 30 (2 more proved equivalent) and 18 of 20
       (1 more proved equivalent)
   * - ``signoff run ... --only coverage,mutants``, top
     - 5ccb7dc
     - PASS: lines 99.60%, branches 99.21%; mutants 27 of 30 and 18 of 20

No drawn mutant fell on a gate's enable, so no equivalent mutant of the kind that DR-26 expects has been
listed yet.

Engine clock tree (E10)
-----------------------

The synthesized engine fell from 55,364 cells and 7,910 um2 to 49,416 cells and 7,348 um2, and the
placed area from 8,459 to 7,803 um2, so the outline was derived again (engine flow notes, outline):
139.032 um by 111.904 um. The tree was judged on the placed engine with placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - tree
     - free flops (ps)
     - gated flops (ps)
     - spread (ps)
     - hold buffers
   * - first gated RTL (55 gates, branches up to 256 flops), builder's balance, after repair
     - 328 to 369, mean 359
     - 285 to 351, mean 332
     - 83.5
     - 3,460
   * - same, builder without insertion delays (trial)
     - 191 to 234, mean 225
     - 307 to 389
     - 198.0
     - \-
   * - 68 gates, builder's balance (trial)
     - 299 to 323, mean 311
     - 270 to 320, mean 298
     - 52.7
     - \-
   * - 68 gates, register-file taps and 44 balance buffers (E10)
     - 313 to 334, mean 323
     - 309 to 338, mean 323
     - 28.6
     - 2,810 at the tree, 467 more at global routing

A trial that moved every register-group gate to an earlier tree net, instead of padding the early
branches, loaded the upper tree with long wires and put the free flops at 352 ps: all 55 gates chose the
root net. The padding was kept. The register-file pins came 4 to 27 ps ahead of the flops' mean.

Global routing had no overflow (M2 47%, M3 42%), and setup was met with the 20 ps margin after its
repair. Detailed routing ended with no violation. The base run's final report read setup -3.6 ps at SS,
worst on ``scan_en`` into the scan-enable pins of gated flops.

ECO
---

The first ECO stopped in its setup repair with RSZ-0074 on a scan-enable fanout net whose global route
reached 1 of its 83 pins; again so with buffering barred, because the first move removes buffers. In a
session of its own on the same database, repair by sizing and pin swaps alone reached +20 ps with 37
resized cells, so the engine's ECO now repairs setup that way (``ECO_SKIP_BUFFERING``). Hold repair then
added 142 buffers, the grid step five strap pairs, the query 229 nets along pins across gcell boundaries,
and 6,907 nets were routed again.

The ECO's detailed routing ended with no violation after its stubborn-tile iterations (one try; the
backstop was not needed). The flow's final report read setup +18.5 ps, and the netlist holds 68
``ICGx1`` and no HB4xp67. The via stage then ran as in release 1.0.

Engine sign-off (S17)
---------------------

``make polar_engine-signoff NUM_CORES=5`` (``--record``) at 0c17f29 with the RTL of 5ccb7dc, 19:18 to
19:44: **SIGNOFF FAIL polar_engine**, 27 checks passed and one failed (excerpt in
``excerpts/engine_S17.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - S16 (release 1.0)
     - S17 (release 1.1 engine)
   * - power at SS, workload run
     - 48.39 mW
     - 21.94 mW (goal at most 26: PASS)
   * - macro / clock / sequential / combinational group
     - 33.76 / 6.42 / 5.90 / 2.32 mW
     - 12.00 / 4.36 / 3.61 / 1.97 mW
   * - setup, hold (worst corner)
     - +26.4 ps, +8.8 ps (FF)
     - +18.5 ps, +4.2 ps (FF, both modes)
   * - die, utilization
     - 16,664 um2, 53.8%
     - 15,558 um2, 55.5%
   * - clock latency, skew (engine flops, SS)
     - 231.0 ps, 24.4 ps
     - 272.5 ps, 48.9 ps
   * - static drop
     - 0.30%
     - 0.27%
   * - coverage, mutants
     - 99.8% / 99.2%, 27 of 30 and 18 of 20
     - 99.8% / 99.2%, 26 of 30 and 18 of 20

The macro group keeps the 6.6 mW of the IR plan's estimates, so the register files' own clock power fell
from 27.2 to 5.4 mW. The five register files read 0.43 mW (channel buffer) and 1.24 mW (each path
memory) in the instance powers; the 68 gates read 0.026 mW.

The failed check is ``rtl``: the final netlist against the design's Verilog. Ports, the 69 outputs,
clocks and resets of 5,743 registers and the 722 register-file inputs are proved, but the next states
of 2,732 of 5,753 registers are reported as differing (``points.txt`` lists most of them as unmatched,
and the check names 614 RTL registers and 582 netlist registers without a partner). ``equiv``
against ``files.synth``, ``gatesim`` (24 runs on both netlists) and ``make check-gate_equivalence`` pass, and the netlist keeps release 1.0's register
names for the unchanged groups (checked by name for eight of them). The cause was not found in this
pass; the item stands in ``signoff/pending`` with these figures.

Three figures moved the wrong way and are open: utilization is 55.5% against the specification's 53%,
because hold repair added about 3,400 buffers (2,810 at the tree, 467 at global routing, 142 in the
ECO); the engine's own skew is 48.9 ps against its 25 ps share of the skew budget; and hold at FF fell to
+4.2 ps.

Top on the gated engine (T12)
-----------------------------

A trial on the placed engine's views, in a scratch folder, took the top through floorplan and placement
on the new die (320.312 um by 531.608 um): it showed that the engine's file list, which now holds
``rtl/clock_gate.v``, took the wrapper out of the top's own RTL (fixed in 6eef0e1), and it gave the
floorplan from which the bump feed points were written again.

T12 then ran from synthesis on the routed engine's views (``make polar_engine-views``, then
``make pdcch_decoder-cts NUM_CORES=10``). At its tree, on placement parasitics at SS, the eight taps
arrived at 323.8 to 324.2 ps (spread 0.4 ps; 330.8 to 331.1 ps in T11), the engines' flops at 587.2 ps
(taps plus the views' insertion of 263.2 ps), and 56 balance buffers brought the top's flops to 575.8 to
614.3 ps (mean 590.5 ps). Setup repair ended at +3.1 ps against its 15 ps margin (worst at the DCI
collector's ``sent_count_plus_one``), and hold repair added 751 buffers.

Global routing stopped with DRT-0073: no access point for ``dispatch_desc_cinit[0]`` on ``u_engine_4``
(R0) and ``u_engine_0`` (R180). In the engine's abstract that M4 pin (138.832 to 139.032 um, y 13.056
to 13.176 um) keeps two 24 nm M5 pieces of its own net, and the M5 wire of ``dispatch_desc_cinit[1]``
runs 24 nm beside them through the 0.2 um opening above it, on the middle one of the opening's M5 tracks,
so no via from the top's M5 fits beside it. The abstract keeps 257 foreign shapes inside pin holes in
all; this is the one pin that lost every access point. Keeping the engine's M5 out of the openings above
the M4 pins of other nets needs the engine routed again. Not run: the top's detailed routing, ECO, sign-off,
the layout checks and the hand-off.
