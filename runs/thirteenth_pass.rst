Thirteenth pass: the engines' clock and reset pins, and the top of release 1.1 (T15)
===================================================================================

T13 and T14 ended detailed routing with 24 or 25 markers at the ``clk`` and ``rst_n`` pins of the four
engines at R180 (runs/twelfth_pass.rst). This pass finds the cause, mends the top's access to those
pins, and routes T14's database again through the ECO as T15.

Cause
-----

The access points that pin access computes on T14's global route (read from the database after
``pin_access`` in a session that keeps only ``u_engine_0``, ``u_engine_7`` and the drivers of their
``clk`` and ``rst_n``) are alike in both orientations: on the M6 tracks inside each pin, at the M7
tracks from 32 nm (R180) or 88 nm (R0) inside the pin's outer end. The difference lies above the pins.
The top's M7 supply straps are 0.544 um wide on a 2.16 um pitch, and at T14's engine columns they lie:

.. list-table::
   :header-rows: 1

   * - column
     - pins (x, um)
     - M7 strap over them (x, um)
     - pin length left free on M7
   * - R0 (``u_engine_4`` to ``u_engine_7``)
     - 143.960 to 144.360
     - VDD 144.288 to 144.832
     - inner 328 nm
   * - R180 (``u_engine_0`` to ``u_engine_3``)
     - 184.368 to 184.768
     - VSS 184.248 to 184.792
     - none

So no M7 wire can reach an R180 engine's pins from above, and the router reached them on M6 from the
spine or by a V4 and V5 stack at the outer end, whose shapes make an L or a T with the pin (M6 takes
rectangles only). The trials of the twelfth pass moved the column by +24 and -48 nm, which left the
strap over the whole pin, and put obstructions around the pins' ends, which took away the router's
other entries without giving it one from above. On release 1.0's outline (T11) the strap over the R180
pins left their outer 240 nm free.

Mend
----

``flow/pdcch_decoder/engine_pins.tcl`` (d351fff), sourced by the top's global-route hook in the base flow
and in every routing round of the ECO, opens each M7 strap that covers the middle of an engine's pins
over the pins and 0.6 um beyond them (with its vias to M7 there), keeps M6 out of 0.1 um beyond the
pins' outer end and M5 out of 0.1 um on either side of it, and adds M6 and M7 guides around the pins.
The design plan's power grid and the top's flow notes describe it.

Pin trial on T14's ``5_1_grt.odb`` (``scripts/pin_trial.tcl`` with ``TRIAL_PIN_ACCESS=1`` and
``TRIAL_ITER=10``, 4 threads, 7.5 minutes): the VSS strap at ``u_engine_0`` is opened over y 82.408 to
83.960 um, and the router reaches ``clk`` from a free M6 track 0.22 um above it and ``rst_n`` from one
0.16 um below it, each with an M7 drop to a via at x 184.400 um, 32 nm inside the pin (the via's M6
enclosure ends 5 nm inside the pin's end). No marker is left at the pins of either engine; the six left
are the trial's own shorts between nets that join the two engines directly, as in every earlier trial.
With the M6 and M7 guides and the obstructions but the strap left whole, the markers stayed as before
(22 in all), and so did they with obstructions on M6 and M7 added to the engine's own abstract over the
pins' outer 0.048 or 0.1 um.

T15: T14 routed again through the ECO
-------------------------------------

``make NUM_CORES=8 pdcch_decoder-eco`` and then ``pdcch_decoder-eco-final`` at d351fff, on T14's base
database (synthesis to finish at 59b289b; the base flow's inputs have not changed since, except the
global-route hook, which T14's base ran without). The ECO's last round routes every net again, and the
hook runs before it.

* ECO rounds 0 to 3 (15:49 to 15:53): 445 and 30 buffers for transition at SS in both modes; the setup
  round at SS reached +10.7 ps in the flow (with its 15 ps margin: 9 resizes, a clone, 3 pin swaps, 9
  buffers for transition), then 61 hold buffers at SS in scan shift and 92 at FF in func.
* Last round (15:53 to 17:31): 1,967 hold buffers at FF in scan shift with 20 ps of margin, and every
  net routed again (36,264). Before routing, the new step opened the VSS strap at the four R180 engines
  (x 184.248 to 184.792 um, over y 82.408 to 83.960, 205.288 to 206.840, 328.168 to 329.720 and
  451.048 to 452.600 um) and added 32 guides at eight engines. Markers after each iteration: 13,262,
  2,185, 1,569, 87, 5, 3, 3 and 0 (95 minutes, 8 threads, peak 29.8 GB).
* eco-final (``make NUM_CORES=8 pdcch_decoder-eco-final``): 10 buffers for transition at SS in func, then
  90 hold buffers at FF in scan shift. The first try (17:38) stopped 12 seconds into detailed routing
  with DRT-1231 at the SE pin of ``u_cce_demapper.address_base[2]``, a scan flop that no round had
  touched. The routing round of eco-final now takes a clear list and up to three tries, as the
  engine's ECO does; its second run (17:51 to 19:29) needed no second try: 1,530 nets routed again,
  markers 5,411, 1,432, 1,333, 43, 10, 6, 6 and 0 (87 minutes).
* Layout checks on the final databases (``make -k check-floorplan check-slvt_share
  check-hold_buffer_share``): all pass. The top: engines centred and at their orientations, channels
  10.08 um, 5,425 scan flops on two chains of 2,712 and 2,713; SLVT 8.8% of its 36,013 cells; hold
  buffers 4.71% of its cell area (3,328 buffers). The engine (E13, unchanged): utilization 53.3%, SLVT
  11.4%, hold buffers 3.29%.

DRC draws on E13
----------------

``signoff run signoff/polar_engine.toml --only drc --seed N -j 3`` on E13's GDS beside T15's routing, two
at a time, 7 to 8 minutes each: seeds 24 to 31 all pass with no marker beyond the rules that stock blocks
break. With S21's draw and seeds 1 to 8 and 11 to 23 they cover 156 of the engine's 180 windows
(``scripts/drc_window_cover.py``; 149 before these eight).

S23: sign-off of T15
--------------------

``make pdcch_decoder-signoff NUM_CORES=14`` on T15's final database (d351fff; 19:32 to 20:11, drc
35 minutes of it). **SIGNOFF FAIL pdcch_decoder**: 28 checks pass, ``slack`` fails, and frozen,
antenna, rebuilt, faults and record do not apply. Excerpt: ``runs/excerpts/pdcch_decoder_signoff_S23.txt``.

* ``slack``: setup -23.8 ps at SS in func, 5 of 13,753 endpoints (-40.4 ps in all), all in the
  candidate enumerator (``state[1]``, ``state[5]``, ``candidate[1]`` and ``candidate[2]`` from
  ``carrier[0]``, ``group_spacing[3]`` from ``carrier[1]``); the worst runs through a 63-load placement
  buffer and a NAND2 of 183 ps; every other mode and corner meets (hold +8.4 ps at FF, +38.4 ps at SS; setup +130.2
  ps at TT, +193.5 ps at FF, +3.9 ns in scan shift).
* ``drc``: no marker on the 357 of the die's 1,782 windows that its draw checked (852,524 markers in the
  19 rules that stock blocks break); ``routing``: 0 router violations, 387,155 um of wire.
* ``power``: 184.62 mW at SS on the workload run (the design plan's target 220 mW; release 1.0: 395.5 mW),
  of which the eight engines' macros 176.26 mW at their own 22.03 mW each; ``ir``: 0.82% on VDD and
  0.80% on VSS (release 1.0: 1.65% and 1.92%) with the VSS strap opened at the four east engines.
* ``clocks``: latency 504 ps, skew 36.9 ps, port skew 20.1 ps, clock slew 30.1 ps.
* Die 328.76 by 535.448 um (176,034 um2), 36,013 placed cells, 30,070 synthesized; bench, coverage
  (99.68% of lines, 99.27% of branches), mutants (29 of 30, 19 of 20), gatesim, lvs, equiv and rtl pass.

The figures it wrote to ``runs/signoff.csv`` were not kept: that file holds the figures of the run that
signs a release, and S23 does not.

The setup round
---------------

T15's ECO repaired setup in its first routing-free rounds (+10.7 ps in the flow) and then routed every
net again with 1,967 hold buffers, and no later round repaired setup. The flow's own timing on T15's
final database, read with its extracted parasitics at SS in func, gives the same -23.789 ps as S23.
eco-final therefore ends with a setup round at SS in func on the routed and extracted result
(``make pdcch_decoder-final-setup``, part of the eco-final rule from 09619e7), which routes only the
nets it touches. Its first run on T15 (from 19:47, 8 threads) resized two cells and swapped pins on
two, to +15.5 ps in the flow before routing, and routed its 401 touched nets: 2,798, 813 and 745
markers after iterations 0 to 2 (the first 40 minutes beside S23's drc). It was stopped at 20:55 in
iteration 3, before it wrote a database, to close the pass; T15's final database (the one S23 read) is
unchanged. The round is to be run again (``make NUM_CORES=8 pdcch_decoder-final-setup``, then the flow's
``do-6_report do-gds`` for variant ``final`` as in the eco-final rule) and the top signed off after it.

Not done in this pass: the setup round's result, a passing sign-off of the top, the layout checks on
sign-off's outputs, the hand-off, the integration notes for release 1.1 and the release run.
