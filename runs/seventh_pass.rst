Seventh pass: whole sign-off of the top (S10, S11) and flat timing
==================================================================

Both runs signed off T11's variant ``final`` (commit f8eb9af's stage on the ECO database of T11) with the
configuration of 6986ae9, from which the pending row ``pdcch_decoder:drc`` was taken out first, since
T11 had routed with no marker. Each ran ``make pdcch_decoder-signoff NUM_CORES=12`` (``signoff run
signoff/pdcch_decoder.toml -j 12 --out build/signoff/pdcch_decoder --record``). Excerpts:
``excerpts/pdcch_decoder_signoff_S11.txt``.

S10
---

S10 ended with SIGNOFF FAIL after 28 checks had passed, drc among them (0 markers beyond the rules that
stock blocks break). The one failure was an error, not a finding: one session of the routing check's rule
run (tile 17-2) was killed by the kernel for memory (exit -9), while four flat timing sessions of the
project's check and a diagnostic session ran beside the sign-off on the same machine. The run is not
counted as a result of the design; the lesson is that no other large session runs beside a whole
sign-off of the top.

S11
---

S11 ran the same sign-off alone: **SIGNOFF PASS pdcch_decoder, 29 checks passed**; frozen, antenna,
rebuilt, faults and record have nothing to judge. Its ``levels`` check reads the engine's S8 report
(SIGNOFF PASS). Figures:

.. list-table::
   :header-rows: 1

   * - check
     - S11
     - limit
   * - setup, func at SS
     - +8.3 ps, ``dci_ready`` to ``u_dci_collector.ended_count_plus_one[8]``
     - 0
   * - hold, worst (scan shift at FF)
     - +5.0 ps, ``axi_wdata[26]`` to ``u_register_port.u_axi_lite_slave.access_wdata[26]``
     - 0
   * - hold, func at FF
     - +12.0 ps
     - 0
   * - slew, capacitance
     - 299.6 ps at SS (limit 320), 19.8 fF at FF (limit 23.04)
     - Liberty's
   * - port registers of one clock
     - 15.7 ps from the mean for ``core_clk`` at SS, 4.0 ps for the AXI clock
     - 50.9 ps and 101.7 ps
   * - static IR drop
     - 1.65% VDD (10.4 mV at ``u_engine_6``), 1.92% VSS (12.1 mV at ``u_engine_1``)
     - 2.5%
   * - drc
     - 0 markers beyond the rules that stock blocks break, on 374 of 1,870 windows (sign-off's sample);
       868,222 markers in 19 stock rules, not judged
     - none beyond a stock block's
   * - lvs (traced, no device deck for the kit)
     - 0 opens of 36,031 nets, 0 shorts, 337 port labels
     -
   * - routing
     - 0 violations, 387,991 um, 392,841 vias
     -
   * - power, workload run at SS
     - 395.5 mW (387.1 mW in the eight engines, at 48.39 mW each from the engine's own run)
     -
   * - mutants
     - 27 of 30 (90%), control 17 of 20 (85%)
     - 85% and 70%
   * - coverage
     - lines 99.6%, branches 99.2%
     - 90%

The drc check ran 2,112 s, the RTL check 1,791 s; the whole run took about 36 minutes at 12 jobs.

Flat timing
-----------

On the outputs of the partial run of sign-off's slack check on the same variant, the project's flat check
had read setup -1.5 ps at ``u_dci_collector.ended_count_plus_one[8]``, where the top's own timing reads
+8.3 ps. The paths had the same capture clock (required time 1,358.1 ps in both) and an arrival 9.7 ps
later in the flat session, all of it before the first cell: the input delay of ``dci_ready`` counts from a
reference register that ``at_mean_arrival`` picks nearest the mean arrival of the clock's registers. In
the top's session the engines are blocks and only the top's registers count; in the flat session the
engines' flops count too, and their mean is later (449.5 ps against 438.9 ps for ``core_clk`` at SS). The
flat session so timed the ports against a later contract than the one the top is signed off with, not a
slower design.

The flat sessions now read the constraints that sign-off timed (``timing/<mode>/<corner>/effective.sdc``,
in ns) and its Liberty copies. The second change came from the first: with sign-off's reference register
named, the scan-shift session at SS found no clock at it. The stock sequential libraries give the clock
gates' CLK-to-GCLK arcs ``when`` conditions, and with SE held at 1 and ENA unknown OpenSTA propagates no
clock through them; sign-off's copies have the arcs without the conditions. In the earlier flat sessions
2,260 of 55,911 flops had no clock in scan shift (the AXI reset synchronizer, the result FIFO, the
register bytes) and were skipped without a word. A flop clock pin that no clock reaches now fails the
flat and clock checks.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
     - flops clocked
     - before (project SDC, stock Liberty)
   * - func, SS
     - +8.3
     - +44.4
     - 55,911
     - -1.5 / +44.4, 55,911
   * - func, FF
     - +194.4
     - +8.8
     - 55,911
     - +182.3 / +8.8, 55,911
   * - scan shift, SS
     - +3,851.9
     - +26.8
     - 55,911
     - +3,841.8 / +44.5, 53,651
   * - scan shift, FF
     - +4,215.3
     - +5.0
     - 55,911
     - +4,211.8 / +8.8, 53,651

Every flat figure now equals the worse of the two levels' own sign-off figures at the same mode and
corner: the top's (setup +8.3 ps at SS in func, hold +44.4 ps there, +26.8 ps at SS and +5.0 ps at FF in
scan shift) or, for hold in func at FF, the engine's (+8.8 ps inside each engine, at
``u_list_decoder.rnti_q[25]``; the top's own is +12.0 ps). So the engines' Liberty views agree with
their netlists and parasitics at the paths that decide. The check was seen to fail on a copy of the sign-off folder without
its Liberty copies (the FF scan-shift session counts the 2,260 unclocked flops; the SS one stops at the
reference register without a clock), and still fails the stand-in bad case (setup -2,206 ps).

Layout checks on S11's outputs
------------------------------

``make -k checks-layout`` at 3da7efc:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slvt_share
     - PASS: engine 13.3%, top 9.5% (limit 32%)
   * - hold_buffer_share
     - PASS: engine 1.32%, top 4.44% of cell area (limit 8%)
   * - clock_insertion
     - PASS: 500.4 ps to the engines' flops, skew 47.1 ps over 55,911 flops, tap spread 9.6 ps
   * - flat_timing
     - PASS: setup +8.3 ps, hold +5.0 ps, both modes at SS and FF
   * - scan_shift
     - PASS: 18 of 18 chains intact, 55,911 of 55,911 scan flops

The integration notes (interface specification, section "Port timing and clock arrival") take their
arrivals from the same flat run.

More drc draws
--------------

Sign-off's drc check runs the deck on a fifth of the die's 10 um windows (374 of 1,870), drawn by its seed.
Two more draws ran on the same variant with ``signoff run signoff/pdcch_decoder.toml --only drc --seed N
-j 6``, each in its own output folder:

.. list-table::
   :header-rows: 1

   * - draw
     - result
     - markers in stock rules (not judged)
     - time
   * - S11 (default seed)
     - PASS, 0 markers beyond the stock rules
     - 868,222
     - 2,112 s at 12 jobs
   * - seed 1
     - PASS, 0 markers beyond the stock rules
     - 881,477
     - 3,446 s at 6 jobs
   * - seed 2
     - PASS, 0 markers beyond the stock rules
     - 886,086
     - 3,129 s at 6 jobs

How far the draws overlap was not measured: the window files do not show their place in the die, so the
share of the die that the draws cover together is not known; it is at most 3 x 374 of 1,870 windows.
The eighth pass reads the windows' places from their vias: these three draws cover 782.

Clean checkout
--------------

``make signoff`` started at 3da7efc in a fresh clone under the build cache, with nothing built but the
engine's base run of the previous pass (itself identical to E9's base at every stage):

* Engine ECO, via stage and views: netlists, DEF, abstract and the three Liberty views identical to the
  ones the top was signed off with; both GDS files identical once their date records are left out.
* Engine sign-off in the clone: SIGNOFF PASS, 26 checks (lock has nothing to compare in a clone outside
  the project's home, so 26 of S8's 27).
* Top: every database from synthesis to ``6_final.odb`` identical to T11's (floorplan, placement, clock
  tree, global route, detailed route after the same 15 iterations and marker counts, fill), as are the
  final DEF and netlist; the GDS is identical once its date records are left out, and the synthesized
  netlist differs only in the source paths of its attributes.
* Top ECO: rounds 0 to 3 wrote databases identical to T11's. The chain was stopped in round 4 (hold at 20
  ps with every net routed again, about 70 minutes) for the end of the working session, so the ECO's
  end, the stage eco-final, the top's sign-off and the layout checks have not yet run from the clean
  checkout. The ECO is one make rule, so ``make signoff`` in the clone runs it again from round 0 (the
  first four rounds take about four minutes); its run is recorded in the eighth pass.
