Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets across the boundaries and
corners, the clock and power plans, and the design's own hazards. Each finding below has its failing
case, the fix now in the specification, and the test or run that covers it. Bench runs are named by
their ``+test`` argument; scripts and flow runs by their make target. A second round on the same inputs
added DR-16 to DR-21. The clock gating of release 1.1 was reviewed the same way, from the requirements
and the plan's section on clock gating, and added DR-22 to DR-27.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - An AL 16 fill returns 108 beats one a cycle; each beat is two channel-buffer words, so a
       backlog of 54 beats builds with no queue, and a lone beat's second word lands in cycle 9.
     - high
     - Write-only fill with the repetition copies of a group requested back to back and summed in
       registers; at most one beat every two cycles per engine, two engines' fills interleaved; return
       pipeline of 1 + 1 + 1 + 3 stages so both words land by cycle 8.
     - ``workload``, ``extremes``; LLR latency script
   * - DR-2
     - Overlapping USS candidates use different scrambling offsets and RNTIs, so the buffer cannot
       hold descrambled LLRs; without descrambling repetition sums cancel and nothing is detected.
     - high
     - Each beat is descrambled in the engine at the e-position of each copy.
     - ``interleaved`` and ``rnti`` (both play the ``overlap`` case)
   * - DR-3
     - A DCI's CRC is computed over 24 leading ones; a CRC that starts from zero rejects the correct
       path.
     - high
     - Each path's parity accumulator starts from the contribution of the 24 ones.
     - every case; the model recomputes the full CRC on each accepted path
   * - DR-4
     - ``Y`` stepped once per slot start is one step behind after a slot without a start, so every USS
       candidate is fetched at the wrong CCEs.
     - high
     - ``Y`` is computed from the slot number with a table of ``A_p^(n+1)`` and one multiply.
     - ``extremes`` (slots 0, 1, 79)
   * - DR-5
     - Core reset of 16 cycles with eight requests outstanding and a return time over 16 cycles: late
       returns find 8 credits and an empty descriptor queue.
     - high
     - The upstream's worst return time T = 40 cycles is specified, the minimum core reset is 48
       cycles, and returns during reset or with nothing outstanding are dropped and counted.
     - ``core_reset``
   * - DR-6
     - With ``dci_ready`` low, a stop that takes two flops per hop arrives about four beats late and a
       one-register hop loses beats.
     - high
     - Each hop and the collector buffer the full stop round trip.
     - ``stall``
   * - DR-7
     - ``axi_awready`` registered high, then core reset: the write completes OKAY into registers that
       are in reset.
     - high
     - Core reset reaches the register port first; it completes what it accepted, then holds the
       readys low, and the registers reset one AXI period later.
     - ``resets``, ``core_reset``
   * - DR-8
     - About 712 SRAM inputs per engine with 50 ps of hold at every corner need about 9% of the
       engine's cell area in hold buffers.
     - high
     - ``wmask_in`` tied on the path memories; SRAM clock pins tapped about 40 ps early.
     - hold-buffer area script; flat hold at FF
   * - DR-9
     - Core reset in mid-packet: ``dci_valid`` falls without ``dci_last`` and the next header is taken
       as payload.
     - medium
     - A reset marker beat after every core reset (see DR-19 for its coding).
     - ``core_reset``
   * - DR-10
     - A slot-start write seen on two core edges starts two slots; a clear-on-read clears before the
       read data is captured.
     - medium
     - Side effects are one-core-cycle pulses at the enabled AXI edge.
     - ``regs``
   * - DR-11
     - Eight AL 16 decodings filled first leave engines idle for 540 cycles and 76 of 80 decodings
       done by 18,500 cycles.
     - medium
     - The slot budget includes start-up; the dispatch order puts the smallest E first; the engine is
       designed for 1,700 cycles.
     - ``workload`` (``slot_cycles``, ``decode_cycles``)
   * - DR-12
     - A 50 ps offset between the top's and the engines' mean arrival plus tap and tree spread gives
       about 120 ps of skew.
     - medium
     - The 100 ps is budgeted term by term, and port registers of one clock stay within 20 ps.
     - flat skew script; sign-off clock check
   * - DR-13
     - An outer path memory's pins had to cross the inner macro, which blocks M1 to M4.
     - medium
     - Macros in rows along the north and south edges with pin channels.
     - engine global route with no overflow
   * - DR-14
     - The top's estimated drop of 2.4% exceeded a 2.0% share.
     - medium
     - Split of 0.5% engine and 2.5% top; bumps modelled as points on the M9 straps under each pad.
     - sign-off ``ir`` at both levels
   * - DR-15
     - Port budgets count from the mean arrival at the port registers, which integration must know.
     - medium
     - The integration notes give the mean arrival of each clock at the port registers.
     - interface specification, section "Port timing and clock arrival", from the flat timing check
   * - DR-16
     - Requests spaced one every two cycles to one engine can come back as eight returns in eight
       consecutive cycles after an upstream stall, which the engine's write port cannot take.
     - high
     - An eight-beat return queue at the north edge, bypassed when empty, releases a beat to an engine
       only if it received none in the previous cycle; the credit returns when the beat leaves.
     - ``workload``, ``stall`` (bursty upstream model)
   * - DR-17
     - Walking a candidate CCE by CCE gives the wrong LLR order for a two-symbol CORESET: clause
       7.3.2.5 maps the whole candidate frequency first, then time.
     - high
     - The order is specified; the demapper marks the candidate's bundles in a bitmap and scans it
       once per symbol.
     - ``interleaved``, ``basic`` (durations 2 and 3)
   * - DR-18
     - A path that failed a distributed CRC bit could still be accepted if its last 16 bits matched an
       RNTI, raising false detections from about 1 in 4 million to 1 in 4,096 per path.
     - high
     - A sticky fail flag per path, copied on clone; only a path with the flag clear is reported.
     - ``early_reject``; the model's decodings with a failed early bit
   * - DR-19
     - A reset cut after the first payload beat of a two-payload DCI: the marker with ``dci_last``
       completes the packet at its expected length, and no marker value differs from payload.
     - medium
     - Bit 63 of every beat is the marker flag, 0 everywhere else; 63 payload bits a beat still carry
       140 bits in three beats.
     - ``core_reset``
   * - DR-20
     - Configuration writes and a second start during a running slot were undefined, so later
       decodings could use the next slot's RNTIs.
     - medium
     - While ``BUSY``, configuration writes and starts return SLVERR and change nothing.
     - ``regs``
   * - DR-21
     - At N = 128 the sub-block interleaver moves blocks of 4 LLRs, so a 16-LLR beat touches three
       or four words and misses the 8-cycle latency.
     - medium
     - Groups of 8 LLRs at N = 128, written as two half-words with the bit write mask.
     - ``extremes`` (AL 1)
   * - DR-22
     - A gate whose enable is narrower than the hold mux it replaces drops a load; if the partial-sum
       slots had to follow a clone, slot enables without a clone term would leave a cloned path with
       the previous decoding's sums. The bench may not reach such a case.
     - high
     - Every enable is exactly the select of the hold mux it replaces; partial sums are shared by
       pointer, so a clone copies pointers only. The two RTL versions are proved equal with every gate
       taken as an enable.
     - ``make check-gate_equivalence``; the locked bench at both levels
   * - DR-23
     - An ``ICGx1`` on a register file's 25 fF clock pin gives about 330 ps of transition at SS, over
       the 320 ps limit, and a gate on 32 to 512 flops cannot drive them alone.
     - medium
     - Each register-file gate drives an LVT BUFx4 beside the pin; the tree builder builds a tree
       below every register-group gate.
     - sign-off's transition and clocks checks on the engine; the tree report of the engine run
   * - DR-24
     - A register-file pin tapped later than in release 1.0 loses hold at its inputs, which passed
       with +8.8 ps at FF.
     - medium
     - Each pin is tapped on its own toward 40 ps ahead of the flops, accepted up to 10 ps after their
       mean at SS and FF; hold repair covers the inputs within the hold-buffer limit.
     - ``make report-register_file_lead``; sign-off hold at FF in both modes; ``check-hold_buffer_share``
   * - DR-25
     - A gate's clock edge comes up to about 150 ps before the flops' edge and the gate asks 55 to
       70 ps of setup, so a deep enable path could fail where the hold mux passed.
     - medium
     - Every enable is one or two gates after a flop; the gating checks are in sign-off's slack, and a
       gate within the setup margin is left out and named.
     - sign-off slack in both modes; the engine run record lists the worst gating checks
   * - DR-26
     - A mutant that holds a register-file gate's enable at 1 only keeps a clock running, so no
       output changes and the bench cannot catch it.
     - medium
     - Such a mutant is an equivalent mutant; it is listed with that reason, and the design and the
       bench stay as they are.
     - sign-off mutants at both levels; the pending list
   * - DR-27
     - Counting the register files' planned lead into the engine's skew share overruns the 100 ps
       skew budget across both levels.
     - medium
     - The lead is a planned offset outside the flops' skew, as in release 1.0; skew and insertion are
       measured over flops.
     - ``check-clock_insertion``; ``make report-register_file_lead``

Checked and found sound: 40 macros and about 183,000 cells; the clock periods and the divided AXI clock
definition; the H-tree geometry; the 63-word path memory; pin layers against the routing directions; the
decode budget; the insertion of about 580 ps with OCV; the uncommon-path hold on the chain hops whose
branches split at the root.

In the release 1.1 round the low findings were answered in the plan's text: the power arithmetic
(26.4 mW on the ten pins from the view, 24.5 mW and 205 mW expected), the timing of ``scan_en`` into the
gates (an engine input in the functional mode), the reset of every enable's source, and the channel
buffer's ping-pong, which gating does not change. Checked and found sound in that round: the
register-file savings and activities, the gates' count and overhead, glitch-free gating
with latch-based gates, the scan chains through open gates, ports and chain hops on the free clock, the
top's clock plan, and the outline rule.
