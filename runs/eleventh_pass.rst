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
