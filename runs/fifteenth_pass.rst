Fifteenth pass: a rebuild from the committed files, and the decode cycles at the ports
=====================================================================================

Two faults that passed every CI test are answered here: ``make signoff`` from a clean checkout of
daf78c5 gave no sign-off of the top, and a one-line fault of the engine's node schedule changed only
the decode cycles at the top's ports, which no test compared.

The top's sign-off from a clean checkout
----------------------------------------

A build of daf78c5 from a clean checkout (``make signoff``, on two machines) stopped in eco-final's setup
round (``make pdcch_decoder-final-setup``, ``flow/lib/eco.tcl`` line 281, ``repair_timing -setup``)::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_decode_scheduler.u_cce_demapper.u_llr_return_queue.descriptor_read\[1\]$_SDFFE_PN0P_/QN' and net '_02711_'

so sign-off of ``pdcch_decoder`` did not run, and the layout checks that read its outputs failed for
want of them. S24's top figures in ``runs/signoff.csv`` are those of T16, and the committed files do not
build T16:

* T16's base database is T14's, which was routed at 59b289b, before ``flow/pdcch_decoder/global_route.tcl``
  and ``engine_pins.tcl`` ran after global routing (d351fff). A build from the committed files runs that
  step in its base flow, so its routes, and every ECO round after them, differ from T14's and T15's.
* The setup round then rebuffered a net whose global route did not reach all of its pins. Rebuffering
  needs the net's route tree; the engine's ECO has sized alone since E10 for the same error.

The same error comes from a small block. ``make eco-case`` routes the flow's own ``gcd`` for ASAP7 on two
threads and runs ``flow/lib/eco.tcl`` on it as the setup round runs on the top (slow corner, functional
mode, the extracted parasitics, margin 150 ps so that every endpoint is repaired). With the round's
options as they were it stops within 3 seconds::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_496_/CON' and net '_075_' at grid
    (2565, 5985): found route to 1 pins, expected 2

with ``ECO_SKIP_BUFFERING=1 ECO_SKIP_CLONING=1 ECO_SKIP_PIN_SWAP=1`` it resizes 9 cells and routes 379 nets
again in 40 seconds (4 threads; the same with estimated parasitics: RSZ-0074 on the same pin, and 7
resizes).

The mend (d296327): the setup round repairs by sizing alone (``TOP_FINAL_SETUP_REPAIR`` in the Makefile).
Sizing keeps every net and its extracted wires; a buffer, a clone or a pin swap makes or changes nets that
the round can only time without wires, and T16's round had read 28 ps from one pin swap that its routed
result did not have (runs/fourteenth_pass.rst). ``make eco-case`` is in CI: it requires the round with
those options to end with resizes and no RSZ-0074, and the round without them to stop with RSZ-0074, so
that the case keeps showing the fault. With the options emptied (``make eco-case
TOP_FINAL_SETUP_REPAIR=``) the case fails at its first round. It takes about 3 minutes.

The ECO's setup round on the base database (variant ``eco``, round 1) still rebuffers; it passed on T15
and on the build of daf78c5, but can stop the same way on another database.

The reconnect step that follows names T16's cells (``_32030_/B`` and ``place8946/Y``). On the rebuild's
placement (T17, ``3_4_place_resized.odb``) ``_32030_`` (NAND2x2, at 162.0, 50.8 um) takes its B input
from ``net8931`` of ``place8932`` (BUFx10, 63 loads), which ``place8946`` drives, as in T16; whether the
pair still stands after the rebuild's ECO rounds, and whether the move helps there, is not known until
the rebuild reaches that step.

E14 and S25: the engine from the committed files
------------------------------------------------

``make NUM_CORES=8 polar_engine-final polar_engine-views`` at daf78c5 in an empty build folder (00:36 to
02:36; its ECO read ``flow/lib/eco.tcl`` as committed in d296327, whose new options the engine's ECO does
not set): base detailed routing 47 minutes to 0 violations, the ECO's routing to 0, flow setup +14.3 ps
(base) and +26.8 ps after the ECO. ``make NUM_CORES=5 polar_engine-signoff`` on it at d296327, beside the
top's synthesis and placement (02:37 to 03:07): **SIGNOFF PASS polar_engine, 28 checks**, and the 14
figures that it wrote to ``runs/signoff.csv`` equal S21's (no change to the file): setup +15.3 ps, hold
+6.8 ps, 22.03 mW, 294,905 um of wire, 49,114 cells. E14 reproduces E13.

Its mutant check, the first with the decode cycle comparison below, catches 26 of 30 and 18 of 20
(3 of the 26 hang the bench); the four survivors are in doc/verification.rst (open points). One of them,
``engine_control`` entering the drain one cycle early, shows only from an unknown power-up state: from
sign-off's random start (seed 1) every run passes, and the same bench from a start of zeros fails
("reports 871 decode cycles; the node schedule gives 872").

T17: the top from the committed files
-------------------------------------

``make NUM_CORES=8 pdcch_decoder-final`` at d296327 on E14's views (02:37 to 04:43, 125 minutes):

* Synthesis 69,677.43 um2, T14's area. H-tree taps 325.2 to 325.4 ps at the tree; 82 hold buffers at
  global routing (T14: 82).
* Global routing: no overflow (10.25% of the resources used), setup -3.89 ps at SS on its parasitics on
  release 1.0's thin path (``dci_ready`` into ``u_dci_collector.ended_count_plus_one[8]``; T14 -3.9 ps).
  The step after global routing opened the VSS strap over the four R180 engines' pins (FLW-0973) and
  added 32 M6 and M7 guides at eight engines (FLW-0972): its first run in a base flow.
* Detailed routing, 8 threads: 13,171, 1,998, 1,543, 62, 3, 3 and 0 markers after iterations 0 to 6
  (97 minutes, peak 29.7 GB), where T14's base, without the step, ran all 64 iterations and kept 24.
* The flow's final report, whose session loads both corners, reads -32.85 ps and TNS -150.4 ps at SS
  (T14's base: -29.6 ps, -128 ps); the ECO rounds repair the base on sign-off's constraints one corner a
  session.

The top's ECO (its last round routes every net again, about 100 minutes), eco-final and sign-off were
not started: they would have run past the end of this working session. T17's build folder is not kept
with the repository.

Decode cycles at the top's ports
--------------------------------

With ``query_level = cur_level - 4'd0`` in ``rtl/engine_control.v`` (line 186) an engine asks, on each
descent, whether the node it leaves holds an information bit instead of the left child it enters. That
node always does, so no left child is ever found to be rate-0, and every all-frozen left subtree of size
8 or more is descended to its leaves, against the plan's rate-0 rule. Under the plan's min-sum rules,
where no sum saturates, the penalties of such a subtree's frozen bits add up to the rate-0 node's own
penalty (worked through for a node of two bits, not proved for larger ones), and in the bench's cases
every DCI stayed the same. Only the decode cycles grow: by 20 to 220
a decoding for 36 of the 37 codes that the cases decode (none for AL 1 and A = 84, where K = E = 108),
to 1,782 at N = 512, K = 164 against 1,624 and the specification's 1,800. The bench masked bits 31:18
of each DCI header (engine and decode cycles), so the whole bench passed (bench_decode_cycles 1,782,
bench_slot_cycles 16,198).

``model/schedule.py`` is a cycle model of the node schedule: the frozen-set walk and CRC set-up, the
tree walk with the rate-0 rule, leaves of one step a frozen bit and two an information bit, the
information-bit queue, the drain and the final search. It follows the engine RTL's timing, so it is a
second description of it rather than an independent one. For the 37 codes that the bench's cases decode
(AL 1 to 16, A = 12 to 140) it gives the decode cycles that the RTL reports, all equal, and with the
fault's rule it gives 1,782 at N = 512, K = 164, as the faulty RTL does. It writes
``tests/schedule/decode_cycles.hex`` (one line per aggregation level code and A), which ``ci-model``
compares with the model, and the bench now requires every DCI header's decode cycles to equal the
table's entry. With the fault every one of the 12 runs fails ("reports 730 decode cycles; the node
schedule gives 710 for AL 1 and A = 40"); without it all pass, and the top's mutant check (``make
ci-function``) still catches 29 of 30 and 19 of 20. The model's selftest holds N = 512, K = 164 to the
plan's 1,700 cycles and every N = 512 code up to A = 140 to the specification's 1,800; with the fault's
rule in the model it fails on the first. The bench fails when the table is missing or short. The case
files, which are locked, are unchanged.

CI
--

``.ci/run`` on a fresh clone of d296327 with an empty HOME and build folder, beside T17's last flow step:
passes in 23.5 minutes, ``make eco-case`` and the decode cycle table's check included.
