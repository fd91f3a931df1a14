Fourteenth pass: setup on the routed top of release 1.1
=======================================================

S23 signed off T15 with one check failing: setup -23.8 ps at SS in func on five endpoints of the
candidate enumerator (runs/thirteenth_pass.rst). This pass runs eco-final's setup round, finds why its
result still misses, mends that path on the routed database, and signs the top off again.

The setup round
---------------

``make NUM_CORES=8 pdcch_decoder-final-setup`` on T15's final database (22:03 to 23:34), then the
flow's ``do-6_report do-gds`` for variant ``final`` (to 23:48). The repair at SS in func resized two
cells and swapped the pins of two, to +15.5 ps in the flow before routing; 401 nets were routed again
(115 touched by the edits, 286 with a wire along a pin across a gcell boundary): markers 2,798, 813,
745, 48, 1, 1 and 0 after iterations 0 to 6 (87 minutes, peak 30.3 GB).

The routed and extracted result reads -15.33 ps at SS in func (the flow's final report, and a session
on its database and parasitics with the slow corner alone), on ``state[1]`` and -0.92 ps on ``state[5]``,
both from ``u_candidate_enumerator.carrier[0]``. The path:

* ``carrier[0]`` drives ``place8946`` (BUFx6f, 9 loads from y 39.7 to 95.9 um near x 164 um), which
  drives ``place8932`` (BUFx10, 63 loads, at y 76.1 um);
* ``place8932``'s net reaches the NAND2 ``_32030_`` (at 163.2, 51.0 um) through 86 ps of wire, with
  262 ps of transition at its input, and the NAND2 and the rest of the cone take the path to 1,465.8 ps
  against 1,450.5 ps required;
* at the loads of ``place8946`` 7 um from ``_32030_`` (``place8936``, ``_31958_``) the same signal
  arrives at 703 ps with 100 ps of transition, against 827 ps at ``_32030_``.

In the round's log a single pin swap took the worst slack from -23.789 to +4.248 ps, far more than
swapping two inputs of one gate can give. The likely cause is that the swapped nets' extracted
parasitics no longer apply once their pins change, so the session times them without wires; this was
not traced further. Either way the round's +15.5 ps was not a repair. Rebuffering on extracted
parasitics has the same weakness, since a net that the round makes has no wires to time.

The mend: a reconnect step on the routed database
-------------------------------------------------

``flow/lib/eco.tcl`` has a step ``reconnect`` (ECO_RECONNECT, pairs of sink and driver pins). It moves a
sink pin to the driver's net, and stops with FLW-976 before any edit unless only non-inverting buffers
lie between the two nets. eco-final now ends with ``make pdcch_decoder-final-reconnect`` (after the setup
round and its report), which moves ``_32030_/B`` from ``place8932``'s net to ``place8946``'s and routes
the two nets again. Its first try leaves the 286 pin-split nets routed (``ECO_SKIP_PIN_SPLITS``); a
second or third try, after DRT-1231, clears them as the other rounds do.

Hold at FF through ``_32030_`` before the move: at least +206.6 ps in func and in scan shift, against an
arrival about 80 ps earlier after it.

T16: T15 through the setup round and the reconnect step
--------------------------------------------------------

``make NUM_CORES=8 pdcch_decoder-final-reconnect`` at 52f4d1f on the setup round's result (00:05 to
01:09, first try), then ``do-6_report do-gds`` for variant ``final`` (to 01:24). 2 nets routed again:
markers 583, 518, 518, 9 and 0 after iterations 0 to 4 (72 minutes, peak 29.4 GB). With two nets to
route the first iterations still report hundreds of markers, as every routing round of this ECO has;
where they lie was not looked into, since the router's report holds only the last iteration's.
``5_route_drc.rpt`` is empty.

A session on the final database and its extracted parasitics with the slow corner alone, in func:
worst setup +7.32 ps (``u_dispatcher.dispatch_desc_cinit[1]``, untouched by both rounds), and
``_32030_/B`` at 702.8 ps with 99 ps of transition (827.4 ps and 262 ps before). The flow's own final
report, whose session loads every corner, reads -14.67 ps from ``u_axi_lite_slave.access_addr[3]`` into
``u_control_registers.access_rdata[14]``, a path that the slow-corner session and sign-off (below) both
time as met; the flow report is not the sign-off figure.

The step's guard was seen to fail on a bad pair: with ``ECO_RECONNECT="_32030_/B place7323/Y"`` (a buffer
after the NAND2, not before it) on the setup round's database, the round stopped with FLW-976 ("is not
driven from the net of place7323/Y through buffers alone") before any edit. With the pair that the
Makefile names it reported ``_32030_/B from net8931 (behind place8932) to net8945``.

S24: sign-off of T16
--------------------

``make pdcch_decoder-signoff NUM_CORES=14`` on T16's final database (52f4d1f; 01:25 to 01:51).
**SIGNOFF PASS pdcch_decoder**: 29 checks pass; frozen, antenna, rebuilt, faults and record do not apply.
Excerpt: ``runs/excerpts/pdcch_decoder_signoff_S24.txt``. Its figures are kept in ``runs/signoff.csv``.

* ``slack``: setup +7.3 ps at SS in func, from ``dci_ready`` into ``u_dci_collector.ended_count_plus_one[8]``
  (release 1.0's thin path); hold +8.5 ps at FF in both modes, from ``u_dci_collector.dci_data[22]`` into
  the scan input of ``u_result_fifo.storage[4].value[27]``; output setup +57.8 ps (``llr_req_addr[2]``);
  scan shift setup +3,916.0 ps at SS. Every mode and corner meets.
* ``power``: 184.62 mW at SS on the workload run (the design plan's target 220 mW), of which the eight
  engines' macros 176.26 mW at 22.03 mW each, clock 4.48 mW, sequential 2.96 mW, combinational 0.92 mW;
  ``ir``: 0.82% on VDD (at ``u_engine_5``) and 0.80% on VSS (at ``u_engine_2``).
* ``clocks``: latency 504.9 ps, skew 37.7 ps, port skew 20.3 ps (scan clock; 19.1 ps for ``core_clk``,
  4.0 ps for ``axi_clk``), clock slew 30.1 ps.
* ``drc``: no marker on the 357 of the die's 1,782 windows that its draw checked (852,600 markers in the 19
  rules that stock blocks break, not judged); ``routing``: 0 router violations, 0 opens, 0 shorts,
  387,154 um of wire and 398,388 vias; ``lvs``, ``equiv``, ``rtl`` and ``gatesim`` pass.
* Die 328.76 by 535.448 um (176,034 um2), 36,013 placed cells, 30,070 synthesized; bench (14,491 slot
  and 1,624 decode cycles), coverage (99.68% of lines, 99.27% of branches) and mutants (29 of 30, 19 of
  20; survivors 21 and 102 as in S22) pass.

A first start of this sign-off (23:49, on the setup round's result before the reconnect step) was
stopped after a few minutes, once the flow's report had shown -15.3 ps on the path above; it has no
result.

Layout and RTL checks
---------------------

``make -k checks-layout`` and ``make -k checks-rtl`` at 52f4d1f, on E13 and T16 and on S21's and S24's
outputs. All pass:

* floorplan: engine utilization 53.3%, two chains of 3,151 flops; top engines centred (-0.02, -0.12 um),
  channels 10.08 um, chains of 2,712 and 2,713 flops, 0 non-scan flops at either level;
* SLVT share: engine 11.4% (5,991 of 52,491 cells), top 8.8% (3,171 of 36,013);
* hold buffers: engine 3.29% of its cell area (3,172 buffers), top 4.71% (3,328);
* clock insertion: 556.5 ps to the engines' flops at SS (limit 595), skew 47.2 ps over 55,841 flops
  (limit 100), tap spread 7.8 ps (limit 15);
* flat timing: setup +7.3 ps at SS, hold +6.4 ps at FF (func and scan shift), taps 7.8 ps at SS and 6.8 ps
  at FF;
* scan shift: all 18 chains shift intact through 55,841 scan flops;
* four-state, LLR latency (8 cycles at N = 128 and 512) and gate equivalence (68 gates, 6,341 of 6,341
  register bits proved).

DRC draws on E13
----------------

Seeds 32 to 39, two at a time at 3 jobs beside the setup round: all pass with no marker beyond the stock
rules. With S21's draw and seeds 1 to 8 and 11 to 31 they still cover 156 of the engine's 180 windows
(``scripts/drc_window_cover.py``): the sixteen draws since seed 23 added none. The 24 windows left all lie in the
engine's six westmost columns of windows: 15 in its four highest rows and 9 in its three lowest, over
and beside its register files. A run of the flow's own KLayout deck on the whole of E13's GDS was
stopped after 70 minutes at 20 GB, when it and the routing round together left under 1 GB of memory
free; it has no result.

H3: hand-off from S24
---------------------

``make handoff HANDOFF_SIGNOFF_RUN=S24`` at 0da68b7 (a clean tree), 4 threads: 44 files with their
manifest. The reproduction report now reads one SDC per mode and corner; its fresh OpenSTA sessions on
the hand-off's files give S24's figures with no difference:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +7.3
     - +38.6
   * - func, FF
     - +194.6
     - +8.5
   * - scan_shift, SS
     - +3,916.0
     - +38.6
   * - scan_shift, FF
     - +4,290.2
     - +8.5

Its flat check gives the figures of the layout check above, and its hop table the integration notes'
(tightest setup +86.6 ps on the dispatch bus into ``u_engine_3``, tightest hold +24.3 ps at the chain's
end into the collector). A first build at 52f4d1f with the same figures had uncommitted edits in the
tree, which its manifest marked, so the hand-off was built again from the committed tree.

``make report-register_file_lead`` on S21's engine: the clock pins of
``u_list_decoder.g_memory[1].u_path_memory`` arrive 60.0 ps (read) and 58.6 ps (write) after the engine
flops' mean at SS and 21.1 and 15.5 ps after it at FF, against the design plan's acceptance of 10 ps
after; the other eight register-file pins lead by 9.5 to 53.3 ps. Sign-off's hold is met (+6.8 ps at FF).
The README lists it as open.

DRC draw on T16
---------------

``signoff run signoff/pdcch_decoder.toml --only drc --seed 1 -j 8`` on T16's GDS beside H3 (02:20 to
03:02): PASS, no marker beyond the rules that stock blocks break (857,285 markers in those 19 rules).
With S24's own draw it covers 558 of the top's 1,782 windows (``scripts/drc_window_cover.py``); the two
draws share 156 windows, more than an even draw would, so sign-off's draw favours some windows. 1,224
windows of release 1.1's top have not been checked.
