Top-level flow notes
====================

The top places the eight hardened engines in two rows facing a 40 um spine, with equal north and south
bands, and keeps its own logic in the spine and the bands. These notes give the sizes behind the
floorplan and the first placed figures. They rest on the engine's placed abstract, so every timing figure
here is an estimate until the routed engine views replace it.

Outline
-------

With an engine of width ``W`` and height ``H``, a channel ``c`` and a spine ``S``:

* the engine pitch along the spine is ``P = H + c``, and ``c`` is the smallest value of at least 8 um
  that puts ``P / 2`` on the M6 grid (0.064 um), so every level-2 point of the clock tree and every engine
  clock pin lies on an M6 track;
* the die is ``2 W + S`` plus two edge margins wide and ``4 H + 3 c`` plus two bands high;
* the die centre lies on an M7 track in x and an M6 track in y, because the clock feed runs down the
  centre line on M7 and the last branches run on M6.

For the first engine outline (156.696 um by 125.856 um) this gave ``c`` = 8.032 um, ``P`` = 133.888 um,
bands of 25.024 um and a die of 363.424 um by 577.568 um. Engine corners are placed on the M6 grid in y
and on the M5 grid in x, rounded outward so the spine keeps at least 40 um (40.056 um). At R180 the M4
grid can't be met together with the M6 grid, so the east engines' M4 pins lie half a track off the top's
M4 tracks.

Engine views
------------

``make polar_engine-views`` writes the abstract and one Liberty view per corner, each corner in an
openroad session of its own, from the engine's own SDC without a driving cell on ``clk``. The top reads
the views of the routed engine after its ECO (flow variant ``eco``); CI, which stops at placement, writes
them from the placed engine (``VIEWS_SOURCE=3_place``). Each session also writes the mean clock arrival
at the engine's flops from its ``clk`` pin (``polar_engine_<corner>.insertion``), which the top's register
trees are padded to.

The abstract blocks M1 to M5 whole, with holes at the pins, and blocks M6 track by track:

* Every engine track on M6 that the engine may use is a rectangle of the track's own width (32 nm).
  The kept tracks and the tracks under the supply straps, which the abstract shows as pins, have none.
  A single rectangle across several tracks, as in run T4, counts as wide metal, and the M6 spacing
  table then asks 72 nm beside it where a top wire on a kept track has 32 nm. That gave 3,188 of the
  markers after T4's second routing iteration, and no iteration removed them.
* Each signal pin is cut out of its own layer and widened by 72 nm along the edge, so that a wire into
  the pin keeps the wide-metal spacing to the obstruction around the hole. T4's holes had the pin's own
  size and gave 801 M4 shorts with the engines and 701 between top nets at the windows.
* The layer above each pin is opened by 0.2 um for a via. Without it the router finds no access point
  on some M4 pins (DRT-0073); a margin of 0.1 um failed in an earlier pass on the pins that stand alone.
* Every wire and via of the routed engine inside a hole is kept, clipped to the hole. A shape of a
  port's own net becomes part of that pin, and any other shape is an obstruction. In the engine of run
  S3, 566 M5 wires of the neighbouring pins' nets lay inside the holes above the M4 pins, which T4's
  abstract left open to the top. An obstruction alone was not enough, because the holes of neighbouring
  pins overlap and a pin's own wire then blocked every access point of some M4 pins.

* On the pin's own layer, a port's own piece that lies wholly inside the pin rectangle is left out. T5
  ended with eight markers at the ``engine_id[1]`` pins: at the R0 engines the top entered the 120 nm
  pin on the track of such a piece, and wire and pin made an L (RECTONLY on M4).
* The hole above reaches 0.1 um deeper than the pin, and on that layer a port's own piece is a pin shape
  only within the pin's depth and at least 72 nm from the obstruction around the hole; otherwise it is
  an obstruction. At the R180 engines T5's top landed a via on an ``engine_id[1]`` piece 32 nm from the
  obstruction, and the router marked the wide-metal spacing (M5). With every such piece an obstruction,
  a pin-access trial found no access point for ``u_engine_0/engine_id[0]`` (DRT-0073), because at R180
  the engine's M5 tracks lie half a pitch off the top's and the piece's track was the pin's only one.
  With the rule above the trial had no access failure, global routing no overflow and the antenna check
  no violation (top database of T5 with the new abstract written from the engine of S4).
* The 72 nm are measured to the obstruction that is left once every hole is cut, not to the edge of the
  pin's own hole. The holes of neighbouring pins overlap, and in the abstract of T9 a wire of
  ``engine_id[1]`` cut off at the edge of the ``engine_id[2]`` hole was also drawn as an obstruction over
  its own pin shape. With the cut obstructions below, that left the top no via access to ``engine_id[1]``
  that met every rule, and T9 ended with 19 markers, all at the ``engine_id`` pins: RECTONLY on M4 at the
  R0 engines, where the top reached the pin on a planar M4 wire, and keep-out (M5) and cut spacing (V5)
  at the R180 engines. A detailed-routing trial of every net of ``u_engine_0`` and ``u_engine_7`` on the
  global route of T10 ended with 11 markers at ``engine_id[1]`` with the old rule and none at the two
  engines with the new one, and no top via within 34 nm of an engine via.

* Every cut (V3 to V5) of the engine's signal nets within 1 um of the outline is an obstruction on its
  cut layer. Without them the top landed its vias beside the engine's own vias inside the edge pins, and
  sign-off S7 found 13 V4 and 36 V5 spacing markers (33 nm) along the spine-facing edges in the windows it
  checked.

The shapes are read from the engine's routed database in the same session
(``flow/lib/abstract_pins.tcl``). Many pieces belong to port nets, so the router reports that many pins
have more than one polygon (DRT-6000); the engine connects them.

Engine clock and reset pins
---------------------------

Each engine's ``clk`` and ``rst_n`` pins are M6 rectangles 0.4 um long and 0.16 um tall at the
spine-facing edge, 32 nm apart. M6 takes rectangles only, so the top may reach such a pin only by a via
whose M6 enclosure lies inside it: a 32 nm wire that enters on M6, or a via from M5 at the pin's end,
makes an L or a T with the pin. The top's M7 supply straps are 0.544 um wide on a 2.16 um pitch. On the
engine outline of release 1.1 (143.112 um wide) a VSS strap at the R180 column (x 184.248 to 184.792
um) covers the whole length of the pins (x 184.368 to 184.768 um), while at the R0 column a strap covers
only their outer 72 nm. T13 and T14 ended detailed routing with 24 or 25 markers, all at the R180
engines' ``clk`` and ``rst_n`` pins (Rect Only where the router entered on M6 or stacked vias from M4 at
the pins' outer end, end-of-line keep-out at their inner end, and spacing between the two pins), while
the router reached the R0 engines' pins from a free M6 track over the engine and an M7 drop inside the
pin. On release 1.0's outline the strap left the R180 pins' outer 240 nm free (T11, clean).

After global routing, ``flow/pdcch_decoder/engine_pins.tcl`` (sourced by the global-route hook, in the
base flow and in every routing round of the ECO) therefore

* opens each M7 supply strap that covers the middle of an engine's pins, over the pins and 0.6 um beyond
  them, with its V6 and V7 vias there (at ``u_engine_0`` one V7 array of 0.544 by 2 um; the strap stays fed
  along the rest of its length);
* keeps M6 out of 0.1 um beyond the pins' outer end and M5 out of 0.1 um on either side of it;
* adds M6 and M7 guides over the pins' routing cells, one cell toward the spine and one row above and
  below, so that detailed routing may leave the global route's M6 approach.

In the pin trial on T14's global route (``scripts/pin_trial.tcl`` with ``TRIAL_PIN_ACCESS=1``, ten
iterations) the router then reaches both R180 pins from free M6 tracks 0.22 um above ``clk`` and 0.16 um
below ``rst_n`` (edge to edge) with an M7 drop to a via 32 nm inside the pin, and no marker is left at either engine's
pins; the only markers are the trial's own shorts between nets that join the two engines directly. M5,
M6 and M7 obstructions and column shifts of +24 and -48 nm, without the strap opened, had left the
markers as they were (runs/twelfth_pass.rst).

Constraints
-----------

The top's SDC follows the engine's in its mode selection. Besides the port budgets, it carries these
exceptions, each with its reason in the file:

* ``scan_mode`` at 0 in func, which removes the reset synchronizers' test bypass and, through the test
  gates, holds every scan enable, chain input and scan output constant;
* ``set_max_delay`` of 1 ns without clock latency from both resets, with their hold check removed.

The flow adds one exception of its own after the clock tree, which sign-off does not read. With both
corners loaded, OpenSTA gives the AXI clock the slow corner's latency up to its clock gate at the fast
corner too, so the repair saw hold misses of about 400 ps into the AXI registers that a single-corner
analysis does not show. The flow therefore removes hold checks to and from ``axi_clk`` in its own
constraints, and hold on AXI paths is judged by sign-off, one corner at a time.

The scan test gates leave ``scan_enable`` constant in func, so the resizer would not buffer its 5,400
loads. The placement repair runs ``repair_design`` once with ``scan_mode`` free for that reason.

Power grid
----------

The top's grid (``flow/pdcch_decoder/pdn.tcl``) feeds the engines' M6 supply pins from M7 straps, and
M7 from an M8 and M9 mesh under the bumps (40 um per rail, VSS's 20 um from VDD's in both directions,
``scripts/power_sources.py``). The engines draw 387 of the 395 mW, and sign-off's solver ties each engine
to the middle of each of its M6 pins, so the drop at an engine is set by the V6 arrays and M7 straps near
its centre line and by the spreading in M8 and M9. The deck holds M7 to 0.608 um and the LEF holds M8 and
M9 to 2 um, so the straps are made denser rather than wider. Signals use 2% of M7, so half of M7 can go
to supply.

We compared grids at floorplan with the engines' sign-off power and the bumps as sources (PDNSim, sign-off's
sheet resistances):

.. list-table::
   :header-rows: 1

   * - M7 straps (width, pitch per pair)
     - M8 and M9 straps (width, pitch per pair)
     - drop VDD
     - drop VSS
   * - 0.544 um, 10.8 um
     - 1.6 um, 40 um
     - 7.22%
     - 8.05%
   * - 0.544 um, 10.8 um
     - 2 um, 8 um
     - 3.39%
     - 3.51%
   * - 0.544 um, 5.4 um
     - 2 um, 8 um
     - 2.31%
     - 1.93%
   * - 0.544 um, 4.32 um
     - 2 um, 8 um
     - 2.24%
     - 2.19%
   * - 0.544 um, 2.16 um
     - 2 um, 8 um
     - 1.66%
     - 1.93%

The last row is the grid (limit 2.5%). With M8 and M9 taken as ideal it reads 0.57% and 0.79%, so the rest
of the drop is in the mesh's spreading from single-strap bump feeds. On T9's placed database with the
workload's cell powers of S7 it reads the same 1.66% and 1.93%.

Clock tree
----------

``flow/pdcch_decoder/clock.tcl`` builds the trunk before the tree builder (``flow/lib/htree.tcl``):

* a feed from the clock pin at the north edge down the centre line, one SLVT BUFx12f every 70 um or less;
* the root at the die centre, and level 1 north and south by one engine pitch, with a repeater halfway;
* level 2 by half a pitch to the four engine centre lines;
* at each level-2 point a tap buffer (SLVT BUFx12f) for the west and east engines, one row above, and
  three roots (LVT BUFx12f) for the top's own sinks below it: one for flops, one for clock gates whose
  branch has under 32 flops, and one for the gates of wider branches (the AXI clock and the DCI FIFO).

Every other sink moves to the root of its kind nearest in y, and the tree builder runs only on the root
nets and the gated nets behind them (``-clk_nets``), with LVT buffers. A gate root that gets no sink stays
on its level-2 net as a load, so the four level-2 nets and the taps stay matched. With one register root
per point, the builder left every clock gate at a leaf of a full-depth tree, and the gate's own branch
came on top of it: in T8 the AXI registers arrived at 509 to 520 ps against 319 ps for the nine flops
on the centre root, a skew of 202 ps over both levels.

After the tree, ``flow/pdcch_decoder/post_cts.tcl`` balances the top's flops to the engines' mean flop
arrival (tap arrival plus the engine's own insertion, late, at SS), branch by branch. Each round finds
the branches whose mean is early by half a stage or more and puts buffer stages on each, as high in the
tree as its latest flop allows within 25 ps past the target, so a shallow tree gets its stages at the
root and a gated branch below its gate. A branch takes one stage until its own stage delay has been
measured, because stages differ with driver and load. On T9's placed database this gave, at SS on
placement parasitics, a skew of 37.3 ps over both levels (205.1 ps with uniform padding at the four
register roots), insertion 560.8 ps and a tap spread of 0.3 ps, with 59 balance buffers and no
port-skew buffer (123 before).

Sign-off holds every register on a port path within 30 ps of its clock's mean at every corner. At
global route of T4 the LLR valid register arrived 119 ps early at SS, and LLR data and request registers
up to 44 ps early, because the tree builder put them on short branches near the north edge. After the
padding, ``flow/lib/port_skew.tcl`` finds the registers that capture from an input or launch to an
output (scan ports left out), measures them with the sign-off library's own latency procedure, and puts
a BUFx2 in front of every group on one leaf net that is more than 12 ps early, one stage a round. A
group holds the registers within 20 um (Manhattan) of its first one: in T5 one buffer drove three
registers 52 um apart, and sign-off read 61.9 ps of clock transition at one of them at TT (limit 60).
The SDC is then read again, so the port budgets count from the padded arrival.

The first tree (run T3, on the routed engine's views before its ECO) had these figures at SS:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - target
     - measured
   * - arrival at the eight taps (ps)
     - 250 (plan)
     - 324.6
   * - spread of the tap arrivals (ps)
     - 15
     - 0.3
   * - engines' mean flop arrival (ps)
     - 595
     - 537
   * - top's mean flop arrival after one padding stage (ps)
     -
     - 543

An earlier trial with RVT trunk buffers every 100 um and no repeater gave 486 ps at the taps and 717 ps
at the engines' flops, so the trunk was changed to SLVT with shorter stages.

Routing
-------

Detailed routing of T4 did not converge (17,431, 7,340 and 6,559 markers after three iterations). Its
markers after two iterations pointed at the engine abstract: 3,188 M6 spacing markers against the M6
strips and about 1,500 M4 shorts at the pin windows. With the abstract described under Engine views,
global routing of T5 had no overflow (M3 at 21%, M6 at 0.7%) and setup slack +4.2 ps, and detailed
routing went from 12,597 markers after the first iteration to 2,054, 1,453 and 136, at 16 to 24 minutes
an iteration for the first three on 8 threads and 21 GB. T5 ended with 12 markers at the ``engine_id[1]``
pins, which the pin-piece rules under Engine views remove. T6, with those rules, ended with no marker
after 55 iterations (75 minutes, 22.7 GB).

The global router gives the trunk's feed, root and level-1 nets the lowest vertical layer of the clock
range (M5, 24 nm wide), because that needs the fewest vias. On M5 in the spine the routed trunk sees
whatever signal wires lie beside it, and the halves differ. In T9 the south level-1 net and its
repeater net carry 8.4 and 6.1 fF of coupling, the north ones 0.1 fF, and the taps spread 15.8 ps at SS
on OpenRCX parasitics (234.2 to 249.9 ps). Global routing times every wire of a layer with the same
resistance and capacitance, so it sees 1.2 ps. Both grids put a VSS strap on the centre line, so no
trunk wire can run on the centre track of M7.

After global routing, ``flow/pdcch_decoder/global_route.tcl`` replaces the guides of the clock input,
feed, root and level-1 nets with a via stack at each pin, an M6 stub and an M7 run in a gap between the
supply straps. The feed takes the gap east of the centre line and the rest of the trunk the gap west of
it, so the strap between them keeps the feed off the north half's level-1 net (T7: 5.6 fF between
them on neighbouring M5 tracks). The ECO's routing round writes these guides again, and the detailed
route's log lists the trunk's wire per layer. In a trial, the trunk nets of T9 were routed alone with
these guides (97% of their wire on M7) and put into T9's routed database in place of the M5 wires:

.. list-table::
   :header-rows: 1

   * - trunk
     - south level-1 net
     - north level-1 net
     - tap arrivals at SS
     - spread
   * - M5 (T9 as routed)
     - 18.3 fF, 2.77 kOhm
     - 11.3 fF, 2.60 kOhm
     - 234.2 to 249.9 ps
     - 15.8 ps
   * - M7 (trial)
     - 19.0 fF, 1.85 kOhm
     - 15.9 fF, 1.85 kOhm
     - 246.4 to 251.2 ps
     - 4.8 ps

The rest of the spread comes from the M6 wires that cross the south half under the trunk (25 against
1 in the north). Between the straps the M7 trunk has about 45% more capacitance per micron than on M5,
which takes up its lower resistance, so the taps arrive no earlier. The trial left 7 overlaps with T9's
wires at the via stacks and was not checked for DRC.

ECO
---

The top's last repairs run on the routed database in six rounds of ``flow/lib/eco.tcl``, each with one
corner and one mode, against sign-off's own constraints (``make pdcch_decoder-eco``, flow variant
``eco``). Every round bars the flow's barred cells (``ECO_DONT_USE``); without that the repairs of T7
took the weak HB1xp67 (303 of them) and sign-off read -272.5 ps of setup and 37.5 fF on a 23 fF limit.

#. SS, func, on wires estimated from placement (``ECO_ESTIMATE``): a buffer at each output port that
   meets logic directly (the scan outputs), and transition repair at 300 ps (sign-off's limit is 320).
   A round on the extracted parasitics times the wires it makes with none: in T7 the scan outputs'
   new buffers, 480 um from their drivers, read 1.42 ns at sign-off. The estimator refuses to mix its
   estimates with read SPEF (EST-0104), so this round has no SPEF;
#. SS, scan shift, on estimates: transition. The scan outputs are constant in func, so the wires from
   their drivers to the port buffers were not repaired in the round before (T8: 1.2 ns at 8 of them);
#. SS, func: transition, setup and hold on the extracted parasitics;
#. SS, scan shift: hold, with ``scan_en`` left free, because OpenSTA in the flow drops the scan flops'
   D-pin checks once SE is held at 1 and sign-off times them;
#. FF, func: transition and hold;
#. FF, scan shift: hold, with ``scan_en`` free; then every signal net is routed again (below), and
   nets that share an instance's name are renamed.

In each round the cells that no edit made or resized are locked while the new ones are legalized
(``ECO_LOCK``), so that only new and resized cells move; the top's rounds repair setup to a margin of
15 ps (the flow's own is 5) and hold to 20 ps (T8 lost 12 ps of hold on an input path in the last
routing), because the router's first iteration routes every net of the die again,
not only the listed ones (run T6 ECO: 13,580 markers after it, against 12,491 in T6's own first
iteration), so the final wires are not the base's. The last round takes every signal net's wires away
and keeps the guides (``ECO_REROUTE_ALL``): routed with the other nets' wires kept (T7's first try), the
router stopped in its third iteration with DRT-1231, a scan flop's SE pin without an access point, on
the scan-enable tree that no edit had touched. The rounds that do not route hand the next one their
database and their list of nets to route again.
One corner a session, because with both loaded the AXI clock takes the slow corner's latency at the
fast one; one mode a session, because each mode is its own SDC. Sign-off, the hand-off views and the
layout checks read this variant.

eco-final
---------

Rounds on the ECO's routed database and its extracted parasitics route only the nets they touch (``make
pdcch_decoder-eco-final``, flow variant ``final``), since routing every net again moves the tree's
arrivals:

#. SS, func: transition, without routing;
#. FF, scan shift: hold with ``scan_en`` free, then the touched nets are routed;
#. SS, func: setup to the 15 ps margin by sizing alone (``ECO_SKIP_BUFFERING``, ``ECO_SKIP_CLONING``,
   ``ECO_SKIP_PIN_SWAP``), then the touched nets are routed (``make pdcch_decoder-final-setup``).
   Sizing keeps every net and its extracted wires. Rebuffering needs each net's global route: on a
   build from the committed files at daf78c5 it stopped this round with RSZ-0074 at the QN net of a
   flop of the LLR return queue, whose route did not reach one of its pins. A net that a buffer, a
   clone or a pin swap makes or changes is timed without wires, and in T16's round a swap read 28 ps
   of gain that the routed result did not have;
#. the reconnect step (``make pdcch_decoder-final-reconnect``): the NAND2 ``_32030_`` of the candidate
   enumerator takes its input from ``place8946`` instead of the 63-load buffer ``place8932`` behind it,
   whose wire to it cost 86 ps at SS. The setup round could only size this path, and after two pin swaps it
   reported the path as met while the routed result read -15.3 ps (run T16); the swapped nets were
   most likely timed without their wires. The step stops with FLW-976 unless only buffers lie between the two nets.

A routing round that stops with DRT-1231 is run again from its source database, up to three times, with
the nets around the cells that the router named routed again too. Each routing round also routes again
every net with a wire along a pin shape across a gcell boundary, except in the reconnect step's first
try. The flow's own final report loads every corner in one session and is not used for the top's timing.
On T16 it reads -14.67 ps at SS on a path launched by the AXI clock, which sign-off and a session with
the slow corner alone time as met; the cause was not traced.

Open points
-----------

The open points of the top's flow, with their figures, are listed in the README's status section.
