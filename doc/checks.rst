Project checks
==============

Sign-off covers the bench, equivalence, timing per level, layout and the decks. The targets that it does
not measure are held by our own short scripts in ``scripts/checks/``. Each one prints a single line with
``PASS`` or ``FAIL`` and its figure, prints ``FIGURE`` lines for the records, and exits nonzero on a miss.
A missing input, a tool that is not installed, a crash or a time-out is a failure. Every check is run by
``make check-<name>``; ``make checks-rtl`` and ``make checks-layout`` run the two groups.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 36

   * - check
     - reads
     - limit
     - seen to fail on
   * - ``four_state``
     - RTL of ``design.json``, ``rtl/sim/``, case ``basic``
     - no unknown output from rising edge 7
     - ``dci_collector`` without the reset of ``marker_pending``: ``dci_valid`` unknown from cycle 51
   * - ``llr_latency``
     - same as ``four_state``
     - 8 cycles
     - return queue without its bypass: 9 cycles at N = 128 and 512
   * - ``gate_equivalence``
     - the engine's RTL and that of release 1.0 (commit fb80757, exported with ``git archive``)
     - every register, output and register-file input proved equal, with each clock gate taken as an
       enable
     - request gate's enable inverted: 248 points unproven; channel buffer's ``rclk`` gated by its
       write enable: unproven
   * - ``floorplan``
     - ``6_final.odb`` of both levels (``scripts/check_floorplan.py``, the placement check's targets)
     - utilization, pin sides and layers, clock pin, macro and engine placement, channels, M6 tracks,
       full scan, chains balanced within 10% and ending on no synchronizer's first stage
     - generated engine layout with misplaced pins and chains (``make floorplan-case``); top with one
       scan input gate enabled by ``scan_en`` in place of ``scan_mode``: chain 16 stops after 0 flops
   * - ``slvt_share``
     - ``6_final.odb`` of both levels
     - 32% of cells per level
     - stand-in engine with every gate in SLVT: 35.3%
   * - ``hold_buffer_share``
     - ``6_final.odb`` of both levels
     - under 8% of cell area per level
     - stand-in engine with 16 hold buffers: 10.0%
   * - ``clock_insertion``
     - sign-off netlists and SS parasitics of both levels, the constraints and Liberty files of the top's
       sign-off
     - insertion 595 ps, skew 100 ps, taps 15 ps, every flop clocked
     - stand-in top with one tap behind three buffers: skew 136.5 ps, taps 101.4 ps
   * - ``flat_timing``
     - as ``clock_insertion``, SS and FF
     - no negative setup or hold slack, every flop clocked
     - stand-in top with 120 inverters between two flops: setup -2,206 ps; T11 with the stock Liberty
       files: flops without a clock in scan shift
   * - ``scan_shift``
     - sign-off netlists of both levels, ASAP7 cell models
     - every chain intact, every scan flop on a chain
     - stand-in engine with one chain cut halfway: 8 of 18 chains broken

Four-state simulation
---------------------

The bench ``tests/checks/four_state_tb.v`` starts the whole top in Icarus with every flop and macro word at
X. Both resets are low from power-up, ``rst_n`` for 48 core cycles and ``axi_aresetn`` for 8 enabled AXI
edges, with ``axi_aclken`` toggling and low in the first cycle. The bench then reads ``ID``, programs the
case over AXI, starts the slot, answers every LLR request 4 cycles later and takes the DCI output until the
slot-done beat. It runs once for each phase of ``axi_aclken``.

From rising edge 7 on, ``llr_req_valid``, ``dci_valid``, ``dci_last``, the AXI readys, ``axi_bvalid``,
``axi_rvalid`` and ``scan_out`` must never be X or Z, and neither may ``llr_req_addr``, ``dci_data``,
``axi_bresp``, ``axi_rdata`` and ``axi_rresp`` while their valid is high. Edge 7 follows from the
interface specification, section "Resets":

* the core synchronizer passes the reset in two edges, so the core logic takes it at edge 3;
* the engines take it at edge 6, after the registered distribution and their own port flop;
* the AXI slave takes its reset at the third enabled AXI edge, which is edge 7 at the latest when
  ``axi_aclken`` is low in the first cycle.

A run without the slot-done beat also fails, so that a stalled slot cannot pass as a clean one.

LLR return latency
------------------

``tests/checks/llr_latency_tb.v`` plays case ``basic`` (16 decodings at N = 128, 256 and 512, spread over
all engines). The upstream answers each request 4 cycles later, but never in the cycle after another
return, so no beat waits in the return queue. The bench follows each beat from the port through the
queue to its engine and matches a beat that closes a group with the second channel-buffer write
(``wen_in`` of the engine's macro) that it causes. The latency counts the cycle in which the input flop
takes the beat as cycle 1, as the design plan does, so the last write lands on cycle 8. The figure is the
largest latency at ``u_engine_0`` or ``u_engine_7`` over N = 128 and N = 512; a run in which either size
did not reach one of them fails.

eco-final's setup round
-----------------------

``make eco-case`` (in CI) runs the flow's own ``gcd`` design for ASAP7 to its final database on two
threads, then ``flow/lib/eco.tcl`` on it as eco-final's setup round runs on the top: one session at the
slow corner in the functional mode on the extracted parasitics, with the round's repair options
(``TOP_FINAL_SETUP_REPAIR`` in the Makefile: no buffering, no cloning, no pin swaps) and a margin of
150 ps, so that every endpoint is repaired. The round must end, resize cells (RSZ-0051) and report no
RSZ-0074. The same round without those options must stop with RSZ-0074 ("found route to 1 pins,
expected 2" on a two-pin net of ``gcd``), the error with which the top's round stopped on a build from
the committed files at daf78c5, so the case fails if it no longer shows that fault. It takes about
3 minutes. With the options left empty (``make eco-case TOP_FINAL_SETUP_REPAIR=``) the case fails at its
first round.

Layout checks
-------------

Cells are counted without taps, end caps, fill and decap. ``slvt_share`` counts masters whose names end in
``_SL``. ``hold_buffer_share`` takes the instances that ``repair_timing -hold`` inserted, which OpenROAD
names ``hold<N>``, over the area of all counted cells.

``clock_insertion`` and ``flat_timing`` read each level's ``layout/final.v`` and
``parasitics/<corner>.spef`` from its sign-off output folder, link ``pdcch_decoder``, and read the engine's
SPEF once per instance with ``-path``. Every session holds one mode at one corner, because a session with
several corners mixes their generated-clock latencies. Two inputs come from the top's sign-off run, so
that the engines' model is the only difference between the flat session and the top's own timing:

* The constraints are those that sign-off timed at the mode and corner, ``timing/<mode>/<corner>/effective.sdc``
  (in ns; the session reads them in ns and reports in ps). Their port delays count from the register that
  sign-off chose at the mean clock arrival of the top's registers. The project's SDC, read in a flat
  session, would choose among the registers of both levels, whose mean is later (449.5 against 438.9 ps
  for ``core_clk`` at SS on T11), and so time the ports against another budget than the one the top is
  signed off with. That choice alone gave the -1.5 ps at ``u_dci_collector.ended_count_plus_one[8]`` on
  T11 (input ``dci_ready``, 55% budget): with sign-off's constraints the same session reads +8.3 ps, as
  the top's sign-off does. ``--sdc`` names one SDC for every session instead (the stand-in cases use it).
* The Liberty files are those sign-off read: its copies under ``liberty/`` where it made one (the
  sequential libraries, whose clock gates it reads without the ``when`` conditions of the CLK-to-GCLK
  arcs), else the stock files. With the stock files OpenSTA passes no clock through a gate with SE held at
  1 and ENA unknown, so on T11 2,260 of 55,911 flops had no clock in scan shift at SS and FF (among them
  the AXI reset synchronizer and the result FIFO), and the check, which then skipped pins without an
  arrival, did not time them. A flop clock pin that no clock reaches now fails both checks. On T11 with
  the stock files (a copy of the sign-off folder without ``liberty/``), ``flat_timing`` fails: the
  scan-shift session at FF counts the 2,260 flops, and the one at SS stops because the reference register
  of the port delays has no clock.

Each session also prints the mean arrival of each clock over the registers of both levels and the arrival
at the reference registers of the port delays, for the integration notes (interface specification,
section "Clocks and the AXI phase"). The clock figures are taken in ``func`` at SS over the flop clock pins of both levels:

* insertion is the late arrival at the engines' flops;
* skew is the spread of the arrivals, each the midpoint of early and late, so that OCV is not counted
  twice;
* a tap arrival is read at the load of the engine's ``clk`` net inside the engine.

SRAM clock pins are left out, since they are tapped early on purpose (up to 20.7 ps in run S8). ``flat_timing`` runs
both modes at SS and FF, at most four sessions at once, and also fails when a driver has no parasitics.

``scan_shift`` simulates the top's netlist with the engine's netlist in Verilator, with ``scan_en`` and
``scan_mode`` high, and shifts a random pattern into all 18 chains. The cell models are written by Yosys
from the Liberty functions of the three Vt flavours, and the clock gates get a latch model in the script,
since their state table has no function that read_liberty can use. A chain is intact when its output is
its input delayed by its length and inverted for an odd length, because SDFH has QN only. Verilator has
two states, so the model runs three times, with every flop, latch and macro word starting at 0, at 1 and
at random, and a chain must show the same length in all three. The lengths of all chains must add up to
the number of SDFH cells, and the chains of each level must be balanced within 10%. The top takes about
6 minutes, most of it in Verilator's conversion and the C++ build (Icarus took 67 minutes on T7).
``--level polar_engine`` simulates the engine alone.

Hand-off checks
---------------

``make handoff`` holds its own views to sign-off with three checks in ``scripts/handoff/``:

* ``constraints.py`` writes one SDC per mode with ``write_sdc`` from a session at SS that read the
  working SDC, and fails when the written file holds anything but plain constraint commands on objects
  found by name (no ``source``, variable, ``expr`` or other command substitution). The working SDC
  itself fails it with 81 findings.
* ``reproduce.py`` runs a fresh OpenSTA session for each mode at SS and FF on the hand-off's top
  netlist, SPEF, resolved SDC and Liberty views only, and fails when a worst setup or hold slack lies
  more than 5 ps from the sign-off run's, or when the sign-off report lacks the figure. The resolved SDC
  keeps the reference registers that sign-off chose at SS, so port paths at FF move by the difference of
  the two corners' reference arrivals (up to 2.6 ps). A copy of the hand-off whose functional SDC has a
  period 10 ps longer fails (setup at SS 18.3 ps against 8.3 ps).
* ``merge_gds.py`` merges the engine's layout into the top's GDS where its ``polar_engine`` cell is an
  abstract, and fails when the engine GDS has no layout for that cell or the result has more than one
  top cell.

``flat_timing.py --report DIR`` and ``clock_insertion.py --report DIR`` also write their sessions'
reports (worst paths of each clock group, tap arrivals, insertion and skew) and ``hops.txt``, the worst
setup and hold slack at the pins that each hop between the levels drives: each result-chain hop and its
stop, the hop into the collector, and the LLR, dispatch, reset and scan hops between the spine and each
engine. With ``--report``, a hop that matches no pin fails the check.

Bad inputs
----------

The RTL faults are sed rules in ``tests/checks/``, applied to a copy under ``build/checks/``:

.. code-block:: sh

   python3 scripts/checks/four_state.py --patch rtl/dci_collector.v tests/checks/marker_reset_removed.sed
   python3 scripts/checks/llr_latency.py --patch rtl/llr_return_queue.v tests/checks/queue_bypass_removed.sed

The layout checks were written before the routed levels existed. ``tests/cases/checks/gen_layout_cases.py``
writes two small stand-ins for both levels under ``build/checks/cases/`` in the folder layout of sign-off's
output (netlists, SPEF, an SDC and an engine database). The good case passes every layout check and the
bad case misses each target once:

.. code-block:: sh

   python3 tests/cases/checks/gen_layout_cases.py
   C=build/checks/cases/bad
   openroad -python -exit scripts/checks/slvt_share.py $C/polar_engine/final.odb
   openroad -python -exit scripts/checks/hold_buffer_share.py $C/polar_engine/final.odb
   python3 scripts/checks/clock_insertion.py --engine $C/polar_engine --top $C/pdcch_decoder --sdc $C/case.sdc
   python3 scripts/checks/flat_timing.py --engine $C/polar_engine --top $C/pdcch_decoder --sdc $C/case.sdc
   python3 scripts/checks/scan_shift.py --engine $C/polar_engine/layout/final.v --top $C/pdcch_decoder/layout/final.v

With Verilator, ``scan_shift`` passes the good case and fails the bad one (10 of 18 chains intact). On
T7's sign-off netlists it gives the same 18 lengths as Icarus did (3,155 flops in each engine chain,
2,715 and 2,716 in the top's), and fails with the chain named when one SI of chain 16 is tied low or
when the SI nets of chains 16 and 17 are swapped.

A weakness remains from the two-state model. A chain that is completed only by a state that is neither
shifted nor reset would read as X in Icarus and fail there, while here it passes if it works from all
zeros, all ones and the random start alike.

Clock-gate equivalence
----------------------

Release 1.1 clocks ten register groups and the register files' ports of the engine through clock gates
in place of hold muxes. The check proves that this changes no cycle of the function. It reads both
engines with Yosys, the register files and the gate cell as black boxes, and ties ``scan_en`` and
``scan_mode`` low. Each flop and memory write port behind a gate moves to the gate's clock with the gate's
enable, and each register-file clock pin behind a gate moves to ``clk``, provided the gate's enable is
the same signal as that pin's ``ren_in`` or ``wen_in`` (else that equality must be proved as well). A
gated clock that reaches anything else, or a gate on another clock, fails before the proof. Registers
are paired by name (a register array that became per-word registers is paired word by word), every
register-file input is compared, and ``equiv_simple`` and ``equiv_induct`` must prove every point; an
unproven point or a time-out of 900 s fails. The proof starts from matching states, reads X as 0 and does
not cover scan shift, which the scan shift check does. It needs the repository's history for the
reference commit, so it is not part of the test command.
