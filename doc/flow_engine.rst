Physical flow notes
===================

The engine and the top are built by OpenROAD-flow-scripts on ASAP7, driven from the project Makefile.
Each block has its own settings in ``flow/<block>/config.mk`` and its own floorplan and power grid
scripts; the procedures that both blocks use are in ``flow/lib``. These notes derive the sizes that the
scripts use and record what the placed engine gives.

Running the flow
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make polar_engine-place``
     - synthesis, floorplan, scan swap, power grid, global placement, scan stitch, detailed placement
   * - ``make polar_engine-report``
     - setup and hold slack, cell count, area, utilization and SLVT share of the placed engine
   * - ``make polar_engine-check``
     - floorplan and scan targets of the placed engine (``scripts/check_floorplan.py``)
   * - ``make polar_engine-early``
     - sign-off's early run on the placed engine
   * - ``make polar_engine-views``
     - abstract and timing views of the engine, one corner per session
   * - ``make polar_engine-cts``, ``-route``, ``-final``
     - clock tree with timing repair, global and detailed routing, fill, final report and GDS
   * - ``make polar_engine-eco``
     - the ECO on the routed engine, with its own final report and GDS (flow variant ``eco``)
   * - ``make pdcch_decoder-place``, ``-cts``, ``-route``, ``-final``
     - the same stages for the top, with the engines as hardened macros
   * - ``make handoff``
     - the top's GDS, abstract, netlist, SPEF, SDC and Liberty at each corner, in ``build/handoff``
   * - ``make signoff``
     - both levels to GDS, sign-off at each level in every mode (engine first), then the project's
       layout checks

Every stage writes its database under ``build/<block>/results/asap7/<block>/base``, so a run restarts
from the stage that changed. Runs use at most 8 threads (``NUM_CORES``).

Synthesis
---------

We synthesize at the slow corner (``CORNER = WC``) with RVT first, then LVT and SLVT, so flops and clock
buffers are RVT. The stock adder map is left out and Yosys runs without its own ABC pass
(``SYNTH_ARGS = -noabc``), which gives faster arithmetic at this size. The decoder tables are ROMs and
map to logic, so the memory limit is raised to 8,192 bits. The RTL is read through slang.

Register arrays are mapped to flops word by word as soon as the RTL is read
(``flow/lib/synth_canonicalize.tcl``, ``memory -nowiden``), before synthesis can merge their words into
wider ones. The gated engine of release 1.1 (E10) was synthesized without this step, and several arrays
came out merged: the four CRC payload words of 140 bits as one word of 560, so that word 1, bit 0 was
named ``u_crc_check.payload[0][140]``. Sign-off pairs the netlist's registers with the RTL's by name, and
on E10 (run S17) it found 614 registers of the RTL without a partner and reported 2,732 next states as
differing. A trial synthesis with the step names every payload flop by its word again and leaves no flop
without a name.

The platform maps every flop to DFFHQx4, which has no scan twin, so ``DFFHQx4`` is added to
``DONT_USE_CELLS``. The platform overwrites that variable in its own configuration, so the Makefile
passes it on make's command line.

Scan
----

``scan_swap`` replaces every DFFHQN flop with the SDFH of the same drive and Vt after the floorplan. SDFH
has QN only, so the chains invert at every stage. SE is tied to ``scan_en``; SI is tied to the flop's own
QN until stitching, so the placer sees no false connectivity. Any other flop stops the flow.

``scan_stitch`` runs after global placement. The flops are split by count across the port edge into the
block's chains (two per engine, ``scan_in[1:0]`` to ``scan_out[1:0]``; two for the top,
``scan_in[17:16]`` to ``scan_out[17:16]``), so the chains differ by at most one flop. Each chain sweeps
out from the port edge in 8 um columns on one half of its region and back on the other half, so it
starts and ends near its ports. A chain never ends on a synchronizer's first stage; the patterns are in
the block's ``setup.tcl``. The scan outputs, tied low in the RTL, are reconnected and the idle tie cells
removed.

Engine floorplan
----------------

Outline
~~~~~~~

The outline is sized for 53% utilization (cells, taps and macros over the core). Release 1.1 removes
about 2,500 hold muxes and adds 68 clock gates, so the outline was first derived again from the gated
engine's placement (run E10), for 52% at placement:

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - item (um2)
     - release 1.0
     - release 1.1
   * - synthesized cells
     - 7,910 (55,364 cells)
     - 7,348 (49,416 cells)
   * - cells, taps and register files after scan swap and placement repair
     - 8,459
     - 7,803
   * - core at 52% at placement
     - 16,090
     - 15,006

With a core of 136.836 um by 109.62 um (die 139.032 um by 111.904 um), E10 ended at 55.5% of its core
after the clock tree, hold repair and ECO (about 3,400 hold buffers), against 53.8% for release 1.0. The
cells, taps and register files of E10's final database cover 8,325 um2, and the outline is sized again
from that figure for 53.5%: a core of about 15,560 um2. The clock pin sits at the midpoint of the east
edge and ``rst_n`` three M6 tracks above it, and both must stay 32 nm clear of the M6 strap pairs, which
start at the first track of the form 3 m + 1 at least 2 um above the core and repeat every 84 tracks. At
an aspect ratio of 1.25 the core would have 413 rows, which puts the clock pin under a strap (FLW-0921 in
E12's first floorplan), and 411 rows put ``rst_n`` under one. The core therefore takes 409 rows and is
wider: 140.94 um (2,610 sites) by 110.43 um (409 rows), 15,564 um2; release 1.0 had 141.804 um by 113.4 um.
The die adds a ring of at least 1.08 um and is snapped so that both orientations of the engine stay on
the top's tracks:

* the width is 0.024 + 0.048 k um, so the M5 pins of an engine at R180 fall on M5 tracks;
* the height is 0.032 + 0.128 n um, so the midpoint of the east edge is an M6 track and the kept M6
  tracks line up at R0 and R180.

This gives a die of 143.112 um by 112.8 um (16,143 um2; E10: 139.032 um by 111.904 um; release 1.0:
143.976 um by 115.744 um). The clock pin is at y = 56.4 um, track 881, and ``rst_n`` on track 884, 5 and
2 tracks below the nearest strap's centre track 889.

Macros
~~~~~~

The five register files stand in two rows at the west end: two path memories and the channel buffer
along the north edge, two path memories along the south edge. The channel buffer ends the north row, so
it is the macro nearest the LLR pins. All macros are placed at MY, so their pins (all on the left edge in
the LEF, on M4) face east into the logic and stay on horizontal tracks; their y is a multiple of the M4
pitch. Each macro has a 10 um pin channel on its east side, a hard placement blockage on the site grid,
where the pins escape on M4 and M5. Rows are cut at the macros (1 um halo) and at the channels, and row
pieces under 14 um are removed, since they would get no tap.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - ports
     - edge
     - layer
     - place
   * - ``clk``
     - east
     - M6
     - exact midpoint, 0.16 um tall
   * - ``rst_n``
     - east
     - M6
     - three tracks above ``clk``
   * - ``llr_*``
     - east
     - M4
     - north half, nearest the channel buffer
   * - ``dispatch_*``, ``engine_id``
     - east
     - M4
     - south half
   * - ``scan_*``
     - east
     - M4
     - south end
   * - ``chain_in_*``
     - north
     - M5
     - 20 um span ending 4 um from the east end
   * - ``chain_out_*``
     - south
     - M5
     - as ``chain_in_*``

M4 pins are 0.12 um tall and at least four tracks apart. At R180 the top's M4 tracks miss the pin
centres by 8 nm, because no engine height keeps both the M4 and the M6 grids, and the taller pins still
hold a whole top track.

M6 sharing and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 follow-pins, M5 straps (0.12 um, 5.4 um pitch) and M6 straps, with the supply
pins on M6. The register files' supply pins are M4 bars across their width. With the core straps alone,
one M5 strap of each net crossed a path memory, and sign-off read 1.56% of static drop there (run S3,
limit 0.5%). The register files now have a grid of their own: pairs of 0.216 um M5 straps every 1.08 um
over each macro, connected to the M4 bars below and to the core M6 straps above. M6 straps are
0.288 um wide, centred on tracks, in VDD and VSS pairs six tracks apart every 84 tracks (5.376 um). A
strap blocks five tracks, so the pair takes ten tracks of 84.

After the grid, every third M6 track (track index divisible by three) that is clear of a strap and of an
M6 pin is blocked to engine routing over the whole outline, and the top routes on these tracks. The
abstract blocks every other M6 track with a rectangle of the track's own width (see the top's flow
notes, Engine views). A kept track next to a strap is too close to it for the wide-metal spacing of
72 nm, so the top's router leaves it unused. Of the 56 engine tracks per strap pitch, the straps take six,
which leaves 89% of the tracks that the top does not keep (the limit is 60%).

Constraints
-----------

``constraints/polar_engine.sdc`` and ``constraints/pdcch_decoder.sdc`` hold both modes; the mode comes
from ``SIGNOFF_SDC_MODE`` and defaults to ``func``. Times are in ps and loads in fF. Port budgets count
from the mean clock arrival at the registers (``at_mean_arrival``), so after the clock tree the files are
read again with ``::clock_tree_built`` set. The engine's port budgets start at 50% in and out of the core
clock, as the ``input_share`` and ``output_share`` figures at the top of its file.

Engine clock tree
-----------------

The tree builder runs with LVT buffers (BUFx4, BUFx8, BUFx12f), with the clock wires estimated on M5.
In release 1.1 it builds below the engine's 58 register-group gates as well, and balances each gate's
branch against the free flops by its own estimate of the branch's delay.
``flow/polar_engine/pre_cts.tcl`` takes the ten register-file gates off the clock net first, so that the
tree balances the flops and the register-group gates alone. ``flow/polar_engine/post_cts.tcl`` then puts
each register-file gate with an LVT BUFx4 beside its macro pin, and joins the gate to the tree net,
within 80 um, that brings the pin nearest to 40 ps ahead of the free flops' mean
(``flow/lib/macro_clock.tcl``). The early branches, gated or free, then get buffer stages up to the free
flops' mean, as the top's register trees do, as high in the tree as each branch's latest flop allows
within 10 ps. Setup and hold are repaired on the built tree, with margins of 20 ps and 10 ps.

The first gated tree, with branches of up to 256 flops, put the free flops at 359 ps and the gated ones
at 285 to 351 ps, and hold repair took 3,460 buffers. With the branches split to about 64 flops (run E10),
the builder left the gated flops at 273 to 334 ps against the free flops' mean of 324 ps. 44 balance
buffers brought every flop to 309 to 338 ps (mean 323 ps, at SS on placement parasitics), the
register-file pins came 4 to 27 ps ahead of the mean, setup was met, and hold repair added 2,810 buffers
(2.5% of the cell area). The worst hold endpoints before repair were scan inputs and the data inputs
of port registers (-53 ps at ``dispatch_cinit_q[0]/SI``); how the buffers split between the two was not
counted.

Release 1.0 figures follow.

On the first tree (run E6) the flops' mean arrival was 271 ps at SS with placement parasitics, the
register files' clock pins arrived 7 to 25 ps ahead of it, and hold repair added 1,282 buffers. Taps from
the lower tree levels came out later than the flops, because the register files stand at the die's north
and south edges, far from those levels. Hold repair took about the same number of buffers with the
register files 40 ps late as with them 7 to 25 ps early, so most hold buffers serve the port registers
rather than the register files. From the routed database the mean insertion is 213 ps at SS, 160 ps at
TT and 130 ps at FF. On sign-off's parasitics of the signed-off engine (run S8) the register files' clock
pins arrive between 5.9 ps after and 20.7 ps before the flops' mean of 248.1 ps at SS
(``make report-register_file_lead``). As in run E6, the tree nets early enough for the planned 40 ps lie far
from the register files at the north and south edges, and the plan takes the built figure.

Routing and ECO
---------------

Global routing had no overflow (M2 at 50% and M3 at 39% of their capacity), and detailed routing ended
with no violation after 20 iterations. The first sign-off run on the routed engine (S1) left setup at
-5.5 ps on six ``scan_en`` paths, 53 pins of one 106-load net over the 320 ps slew limit, and
``scan_out[0]`` without a port buffer, because its port was still tied when the ports were buffered.
The flow now repairs with 20 ps of setup margin and 20% slew and capacitance margin, and the scan stitch
buffers a chain end that meets its port directly.

``flow/lib/eco.tcl`` repairs the last violations on the routed database: a buffer at each output port
that meets logic directly, ``repair_design``, setup and hold repair, then the nets whose pins changed,
moved or were resized, and the nets of every cell within 1 um of a changed cell, lose their wires and
are routed again (``global_route -start_incremental`` and ``-end_incremental``, then
``detailed_route``). The result is the flow variant ``eco``, from which the final report, the GDS and the
views are written (``make polar_engine-eco``). From release 1.1 the repairs take the top's cell options:
the flow's barred cells stay barred (release 1.0's ECO used 31 HB4xp67 hold buffers), only new and
resized cells are legalized, and transition is held to 300 ps. Setup is repaired by sizing and pin swaps
alone (``ECO_SKIP_BUFFERING``), because on E10 the first setup move stopped with RSZ-0074 on a scan-enable
fanout net whose global route reached 1 of its 83 pins; sizing alone brought that trial to +20 ps.

The ECO's detailed routing can stop with DRT-1231 on a pin that no edit touched (a flop's SE pin on S1,
``u_chain_stage.entries[5][1]/SI`` on E8), and a second ``detailed_route`` in the same session did not
recover (313 markers left on E8). Distance from the edits is no guide. In a first trial on the
release-1.0 base database, with the nets of every cell within 2.5 um of a changed cell routed again, the
router stopped at ``u_list_decoder.u_leaf_update.g_path[0].own_alpha2[7]/SE``, 21.5 um from the nearest
new cell, and in the next try at the SE pin of ``u_list_decoder.u_crc_check.payload[2][47]``. E8's pin
and these two are M2 shapes of scan flops (SE of SDFHx1 is an M2 bar 1 um long), and on the release-1.0
base database each of them is covered by a kept wire that runs along it across a gcell boundary. We take
it that a worker whose edge falls on that boundary meets the pin through the kept wire but holds none of
the pin's access points.

The ECO therefore also routes again every kept net whose wire runs along a pin shape on the lowest
routing layer across a gcell boundary, among them the nets of E8's pin and the trial's two. Should
DRT-1231 still stop the router, the script adds the named cell to ``6_0_eco.clear`` in the results folder
and stops with FLW-984. Make then runs the ECO again from the routed engine, with every net within 2 um
of the listed cells routed again too, three tries at most. In the ECO trial on the release-1.0 base
database the query found 262 such nets, and the first try routed 2,054 nets to no violation in five
iterations.

The ECO also keeps the tracks over the engine's port pins free for the top (``ECO_PIN_KEEPOUT``). The
top reaches an engine pin by a via up from the pin's layer, and the abstract leaves an opening above each
pin. In T12 the top's global routing stopped with DRT-0073 at ``dispatch_desc_cinit[0]`` of E10: the M5
wires of its neighbours ``cinit[1]`` and ``cinit[2]`` ran across the pin inside the opening, and its own
M5 wire, which the abstract shows as an obstruction, took the third track. A pin-access session on T12's
placement with the engine abstract edited passed once either the neighbours' M5 shapes or the
obstruction over the pin were taken out, and failed on the abstract as written. The ECO therefore puts
a routing obstruction on the layer above every port pin, over the pin widened by one pitch of that
layer, while it routes; every net with a wire there is routed again and reaches its pin on the pin's own
layer, and the obstructions are removed before the database is written, so the abstract shows the
tracks free. On E10's routed engine 290 nets had a wire in the 427 keep-outs.

The ECO also adds supply straps (step ``grid``, ``flow/lib/eco_grid.tcl``). On S4 the worst static drop
(0.77% of VDD, 4.84 mV at ``clkbuf_macro_0``) sat in rows that end at a macro's halo or at the channel
blockages: the core grid's nearest M5 pair there stands over the halo or several microns along the row,
so those row ends are fed through their M1 and M2 rails alone. For every row end whose nearest core M5
strap of either net is more than 2.5 um away (``ECO_GRID_REACH``), the step adds a pair of M5 straps over
the rows there, with the core pairs' width, spacing, net order and track phase, reaching up or down to
the nearest M6 strap of each net. Each strap takes a copy of the core grid's own M2-to-M5 via stack at
every rail of its net below it and the core grid's M5-to-M6 via at each M6 strap of its net; a strap that
joins fewer than two rails or straps stops the run. Every signal net with a wire within 0.1 um of a new
shape is routed again. On the E8 database it added five pairs (east of the two eastern path memories,
north and south, on both sides of the channel buffer's row ends, and east of its channel), and 240 nets
lay near them. The pairs are a metal-only change on the routed engine; the floorplan's grid script is
unchanged, so a rebuild from scratch gives the same result.

The register files' supply pins are M4 bars 96 nm tall, and pdngen's M4-to-M5 via over them fills the
bar, so its M4 is four times the minimum width. The deck forbids an even multiple (M4.W.3). The engine's
own sign-off samples 36 windows and met none of those vias, but the top's run S7 found 4,680 of them inside
the engines. The stage after the ECO (``make polar_engine-final``, flow variant ``final``,
``flow/polar_engine/macro_vias.tcl``) replaces each such via by a one-row via with 72 nm of M4 centred on
the bar, and streams the GDS again. Signal wires and parasitics are unchanged, so the views still come
from the ECO's database. On E9 it replaced 1,888 vias; sign-off S8 on the result passed, with a static
drop of 0.298% (0.280% in S6).

Top floorplan
-------------

The engines stand at R0 in the west row (``u_engine_4`` to ``u_engine_7`` north to south) and at R180 in
the east row (``u_engine_3`` to ``u_engine_0`` north to south), found by the master name. The spine is
40.008 um wide, so an R180 engine's M5 pins stay on tracks. The channel between engines is the smallest
that keeps every engine's y on a multiple of 0.192 um (M4 and M6 together) with at least 10 um, 10.08
um, so the engine pitch is 122.88 um (125.76 um in release 1.0). The stack is centred on the die centre,
with a band of about 27 um above and below for the LLR ports, the enumerator and the demapper (north) and
the collector, the register port and the AXI, DCI and scan ports (south). The die is 328.76 um by
535.448 um (176,034 um2; 330.168 um by 546.968 um in release 1.0), with the die centre at the same phase
of the M6 and M7 tracks as before (each side grew by a multiple of 0.384 um). Channels between engines
are hard placement blockages.

The clock pin is on M7 at the centre of the north edge, snapped to the nearest M7 track (12 nm west of
the centre, since no die width keeps both the M5 pins and the M7 centre on tracks).

The top grid repeats the engine's lower layers in the spine and bands, adds M7 straps (0.544 um, 2.16 um
pitch per pair) over everything, joined to the engines' M6 pins, and an M8 and M9 mesh of 2 um straps at
an 8 um pitch per pair, under bumps at a 40 um pitch per rail. V6 and V8 arrays get explicit cut pitches,
because pdngen's defaults break the deck's cut spacing. M8 and M9 get the extraction rules' resistance,
since the platform gives them none. The grid's sizes are derived in the top's flow notes.

Open points
-----------

* ``make polar_engine-check`` fails once utilization leaves 53% +- 3.
* The ECO finds the nets to route again against DRT-1231 by query, with a retry from a generated list
  as a backstop (see above); the backstop has not yet been needed on the engine.
* The ECO's strap pairs serve rows that end at macros and channels; a change of floorplan that moves
  the core straps can move the row ends that need them (the step finds them anew each run).
