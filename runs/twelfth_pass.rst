Twelfth pass: register port order and LLR return matching (release 1.1)
=========================================================================

Two faults in the top's RTL broke the interface specification. Both are mended at ae989e5, each with a
bench run that fails before the mend and passes after it, and the top is laid out again from synthesis
on the mended RTL. The engine's RTL is not touched.

Register port order
-------------------

A write whose address and data the AXI4-Lite slave accepted at the same enabled edge as a read waited in
the holding registers behind every later read, because in the idle state a new read always won. A
master that kept reading held the write back without bound, and every read returned the value from
before the write. The same held write also waited through a core reset and acted on the registers after
their reset, so a ``THRESHOLD`` write taken before the reset read back after it.

From ae989e5 the slave serves such a write at the next enabled edge, right after the read's access,
keeps both responses pending until each is taken, and raises its readys only then. The register reset
after a core reset waits for the accesses that the port has accepted, so a write taken at the edge that
sees the reset still acts (and meets ``BUSY``) before the registers are cleared.

LLR return matching
-------------------

The return queue counted a request as outstanding from its descriptor push, which is two edges before
the upstream samples ``llr_req_valid`` and three before a return can reach the queue through the input
register. A stray return sampled at R-2, R-1 or R (R the edge that samples the request) was taken as the
request's answer: it was not counted in ``DROP_COUNT``, its data filled the first request, every later
beat of the fill landed one late, and the credit it gave back let a ninth request out. From ae989e5 a
three-stage delay of the push feeds a count of awaited requests, and a return is accepted only while
that count is not zero.

Bench runs
----------

The new parts run inside ``+test=regs`` (``port_order``) and ``+test=core_reset`` (``stray_return``),
since sign-off's design check allows twelve runs (a first try with two more runs failed with
``bench/runs: 14 runs (at most 12)``). On the RTL before ae989e5 they fail with::

    BENCH FAIL RNTI01 write beside an ID read: read 1, accepted 3 AXI cycles after the write, returned
    00000000 response 0, expected 20d88ea6 under mask ffffffff (cycle 169)
    BENCH FAIL stray LLR return at R-2, with nothing outstanding: DROP_COUNT 0 and ERROR 0, expected 1
    and 4 (cycle 9185)

Each part was also run against a weakened mend: with the register reset's wait for accepted accesses
taken out, the running-slot case fails (``THRESHOLD write in a running slot, accepted 0 core cycles after
E0, across a core reset falling 2 core cycles before E0 answered 0``); with the queue's delay cut to two
edges, the stray at R is taken (``stray LLR return at R, ... DROP_COUNT 0``).

S20: ``signoff run signoff/pdcch_decoder.toml --only lock,design,bench,coverage,mutants -j 6`` on the
tree of 59b289b: lock, design, bench (15 of 15 items), coverage and mutants pass; mutants 27 of 30 and
18 of 20. The survivors are a leaf LLR bit of path 2 in ``leaf_update``, a jump-matrix term of
``gold_sequence``, ``frozen_set.walking`` stuck at 1, a bit of the skip count in ``fill_sequencer`` and
the reset of ``init_parity`` in ``crc_check``. The slot and decode figures are unchanged (14,491 and
1,624 cycles), and the workload at ``+latency_max=8``, ``16`` and ``40`` gives 14,584, 14,734 and 17,822
as before. The decode scheduler's unit bench (nine seeds), ``check-four_state`` and
``check-llr_latency`` pass at ae989e5.

The readys after a reset rise at the fifth or sixth core edge that samples the released reset, for
either reset and either AXI phase (a short Icarus run of the top with the unit bench's stand-ins at
ae989e5); the interface specification gives that figure.

E13 and S21: the engine again from an empty build folder
--------------------------------------------------------

The build folder of the earlier passes was not on this machine, so the engine was built again from RTL:
``make NUM_CORES=8 polar_engine-final polar_engine-views`` at 313805d (09:08 to 11:18, 131 minutes; the
engine's inputs are those of E12's ECO at 4e278bb). Base detailed routing took 48 minutes to 0
violations, and the ECO's routing ended with 0. ``make NUM_CORES=5 polar_engine-signoff`` on it (S21,
11:19 to 11:46): **SIGNOFF PASS polar_engine, 28 checks**, and the 14 figures that it wrote to
``runs/signoff.csv`` equal S19's (setup +15.3 ps, hold +6.8 ps, 22.03 mW, 294,905 um of wire, 49,114
cells), so E13 reproduces E12.

T14: the top on E13 with the mended RTL
---------------------------------------

``make NUM_CORES=8 pdcch_decoder-eco`` at 59b289b from 11:19, with the engine's views of E13.

* Synthesis: 30,078 cells, 69,677 um2 (T11: 29,943 cells).
* Tree: H-tree taps 325.2 to 325.6 ps (spread 0.3 ps), engine flops 585.2 ps on the views' latency
  (limit 595 ps), top flops 574.8 to 609.7 ps after 58 balance buffers. Hold buffers: 835 at the tree,
  82 at global routing (T13: 693 and 110).
* Global routing (done 11:38): no overflow (M3 21.3%, M5 9.4%). Setup -3.9 ps at SS on placement-based
  parasitics, on release 1.0's thin path (``dci_ready`` to ``u_dci_collector.ended_count_plus_one[8]``;
  T13: +2.2 ps); the worst path between registers has +29.7 ps (core reset synchronizer to
  ``axi_wready``).

* Detailed routing (from 11:38, 8 threads): 13,198, 2,026, 1,563, 108, 46, 29 and then 25 markers from
  the sixth iteration on, 24 from the 26th. The markers left after iteration 5 (report
  ``5_route_drc.rpt-5.rpt``) are all on M6 at the ``clk`` and ``rst_n`` pins of the four engines at R180
  (``u_engine_0`` to ``u_engine_3``, x 184.368 um), but for two M3 spacing markers beside VSS: Metal
  Spacing between the two nets across the 32 nm between the pins, Rect Only at the pins' outer ends,
  and end-of-line keep-out at their inner ends. The engines at R0 have none. T13 had the same course
  (31 markers from iteration 5), so this is the engine outline of E12, not the mended RTL. Routing ran
  all 64 iterations and ended at 13:53 with 24 markers.
* Base finish on the routed database (with the markers): setup -29.6 ps at SS on extracted parasitics
  (``u_candidate_enumerator.carrier[1]`` to ``u_fill_sequencer.shift[8]``, a path of placement buffers),
  TNS -128 ps; static drop 2.52% in the flow's own analysis.
* The ECO's rounds 0 to 3 ran on it (445 and 30 buffers for transition, setup to +16.9 ps in the flow
  after 9 resizes, a clone and 3 pin swaps, 61 hold buffers in scan shift). The run was stopped at
  14:05 before the last round, which routes every net again, since the pin markers would remain. T14
  is not carried further; the top is to be routed again once the pin access is mended.

Surviving mutants
-----------------

Three generated cases in ``tests/extra`` (327d0bd, verification notes, added cases) catch three of S20's
five survivors: ``third`` the leaf LLR of list entry 2, ``bundle_rows`` the skip count of the fill
sequencer, ``copy_three`` the Gold sequence step of repetition copy 3. On S20's mutated design they fail
with a wrong slot-done beat (``third``, ``copy_three``) or an unexpected DCI packet (``bundle_rows``).
S22 (``--only lock,design,bench,coverage,mutants -j 4`` at 327d0bd): all pass; the draw is S20's, and
29 of 30 and 19 of 20 are caught. The two left, ``frozen_set.walking`` stuck at 1 and the lost reset of
``crc_check``'s ``init_parity``, change nothing at the ports (verification notes, open points); the tool
could not prove that, so they stay survivors.
Pin trial
---------

A session on T14's ``5_1_grt.odb`` that keeps only ``u_engine_0`` (R180), ``u_engine_7`` (R0) and the
drivers of their ``clk`` and ``rst_n`` (the H-tree tap and the reset stage), removes every other cell,
and routes the rest again (global, then ten detailed iterations, 3 to 4 threads, about 10 minutes)
reproduces the markers at ``u_engine_0`` and none at ``u_engine_7``. The nets that join the two engines'
pins directly give shorts at those pins, which are artefacts of the trial (such nets pass through the
spine in the design).

The top reaches a 0.16 um tall M6 pin of the engine by a via from M7 inside the pin. The engines' pins
end at their outline (0.4 um long), and the M7 tracks (0.016 + 0.064 k um) fall at different depths
inside that end in the two orientations:

.. list-table::
   :header-rows: 1

   * - layout
     - R0 pin's outer end, first M7 track inside
     - R180 pin's outer end, first M7 track inside
     - routed
   * - T11 (release 1.0, engine 143.976 um wide; positions computed from its floorplan script, not read)
     - 145.080 um, 24 nm
     - 185.088 um, 16 nm
     - clean
   * - T13, T14 (engine 143.112 um wide)
     - 144.360 um, 8 nm
     - 184.368 um, 32 nm
     - markers at R180 only

In the trial the router landed its via on the track 32 nm inside the R180 pin, whose M6 enclosure
reaches 11 nm past the pin (Rect Only from x 184.357 um), or entered the pin by a planar M6 wire from
the spine; an M6 obstruction of 0.1 um across the pins' outer ends took the planar entry away but left
the via and its markers. The spine's width (40.008 um, chosen to keep both columns on the M4 and M5 grid
of 0.048 um) sets the R180 column's offset to the M7 tracks; it was not chosen for them.

Trials on ``u_engine_0`` (ten detailed iterations each; the markers named are those at its ``clk`` and
``rst_n`` pins, none appeared at ``u_engine_7`` in any trial):

.. list-table::
   :header-rows: 1

   * - trial
     - markers at the R180 pins
   * - as placed
     - Rect Only at the outer ends (planar M6 entry and its via), end-of-line keep-out at the inner end
   * - column shifted by +24 nm or -48 nm (first M7 track 8 or 16 nm inside the pin)
     - the same
   * - M6 obstruction of 0.1 um beyond the pins' outer ends
     - Rect Only from a via at the outer end (x 184.357 to 184.4 um), Metal Spacing between the pins
   * - as above with +24 nm
     - the same
   * - as above with M7 kept out of the pins' outer 0.12 um
     - the same shapes, so the via comes up from M5, whose track 12 nm inside the pin lies in the
       abstract's opening over the pin
   * - as above with M5 also kept out of the pins' outer 0.12 um
     - the same shapes, now with end-of-line markers against the obstructions: the router keeps its
       access at the pins' outer ends whatever lies there

The wires of the last trial show the two accesses. At ``u_engine_7`` (R0) the H-tree tap stays outside
the engine on M4 and M5, crosses into it on a free M6 track 0.38 um above the pin, and drops on M7 to a
via 0.22 um inside the pin. At ``u_engine_0`` (R180) it runs on M4 at y 83.34 um to x 184.38 um, 12 nm
inside the outline and through the obstructions of the trial, and stacks V4 and V5 there onto the pin's
upper edge, so the M6 enclosure of that via stands past the pin's end and edge.

So the top's router takes the same access point at the outer end of each R180 engine's ``clk`` and
``rst_n`` pins in every trial, and its shapes there break Rect Only (M6 is a rectangles-only layer in the
kit) and the spacing across the 32 nm between the two pins. What differs from the R0 engines, which it
reaches by a via from M7 well inside the pin, and from T11, which routed clean with the same pin
geometry on the older outline, was not found. Next: read the access points that pin access computes for
each engine class (R0 and R180) and the ones it computed on T11's abstract, then mend the abstract's
opening on M4 and M5 at the pins' outer ends (engine views only), the pin geometry (for example
``rst_n`` further from ``clk``, which means the engine again) or the top's access to it, proved by this
trial before the top is routed again.

The trials ran earlier forms of ``scripts/pin_trial.tcl`` (a flow step of the top, see its first
lines) on T14's ``5_1_grt.odb``; the committed form was run once with the last trial's settings and
three iterations, to check that it runs. Excerpt of T14's routing markers: ``runs/excerpts/T14_route_drc.txt``.

DRC draws on E13
----------------

``signoff run signoff/polar_engine.toml --only drc --seed N -j 3`` on E13's GDS beside the top's
routing, 7 to 8 minutes each: seeds 1 to 8 and 11 to 23 all pass with no marker beyond the rules that
stock blocks break. With S21's own draw they cover 149 of the engine's 180 windows
(``scripts/drc_window_cover.py``); seeds 9, 10 and 24 were not run again.

Not done in this pass: the top's ECO, eco-final and sign-off on the mended RTL, the block's power, the
layout checks, the hand-off, the integration notes for release 1.1 and the release run.
