Eleventh pass: the top's pin access, register names and the engine's outline (release 1.1)
==========================================================================================

The tenth pass left three things open on the gated engine (E10, S17): the top's global routing stopped
with DRT-0073 at ``dispatch_desc_cinit[0]`` of two engines (T12), sign-off's ``rtl`` check reported
2,732 of 5,753 next states as differing, and the engine ended at 55.5% utilization against the
specification's 53%. This pass finds the cause of the first two, changes the flow for all three and
rebuilds the engine from RTL (E12).

Pin access at the top (T12)
---------------------------

The router's pin access works on one instance of each class of instances (master, orientation and
offset to the tracks); the error names that instance, so ``u_engine_4`` stood for the four engines at
R0 and ``u_engine_0`` for the four at R180. Moving ``u_engine_4`` and ``u_engine_0`` by 48 nm made each a
class of its own, and the error then named ``u_engine_5`` and ``u_engine_1`` as well, which confirms
this. Taking the special wires, tap cells and buffers near the pin out of the top's database changed
nothing.

Sessions that read the top's placed DEF of T12 with an edited copy of E10's abstract and ran
``pin_access`` gave:

.. list-table::
   :header-rows: 1

   * - abstract
     - result
   * - as written by ``make polar_engine-views`` (E10)
     - DRT-0073 at ``u_engine_4`` and ``u_engine_0``, ``dispatch_desc_cinit[0]``
   * - full-width M4 obstruction below the pin cut back to the pin's inner end
     - DRT-0073, the same
   * - obstructions within the opening over the pin taken out (M5: the pin's own wire beyond the pin)
     - passes
   * - other pins' M5 shapes in the opening taken out (``cinit[1]``, ``cinit[2]``, ``cinit[3]``, ``cinit[9]``)
     - passes
   * - E11's abstract (below)
     - passes

Edits of the master inside a database loaded from ``4_cts.odb`` (``odb::dbBox_destroy`` on its
obstructions) left the master unchanged and so showed nothing; only the sessions from the DEF with an
edited LEF are counted here.

The top reaches an engine pin by a via up from the pin's layer. Over ``cinit[0]`` (M4, 0.2 um along the
east edge) four M5 tracks run: the via at the outermost one would reach past the outline, the next two
carry the M5 wires of ``cinit[1]`` and ``cinit[2]``, and the third holds the pin's own M5 wire, which the
abstract shows as an obstruction. The ECO now keeps those tracks free (engine flow notes, ECO).

E11: the ECO with pin keep-outs on E10's routed engine
------------------------------------------------------

``make polar_engine-views`` with a3f698c's ECO on E10's routed base (main work tree, 8 threads, 20:33 to
21:19). The ECO put 427 keep-outs on the layer above the ports' pins; 290 nets had a wire in them and
were routed again with the rest (7,192 nets in all, 6,907 in E10's ECO). Detailed routing ended with 0
violations, setup +18.49 ps in the flow (E10: +18.5). A pin-access session on T12's placed DEF with E11's
abstract passed. E11 is superseded by E12 and was not signed off.

Register names (S17's ``rtl`` check)
------------------------------------

Sign-off pairs the final netlist's registers with the RTL's by name. In S17, 614 registers of the RTL
and 582 of the netlist had no partner, and every next state that reads one of them was reported as
differing. The unpaired names are register arrays whose words synthesis merged: the four CRC payload
words of 140 bits came out as one word of 560 (``u_crc_check.payload[0][140]`` is word 1, bit 0), and
so did ``pointer[2]`` and ``pointer[3]`` of the pointer table, ``cand_metric``, ``cand_match``,
``u_engine_halves.state`` and others. Release 1.0's synthesis (S16's rebuild) had kept every payload word
apart, although ``rtl/crc_check.v`` is unchanged; what moved synthesis to merge them was not found.

From 3906322 both levels map register arrays word by word as soon as the RTL is read
(``flow/lib/synth_canonicalize.tcl``, ``memory -nowiden``). A trial synthesis of the engine at that
commit named all 560 payload flops by word (``payload[0]`` to ``payload[3]``), the pointer table's four
words apart, and left no flop without a name (6 in E10's synthesis).

Outline
-------

E10 ended at 55.5% of its core (8,325 um2 of cells, taps and register files over 15,000 um2). The engine
outline is derived again for 53.5% of that area (engine flow notes, outline). Two first floorplans of
E12 stopped with FLW-0921 (an M6 pin under a power strap): with 413 rows the clock pin lay under a strap
pair, and with 411 rows ``rst_n``. The core has 409 rows by 2,610 sites, and the die is 143.112 um by
112.8 um; the top's die follows at 328.76 um by 535.448 um.

E12: the engine from RTL
------------------------

``make polar_engine-views build/polar_engine/results/asap7/polar_engine/final/6_final.gds`` in a clone
at 2abd167 and then 4e278bb (build folder empty at the start, 8 threads, 20:54 to 22:54; the ECO and
the stages after it again from 23:28 to 00:10 after the fix below).

.. list-table::
   :header-rows: 1

   * - stage
     - E10 (tenth pass)
     - E12
   * - synthesized cells, area
     - 49,416, 7,348 um2
     - 49,119, 7,332 um2 (sign-off counts 49,114)
   * - flops, anonymous flops in the netlist
     - 6,308, 6
     - 6,302, 0
   * - clock tree at SS (flow's estimate): flops, register files ahead of the flops' mean
     - 309 to 338 ps
     - 305.2 to 333.2 ps (mean 318.3), register files 20 to 52 ps ahead
   * - hold buffers: tree stage, global routing, ECO
     - 2,810, 467, 142
     - 2,881, 128, 91
   * - global routing: overflow, setup
     - 0
     - 0 (M2 45%, M3 40%), +17.8 ps
   * - detailed routing
     - 0 violations
     - 0 violations (43.8 minutes)
   * - ECO: pin keep-outs, nets in them, strap pairs, nets routed again
     - (none), 5 pairs, 6,907
     - 427, 290, 5 pairs, 5,096; 0 violations; setup +26.8 ps in the flow
   * - utilization of the final database (``check_floorplan.py``)
     - 55.5% of 15,000 um2
     - 53.3% of 15,564 um2

S18: the first sign-off of E12
------------------------------

``make polar_engine-signoff NUM_CORES=5`` on E12's first ECO (22:55 to 23:25): **SIGNOFF FAIL**, 25
checks pass; ``rtl``, ``routing`` and ``lvs`` fail.

* ``rtl``: every item proves (registers, outputs, clocks, resets, macro inputs); the check fails only
  because the pending row of S17 no longer has anything under it, and asks for it to go. Two of 19,820
  compare points (``u_engine_control.cur_pos[1]`` and ``[2]``) rest on 20,000 random cycles rather
  than a proof, as the check's note says. The row was removed (4e278bb).
* ``routing`` and ``lvs``: one short, VDD to VSS on M5 at 141.792, 56.160 um. The ECO's grid step had
  added a strap pair for the rows ending at the core's east edge (x 142.02 um), because the core grid's
  last pair there reaches 12 nm past the core and the step counted only straps that lie within the
  row; the new pair overlapped that pair. The step now counts a strap that crosses the row's end, and
  stops with FLW-993 before it puts a strap within the pair spacing of the other net's strap
  (6f1f640). E12's ECO was run again on the same routed base: five pairs, none at the east edge, 240
  nets near them, 0 violations after detailed routing, setup +26.8 ps in the flow.

Other figures of S18 (on the shorted database): 22.03 mW at SS on the workload run, setup +17.0 ps at
SS, hold +6.8 ps at FF, clock latency 271.3 ps and skew 29.1 ps (S17: 48.9 ps), static drop 0.20%,
utilization 53.3%.

S19: E12 signed off
-------------------

``make polar_engine-signoff NUM_CORES=5`` on E12 after the second ECO, in the clone at 4e278bb (00:13 to
00:37): **SIGNOFF PASS polar_engine, 28 checks** (excerpt: ``runs/excerpts/engine_S19.txt``; record
written to ``runs/signoff.csv``). ``rtl`` proves every register, output, clock, reset and macro input,
with the note that 2 of 19,820 compare points rest on 20,000 random cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (S16)
     - E10 (S17)
     - E12 (S19)
   * - power at SS, workload run
     - 48.39 mW
     - 21.94 mW
     - 22.03 mW (goal at most 26)
   * - macro, clock, sequential, combinational (mW)
     - 33.76, 6.42, 5.90, 2.32
     - 12.00, 4.36, 3.61, 1.97
     - 12.00, 4.40, 3.60, 2.03
   * - setup at SS, hold at FF
     - +26.4, +8.8 ps
     - +18.5, +4.2 ps
     - +15.3, +6.8 ps
   * - clock latency, skew at SS
     - 231.0, 24.4 ps
     - 272.5, 48.9 ps
     - 271.3, 29.2 ps
   * - die, utilization
     - 16,664 um2, 53.8%
     - 15,558 um2, 55.5%
     - 16,143 um2, 53.3%
   * - static drop
     - 0.30%
     - 0.27%
     - 0.20%
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL (``rtl``)
     - SIGNOFF PASS

The engine's own skew of 29.2 ps is still above the 25 ps share that the plan gives it; the block's
budget of 100 ps across both levels is what the specification sets. The macros' 12.0 mW include the
estimates of the IR plan that the locked limits add to the macros (6.6 mW), as in S17.

T13: the top on E12
-------------------

In the clone at 4e278bb, ORFS from synthesis to global routing (``5_1_grt.odb``, 8 threads, 00:13 to
00:37), then detailed routing (``5_2_route.odb``, 00:37 to 02:08). A first placement (at 6f1f640, with E12's
first views) stopped with DPL-0033: the engine columns left row pieces of three sites at the core's east
and west edges, whose two end caps overlapped; such pieces are now dropped (6f1f640). Its tree matched
the run below within 2 ps.

* Tree: H-tree taps 325.2 to 325.6 ps (spread 0.3 ps), engine flops 585.2 ps on the views' latency
  (limit 595 ps), top flops 574.8 to 608.0 ps after 60 balance buffers; port registers within 11.7 ps of
  the engines' mean. Hold buffers: 693 at the tree, 110 at global routing.
* Global routing: no overflow (M3 21%, M5 10%); the router's pin access found a point at every pin of
  every engine, so T12's DRT-0073 is gone. Setup +2.2 ps at SS on placement-based parasitics, on
  release 1.0's thin path (``dci_ready`` to ``u_dci_collector.ended_count_plus_one[8]``).

DRC draws on E12
----------------

``signoff run signoff/polar_engine.toml --only drc --seed N -j 3`` on E12's GDS, two at a time beside
the top's routing (7 to 8 minutes each). Each draw runs the deck on 36 of the engine's 180 windows.

.. list-table::
   :header-rows: 1

   * - draws
     - result
     - markers in the rules that stock blocks break (not judged)
   * - S19's own draw, seeds 1 to 10
     - PASS in every draw, no marker beyond the stock rules
     - 11,562 to 12,431 in 14 to 16 rules (seeds 1 to 10)

Together the eleven draws cover 139 of the 180 windows (``scripts/drc_window_cover.py``); the other 41
have not been checked on the release-1.1 engine.
* Detailed routing: 12,706, 2,180, 1,482, 77, 44, 31 and 31 violations in iterations 0 to 6 (about 25 GB),
  the course of T10's eight iterations (ending at 31). It was stopped at 02:08, after iteration 6, to end
  the working session with no run going, and has no result; the next run starts it again from
  ``5_1_grt.odb``.
