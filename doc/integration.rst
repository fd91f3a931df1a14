Integration notes
=================

``pdcch_decoder`` is delivered as one hard block in ASAP7. It holds the top's own logic in a
north-south spine with a band at each end, and the eight hardened ``polar_engine`` partitions in two
rows of four, already merged into its layout. The clock and the LLR fetch link enter at the north edge;
the DCI output, the register port and the scan ports leave at the south edge. The behaviour at the
ports is specified in the interface specification.

The figures below are those of release 1.1. T16 is the top's signed-off layout (variant ``final``) and
S24 its sign-off. E13 is the engine's layout (variant ``final``) and S21 its sign-off, whose figures
equal those of S19 on E12. "The flat check" is the project's ``flat_timing`` and ``clock_insertion``
checks on the outputs of S21 and S24. It ran at 52f4d1f and again in ``make handoff`` (run H3), with
the same figures, and its hop table comes from H3.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the signed-off databases (T16 and E13,
variant ``final``) and from sign-off's netlists and parasitics (S24 and S21), each Liberty corner of
the top in an OpenROAD session of its own. Release 1.1's hand-off is run H3, built from S24, whose
manifest lists 44 files:

* ``polar_engine/``: the abstract (LEF), with M1 to M5 blocked but for holes at the pins, M6 blocked
  track by track with every third track left free for the top, and the supply pins on M6; the layout
  (GDS) with the register files' supply vias redrawn; timing models at SS, TT and FF (Liberty), written
  from the routed engine and its own constraints with no driver on ``clk``; the netlist and the
  extracted parasitics that sign-off timed (Verilog, SPEF);
* ``pdcch_decoder/``: the layout of the whole block with the eight engines' layout merged (GDS); the
  abstract (LEF) with the outline, the signal and supply pins and the routing obstructions; timing
  models at SS, TT and FF (Liberty); the routed netlist without physical-only cells, with the engines as
  instances of ``polar_engine``, and the parasitics of the top's own nets (Verilog, SPEF); one resolved
  SDC for each mode and corner (``pdcch_decoder_<mode>_<corner>.sdc``), in ps, with every port delay set
  against the reference register that sign-off chose at that corner (release 1.0's hand-off had one
  SDC per mode, resolved at SS);
* ``flat/``: the flat timing reports of both levels in both modes at SS and FF (worst setup and hold
  paths, clock arrivals at the taps and per level, and the slack at every engine-to-engine and
  spine-to-engine hop);
* ``htree/``: the H-tree script, the top's clock stage and the procedures that it calls;
* a reproduction report, in which a fresh OpenSTA session on the hand-off's own files is held to
  S24's slack within 5 ps (H3 matched S24 with no difference), and a manifest of every file with its
  size and SHA-256 checksum.

Outline and pins
----------------

The outline and the pin places are read from the signed-off database
(``build/pdcch_decoder/results/asap7/pdcch_decoder/final/6_final.odb``, T16 variant ``final``, signed
off in S24), with ``openroad -python`` and odb, or from ``6_final.def`` in the same folder:

* die 328.76 um by 535.448 um (176,034 um2), with the core 1.08 um inside its west and south edges,
  1.088 um inside the east edge and 1.118 um inside the north edge;
* the west row, ``u_engine_4`` to ``u_engine_7`` north to south at R0, from x = 1.248 um to 144.360 um,
  and the east row, ``u_engine_3`` to ``u_engine_0`` north to south at R180, from x = 184.368 um to
  327.480 um (each engine 143.112 um by 112.8 um);
* the rows start at y = 26.880, 149.760, 272.640 and 395.520 um, so the engine pitch is 122.88 um, the
  channels are 10.08 um and the spine is 40.008 um wide;
* the south band is 26.880 um and the north band 27.128 um high.

The top routes its signals on M1 to M7. M8 and M9 carry only the supply mesh, which covers the whole
die, and the hand-off abstract blocks M1 to M9 over the whole core, so chip-level wires reach the pins
from outside and never cross the block. Every signal pin is on M5, 24 nm wide and 200 nm deep, except
``clk``, which is on M7, 32 nm by 400 nm. The block has 337 signal ports:

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 16 14

   * - edge
     - layer
     - ports, west to east
     - x (um)
     - pitch (um)
   * - north
     - M5
     - ``llr_req_addr[15:0]``, ``llr_req_valid``
     - 144.396 to 161.292
     - 1.056
   * - north
     - M7
     - ``clk``
     - 164.368
     -
   * - north
     - M5
     - ``rst_n``
     - 166.380
     -
   * - north
     - M5
     - ``llr_rsp_data[95:0]``, ``llr_rsp_valid``
     - 166.764 to 203.628
     - 0.384
   * - south
     - M5
     - ``dci_data[63:0]``, ``dci_last``, ``dci_ready``, ``dci_valid``
     - 104.412 to 139.260
     - 0.528
   * - south
     - M5
     - ``axi_aclken``, then the AXI4-Lite slave with ``axi_aresetn`` in alphabetical order
       (``axi_araddr`` to ``axi_wvalid``)
     - 139.788 to 200.508
     - 0.528
   * - south
     - M5
     - ``scan_en``, ``scan_in[17:0]``, ``scan_mode``, ``scan_out[17:0]``
     - 201.036 to 220.572
     - 0.528

Clock
-----

``clk`` is the only clock input. In ``func`` it carries ``core_clk`` (1017.25 ps, 983.04 MHz), and the
AXI clock is made inside by the clock gate ``u_axi_clock_gate`` from ``axi_aclken`` (interface
specification, section "Clocks and the AXI phase"). In ``scan_shift`` the same pin carries ``scan_clk``
(10 ns). The constraints drive ``clk`` from a BUFx4_ASAP7_75t_R.

The pin sits at the centre of the north edge, 12 nm west of the die's centre line, because no die width
keeps both the engines' M5 pins and the centre on their tracks. From the pin inward the tree is the
block's own:

* a feed of three SLVT BUFx12f down the centre line to the root at the die centre, (164.38, 267.724)
  um in T16;
* level 1 on M7 north and south by one engine pitch with a repeater halfway, and level 2 by half a pitch
  to the four engine centre lines;
* at each level-2 point a tap buffer for the west and the east engine, with an M6 branch to each
  engine's clock pin at the midpoint of its spine-facing edge, and roots for the top's own registers
  and clock gates, whose trees are padded to the engines' mean flop arrival.

The flat check measured, in ``func`` at SS, tap arrivals from 248.3 to 256.1 ps (spread 7.8 ps, 6.8 ps
at FF, limit 15 ps), insertion to the engines' flops of 556.5 ps (limit 595 ps) and a skew of 47.2 ps
over all 55,841 flops of both levels (limit 100 ps). In S24 every port register stayed within 19.1 ps
of its clock's mean arrival for ``core_clk`` at SS and within 4.0 ps for the AXI clock (sign-off's
limits 50.9 and 101.7 ps). The arrival at the reference register of each clock, which the system must
balance to, is listed with the port budgets.

The modem does not need to rebuild the tree to use the block. To rebuild it, ``make pdcch_decoder-cts``
runs the top's clock stage on the placed database, and ``make htree`` does the same and prints the
tree's own log lines (FLW-0951 to FLW-0959: feed and root, tap arrivals, balance rounds). The stage is
``flow/pdcch_decoder/clock.tcl``, which measures the engine pitch from the placed engines and calls
``htree_build`` in ``flow/lib/htree.tcl``; ``flow/pdcch_decoder/post_cts.tcl`` then balances the top's
branches (``htree_balance``) and pads early port registers, and ``flow/pdcch_decoder/global_route.tcl``
puts the trunk on M7. Routing, the ECO and the repair stage (``make pdcch_decoder-route``,
``pdcch_decoder-final``, ``pdcch_decoder-eco``, ``pdcch_decoder-eco-final``) and sign-off must follow,
because every later database rests on the tree.

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V for the slow corner. The grid is built in two
levels:

* engine (``flow/polar_engine/pdn.tcl``): M1 and M2 follow-pins, M5 straps of 0.12 um at a 5.4 um pitch,
  M6 straps of 0.288 um in pairs every 5.376 um, which are the engine's supply pins, and a denser M5
  grid over the register files;
* top (``flow/pdcch_decoder/pdn.tcl``): the same lower layers in the spine and the bands, M7 straps of
  0.544 um at a 2.16 um pitch per pair over the whole die, joined to every engine's M6 pins, and an M8
  and M9 mesh of 2 um straps at an 8 um pitch per pair. Where an M7 strap covers an engine's ``clk``
  and ``rst_n`` pins it is opened over them and 0.6 um beyond, with its vias there
  (``flow/pdcch_decoder/engine_pins.tcl``, after global routing). In T16 that is the VSS strap over
  each engine of the east row.

The block is meant to be fed from bumps at a 40 um pitch per rail on its M9 straps. Sign-off models
each bump as five points, 4 um apart, along the M9 strap under a 16 um pad. The points are written into
the top's sign-off configuration by ``scripts/power_sources.py`` from the routed DEF: 104 VDD bumps on 8
straps and 104 VSS bumps on 8 straps, 520 points a rail. VDD bumps are centred at x = 15.08 + 40 i um and
y = 22.08 + 40 j um, VSS bumps at x = 35.08 + 40 i um and y = 38.08 + 40 j um (i = 0 to 7, j = 0 to
12). A chip bump map that feeds the block elsewhere must have the top's drop analysed again.

The specification's 3% static drop per rail is shared between the levels, because their drops add:
0.5% (3.2 mV) to the engine and 2.5% (15.8 mV) to the top, which carries the whole current from the
bumps. Both levels were analysed at SS, with 184.62 mW for the block (S24), of which 22.03 mW is each
engine (S21):

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - level
     - share
     - VDD
     - VSS
   * - top (S24)
     - 2.5%
     - 0.82% (5.17 mV, at ``u_engine_5``)
     - 0.80% (5.03 mV, at ``u_engine_2``)
   * - engine (S21)
     - 0.5%
     - 0.20% (1.26 mV)
     - 0.17% (1.08 mV)

Added rail by rail, the two levels drop 1.02% on VDD and 0.97% on VSS, within the 3%.

Resets
------

Both resets are active low and may be asserted asynchronously at the port, but each reaches its logic
only through a two-flop synchronizer in its own domain (``rtl/reset_synchronizer.v``), because ASAP7 has
no scan flop with an asynchronous reset. Both edges of a reset therefore act two clock edges late, and
the clock must run through every reset:

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - reset
     - minimum length
     - path to the logic
   * - ``rst_n``
     - 48 core cycles, with ``axi_aclken`` toggling so that at least two enabled AXI edges fall in it
     - synchronizer on ``clk``, then the registered distribution (``rtl/reset_distribution.v``), one
       flop at the spine centre and one at each engine, then the engine's own port flop
   * - ``axi_aresetn``
     - 8 AXI cycles (16 core cycles with ``axi_aclken`` toggling)
     - synchronizer on the AXI clock, which runs only while ``axi_aclken`` toggles

The 48 cycles cover the upstream's worst return time of 40 cycles for eight queued requests with 4
cycles of margin, so every LLR return that answers a request from before the reset lands while the
link is still in reset. The two resets are independent: each may come alone, and together they need
the longer length. Their effects are in the interface specification, section "Resets".

On assertion the core logic takes the reset at the third core edge, the engines at the sixth, after the
distribution and their own port flop, and the AXI slave at the third enabled AXI edge. On release the
core logic is free 2 to 3 core cycles after ``rst_n`` rises and the engines 3 cycles after it. The
register port sees a core reset first: it completes the transfer it has accepted and holds its readys
low, and the configuration registers are reset one AXI period later. After a core reset the first beat
on the DCI output is the reset marker, and the first LLR request comes no earlier than the fourth cycle
after the synchronized reset ends. The constraints bound both resets to 1 ns from the port into the
synchronizer, without clock latency and without a hold check. In test mode (``scan_mode`` high) both
synchronizers pass the port resets straight to the logic.

Scan
----

Every flop of both levels is a scan flop, SDFH, which has QN only, so a chain inverts at every stage.
In shift, ``scan_mode`` and ``scan_en`` are both high and every chain moves one bit a ``clk`` cycle at up
to 100 MHz, with no pipeline stage on ``scan_en`` or ``scan_out``. ``scan_en`` acts only while
``scan_mode`` is high and is also the test enable of every clock gate. While ``scan_mode`` is low, every
``scan_out`` is held low. The scan-shift check at 52f4d1f simulated S21's and S24's sign-off netlists
and found every chain intact:

.. list-table::
   :header-rows: 1
   :widths: 14 24 18 14 30

   * - chain
     - ``scan_in``, ``scan_out`` bit
     - level
     - flops
     - output against input
   * - 0 to 15
     - 2e and 2e + 1 for engine e
     - ``u_engine_0`` to ``u_engine_7``
     - 3,151 each
     - inverted
   * - 16
     - 16
     - top
     - 2,712
     - not inverted
   * - 17
     - 17
     - top
     - 2,713
     - inverted

The 18 chains hold all 55,841 scan flops. Only the shift is constrained (mode ``scan_shift``).

Timing contract
---------------

The block is timed in two modes, each from its own resolved SDC at each corner:

* ``func``: ``core_clk`` on ``clk``, the AXI clock generated at the gate with edges 1, 2 and 5 of
  ``core_clk``, and ``scan_mode`` at 0 by case analysis;
* ``scan_shift``: ``scan_clk`` on ``clk``, with ``scan_en`` and ``scan_mode`` at 1 by case analysis.

Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C); sign-off also times TT (0.70
V, 25 C). Each level is timed on its own extracted parasitics, with an OCV derate of 5% early and late
on cells and nets (10% on the register files, see below) and an uncertainty of 30 ps for setup and
10 ps for hold on every clock.

Port budgets count from a reference register, not from the ``clk`` pin. At each corner sign-off picks
the top's register whose clock arrival is nearest the mean over the top's own registers, and every
input and output delay of that clock is set against its clock pin. The outside share of a port
therefore starts at that register's edge, and the minimum delays are 0. The system has to balance its
own interface flops to the reference arrival, or take the difference out of its share. The engines'
flops arrive later on average: the mean over both levels is 498.9 ps against 493.1 ps at the reference
register for ``core_clk`` at SS (flat check), so a system that balances to the mean over both levels
leaves the ports 5.8 ps less than their share.

Worst slack, in ps, of the top's sign-off (S24), the engine's (S21) and the flat check on both:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - mode, corner
     - top, S24 (setup, hold)
     - engine, S21 (setup, hold)
     - flat (setup, hold)
   * - ``func``, SS
     - +7.3, +38.6
     - +15.3, +28.5
     - +7.3, +30.0
   * - ``func``, TT
     - +130.0, +19.6
     - +117.7, +15.8
     - not run
   * - ``func``, FF
     - +194.6, +8.5
     - +164.9, +6.8
     - +194.6, +6.4
   * - ``scan_shift``, SS
     - +3,916.0, +38.6
     - +4,704.4, +28.5
     - +3,916.0, +30.0
   * - ``scan_shift``, TT
     - +4,162.3, +19.6
     - +4,792.2, +15.8
     - not run
   * - ``scan_shift``, FF
     - +4,290.2, +8.5
     - +4,840.4, +6.8
     - +4,290.2, +6.4

The thinnest setup margin is at a port: +7.3 ps at SS from ``dci_ready`` into the DCI collector's
counters (``u_dci_collector.ended_count_plus_one[8]``, S24). The worst hold of the top, +8.5 ps at FF in
both modes, lies inside the DCI collector, from ``u_dci_collector.dci_data[22]`` into the scan input of
``u_dci_collector.u_result_fifo.storage[4].value[27]``. At the ports the thinnest hold is +12.3 ps at FF
in scan shift, from ``axi_wdata[16]`` into ``u_register_port.u_axi_lite_slave.access_wdata[16]``. In
``func`` it is +15.9 ps at FF, from ``axi_aclken`` into ``axi_phase`` (S24). A system that takes more
than the stated share at these ports breaks the block's timing.

Port budgets
------------

Top ports, as the constraints (``constraints/pdcch_decoder.sdc``) and the top's sign-off configuration
set them. The budget is the outside share, in ps of the period named. Inputs are driven by
BUFx4_ASAP7_75t_R; the load is the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 36 8 20 14 12 10

   * - ports
     - dir
     - budget
     - reference clock
     - driver
     - load (fF)
   * - ``llr_rsp_valid``, ``llr_rsp_data[95:0]``
     - in
     - 45% of ``core_clk``, 457.8
     - ``core_clk``
     - BUFx4
     - 4
   * - ``llr_req_valid``, ``llr_req_addr[15:0]``
     - out
     - 45% of ``core_clk``, 457.8
     - ``core_clk``
     -
     - 4
   * - ``dci_ready``
     - in
     - 55% of ``core_clk``, 559.5
     - ``core_clk``
     - BUFx4
     - 10
   * - ``dci_valid``, ``dci_last``, ``dci_data[63:0]``
     - out
     - 55% of ``core_clk``, 559.5
     - ``core_clk``
     -
     - 10
   * - ``axi_aclken``
     - in
     - 50% of ``core_clk``, 508.6
     - ``core_clk``
     - BUFx4
     - 6
   * - AXI4-Lite inputs (73 bits)
     - in
     - 50% of the AXI clock, 1,017.3
     - AXI clock
     - BUFx4
     - 6
   * - AXI4-Lite outputs (41 bits)
     - out
     - 50% of the AXI clock, 1,017.3
     - AXI clock
     -
     - 6
   * - ``scan_en``, ``scan_mode``, ``scan_in[17:0]`` in ``func``
     - in
     - 50% of ``core_clk``, 508.6
     - ``core_clk``
     - BUFx4
     - 4
   * - ``scan_out[17:0]`` in ``func``
     - out
     - 50% of ``core_clk``, 508.6
     - ``core_clk``
     -
     - 4
   * - ``rst_n``, ``axi_aresetn``
     - in
     - maximum delay 1,000 from the port, no clock latency, no hold
     - ``core_clk``, AXI clock
     - BUFx4
     - 4, 6
   * - every port in ``scan_shift``
     - both
     - 50% of ``scan_clk``, 5,000
     - ``scan_clk``
     - BUFx4
     - as in ``func``

Reference registers of the top's port budgets in S24, with their clock arrival measured from the
``clk`` pin, and the mean over the registers of both levels from the flat check, which does not run TT.
The flat check reads the midpoint of early and late arrival with the derates:

.. list-table::
   :header-rows: 1
   :widths: 16 8 52 12 12

   * - clock
     - corner
     - reference register (clock pin)
     - arrival (ps)
     - mean, both levels (ps)
   * - ``core_clk``
     - SS
     - ``u_decode_scheduler.u_candidate_enumerator.u_hash_multiplier.factor_held[9]``
     - 493.1
     - 498.9
   * - ``core_clk``
     - TT
     - ``u_decode_scheduler.u_cce_demapper.g_sequencer[0].u_fill_sequencer.u_divider.quotient[7]``
     - 374.9
     -
   * - ``core_clk``
     - FF
     - ``u_decode_scheduler.u_dispatcher.dispatch_desc_threshold[2]``
     - 310.2
     - 313.7
   * - AXI clock
     - SS
     - ``u_register_port.u_axi_lite_slave.axi_bresp[1]``
     - 504.8
     - 504.9
   * - AXI clock
     - TT
     - ``u_register_port.u_axi_lite_slave.access_wdata[7]``
     - 383.8
     -
   * - AXI clock
     - FF
     - ``u_register_port.u_axi_lite_slave.write_data_held``
     - 318.1
     - 318.1
   * - ``scan_clk``
     - SS
     - ``u_dispatch_spine.data_out[57]``
     - 493.4
     - 498.9
   * - ``scan_clk``
     - TT
     - ``u_decode_scheduler.u_dispatcher.dispatch_desc_rnti[39]``
     - 375.1
     -
   * - ``scan_clk``
     - FF
     - ``u_register_port.u_control_registers.carrier_words[76].bytes[0].stored.byte_value[5]``
     - 310.4
     - 313.7

Every resolved SDC of the hand-off names the reference registers that sign-off chose at its own corner,
so a session on the hand-off's files times the ports as sign-off did. The reproduction that ``make
handoff`` ran on the views of T16 and E13 (run H3) read S24's worst setup and hold in both modes at SS
and FF with no difference.

Engine ports are the engine's own budget (``constraints/polar_engine.sdc``, ``input_share`` and
``output_share``, and the engine's sign-off configuration): 50% of the period in and out, 508.6 ps in
``func`` and 5,000 ps in ``scan_shift``, every input driven by BUFx4_ASAP7_75t_R and every output loaded
with 4 fF. In S21 the reference register arrives 271.3 ps after the engine's ``clk`` pin at SS,
197.1 ps at TT and 155.3 ps at FF (``u_list_decoder.u_llr_update.g_word[3].low_value[17]`` at SS).
Edges are those of an engine at R0; at R180 the spine-facing edge is west and the chain enters on the
south edge.

The slack below is the worst over the eight engines at the pins that each hop drives, setup at SS and
hold at FF, from the hop table of the flat check on the outputs of S24 and S21 (run H3). The hand-off's
flat reports list every hop. The scan hops are constant in ``func`` and are timed in ``scan_shift``.

.. list-table::
   :header-rows: 1
   :widths: 13 31 14 12 9 21

   * - group
     - ports
     - edge, layer (R0)
     - hop
     - budget (ps)
     - worst slack, setup and hold (ps)
   * - reset
     - ``rst_n``
     - east, M6
     - spine to engine
     - 508.6
     - +633.2 (``u_engine_2``), +52.7 (``u_engine_1``)
   * - dispatch
     - ``dispatch_valid``, ``dispatch_half``, ``dispatch_desc_*``; ``engine_id`` is tied
     - east, M4
     - spine to engine
     - 508.6
     - +86.6 (``u_engine_3``), +57.1 (``u_engine_6``)
   * - dispatch free
     - ``dispatch_free[1:0]``
     - east, M4
     - engine to spine
     - 508.6
     - +487.2 (``u_engine_4``), +61.7 (``u_engine_1``)
   * - LLR beats
     - ``llr_valid``, ``llr_data[95:0]``, ``llr_desc_*``
     - east, M4
     - spine to engine
     - 508.6
     - +113.2 (``u_engine_0``), +67.1 (``u_engine_4``)
   * - result chain
     - ``chain_out_valid``, ``chain_out_last``, ``chain_out_data[63:0]`` to the next engine's
       ``chain_in_*``
     - south edge to north edge, M5
     - engine to engine
     - 508.6
     - +484.7 (``u_engine_3`` to ``u_engine_4``), +65.9 (``u_engine_5`` to ``u_engine_6``)
   * - chain stop
     - ``chain_in_stop`` to the previous engine's ``chain_out_stop``
     - north edge to south edge, M5
     - engine to engine
     - 508.6
     - +545.9 (``u_engine_4`` to ``u_engine_3``), +93.6 (``u_engine_3`` to ``u_engine_2``)
   * - chain end
     - ``chain_out_*`` of ``u_engine_7`` to the DCI collector
     - south, M5
     - engine to spine
     - 508.6
     - +683.0, +24.3
   * - collector stop
     - the DCI collector's stop to ``chain_out_stop`` of ``u_engine_7``
     - south, M5
     - spine to engine
     - 508.6
     - +696.2, +71.5
   * - scan in
     - ``scan_en``, ``scan_in[1:0]`` (``scan_mode`` is constant)
     - east, M4
     - spine to engine
     - 5,000
     - +4,150.9 (``u_engine_3``), +59.1 (``u_engine_7``)
   * - scan out
     - ``scan_out[1:0]``
     - east, M4
     - engine to spine
     - 5,000
     - +3,986.7 (``u_engine_3``), +151.5 (``u_engine_7``)

The chain hops whose clock branches split at the root (``u_engine_1`` to ``u_engine_2`` and
``u_engine_5`` to ``u_engine_6``) keep +67.1 and +65.9 ps of hold at FF. The tightest hop is the
chain's end into the collector, +24.3 ps of hold at FF, and the tightest setup is on the dispatch bus
to ``u_engine_3`` (+86.6 ps) and the LLR bus to ``u_engine_0`` (+113.2 ps).

Figures that rest on the typical-only register files
----------------------------------------------------

The register files (``fakeregfile_64x64``, four an engine, and ``fakeregfile_128x64``, one an engine)
have a single Liberty view, typical at 0.70 V and 25 C. It is used at every corner with a 10% derate
(0.90 early, 1.10 late), so these figures are estimates:

* every setup and hold slack on a path into or out of a register file, in S21, in the engine's Liberty
  views and in the flat check. The worst paths of S21 in ``func`` (setup at SS, which ends at the test
  enable of a path memory's clock gate, and hold at FF) do not pass through a register file, and neither
  do those of S24 and the flat check;
* the hold margin at the register files' inputs, which the view asks for at 50 ps at every corner. On
  S21's engine their clock pins arrive between 60.0 ps after and 53.3 ps before the engine flops' mean
  at SS, and between 21.1 ps after and 34.5 ps before it at FF (``make report-register_file_lead``). The
  latest are the pins of ``u_list_decoder.g_memory[1].u_path_memory``;
* the power, because sign-off's power session reads the register files' typical view: 22.03 mW an
  engine (S21) and 184.62 mW for the block (S24);
* the static drop of both levels (S21, S24). S21's analysis loads each register file with the power of
  its typical view plus the specification's estimate (1.2 mW a 64x64, 1.8 mW a 128x64), and the top's
  takes the engines' power from S21.

Known limits
------------

* Sign-off's drc runs its deck on a fifth of the windows of a die. On the top S24's own draw and one
  more (seed 1) checked 558 of its 1,782 windows. On the engine (E13, equal to E12) S21's draw and the
  draws with seeds 1 to 8 and 11 to 39 checked 156 of its 180 windows. No draw found a marker beyond
  the rules that stock blocks break. 1,224 top windows and 24 engine windows were not checked. The
  engine's 24 lie in its six westmost columns of windows, over and beside the register files.
* LVS traced the GDS's metal and vias to the cells' pins (no device deck for the kit): 0 opens and 0
  shorts over 36,366 nets (S24).
* Release 1.1 was built in a build folder kept across working sessions. Unlike release 1.0, it has not
  been rebuilt from a clean clone and signed off with sign-off's release bars.
