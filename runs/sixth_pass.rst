Sixth pass: top run T11 with every fix, its ECO rounds and sign-off S9
======================================================================

T11 runs the top from synthesis with the dense grid, the engine abstract with cut obstructions and the
corrected pin rule, the final engine GDS, the clock tree with gate roots and balanced branches, and the
M7 trunk guides (commit ef80304, 8 threads). The engine is S8's.

Route
-----

.. list-table::
   :header-rows: 1

   * - stage
     - T11
     - T9
   * - placement, legalized HPWL
     - 319,936 um
     - 325,523 um
   * - clock tree, tap spread at CTS
     - 0.3 ps (taps 330.8 to 331.1 ps)
     - 0.3 ps
   * - clock tree, top flops after balancing
     - 536.7 to 580.3 ps, mean 549.8 ps against 548.7 ps at the engines' flops, 72 balance buffers
     - one register root per point, 205.1 ps of skew
   * - global route
     - no overflow, setup -2.4 ps against the 5 ps margin, 77 hold buffers
     - no overflow, +5.2 ps
   * - detailed route
     - 12,324, 1,967, 1,390, 37, 9, ... 0 markers after 15 iterations (96 minutes, 28.0 GB)
     - 19 markers after 64 iterations, at the ``engine_id`` pins
   * - wire length, vias
     - 385,830 um, 378,400
     - 386,581 um, 390,048

So the abstract's pin rule and the cut obstructions together route clean: no marker at the engines'
pins, and the router converged in 15 iterations instead of 64.

ECO rounds
----------

The ECO took about 100 minutes from the routed database to its GDS, most of it in the last round,
which routes every net again:

.. list-table::
   :header-rows: 1

   * - round
     - T11
     - T9
   * - 0, SS, func, estimates
     - 18 port buffers; 240 nets over 300 ps, 402 buffers
     - 18 port buffers; 240 nets, 401 buffers
   * - 0s, SS, scan shift, estimates
     - 10 nets, 22 buffers
     - 10 nets, 22 buffers
   * - 1, SS, func
     - 29 nets for transition (16 buffers), 6 setup endpoints (10 cells resized), 2 hold buffers
     - 44 nets (13 buffers), setup repaired, 21 hold buffers
   * - 2, SS, scan shift
     - 1 hold buffer
     - 431 hold buffers
   * - 3, FF, func (10 ps margin)
     - 105 hold buffers
     - 2,042 at 20 ps
   * - 4, FF, scan shift (20 ps margin), every net routed again
     - 1,923 hold buffers; 12,613, 1,926, 1,556, 45, ... 0 markers after 15 iterations
     - not run

The balanced tree shows in rounds 2 and 3: T9's late AXI registers took 431 and 2,042 hold buffers there.

Sign-off S9 on the ECO variant (stopped)
----------------------------------------

``signoff run signoff/pdcch_decoder.toml -j 12 --record`` on the ECO variant was stopped after 23 of its
checks, once two of them had failed, because a repair was needed and a whole run on the repaired
database would follow. 18 passed (grid among them, with the new bumps), three were not applicable, and
two failed:

::

    FAIL  electrical   11 of 13 items passed, 76 s
            fail slew/func/SS: 4 pins over; worst place7727/A 0.3416 ns (at most 0.32), place8045/A 0.3294 ns (at most 0.32)
    FAIL  slack        28 of 30 items passed, 78 s
            fail hold/scan_shift/TT: -0.00029 ns (at least 0), axi_wstrb[1] to u_register_port.u_axi_lite_slave.access_wstrb[1]$_DFFE_PP_/D; 1 of 13781 endpoints miss
            fail hold/scan_shift/FF: -0.003373 ns (at least 0), axi_wstrb[1] to u_register_port.u_axi_lite_slave.access_wstrb[1]$_DFFE_PP_/D; 12 of 13781 endpoints miss, by 0.01501 ns in all

Setup passed in both modes (+8.5 ps at SS in func, +193.6 ps at FF; scan shift over 3.8 ns). Neither ir, drc, routing, power, lvs, mutants nor rtl had reported when the
run was stopped, so S9 has no verdict.

Both misses come from the last round. Because it routes every net again, the clock tree's wires change
after its hold repair: the failing path's capture register hangs behind the AXI clock gate, 28 ps after
the flop that the input delay refers to, and that difference grew during the reroute. Round 4 had
repaired these inputs to 20 ps on the previous route's parasitics. The transition misses are placement
buffers on long nets whose routed wires came out longer than estimated.

A new stage (``make pdcch_decoder-eco-final``, flow variant ``final``) starts from the ECO's routed
database and its extracted parasitics, and routes only the nets that it touches:

.. list-table::
   :header-rows: 1

   * - round
     - result
   * - 0, SS, func, transition
     - 5 nets, 5 buffers
   * - 1, FF, scan shift, hold (10 ps margin), touched nets routed
     - 43 hold buffers; 343 nets routed again

The touched nets routed with 1,507, 1,153, 1,140, 33, 5, 5 and 0 markers (about 50 minutes, 27.5 GB);
most of the first markers lay where the new cells sit on wires of neighbouring nets. The stage took
about an hour to its GDS.

Timing of the variant final
---------------------------

``signoff run signoff/pdcch_decoder.toml -j 12 --only slack,electrical`` on the variant final (a partial
run, not a sign-off)::

    FAIL  electrical   13 of 14 items passed, 81 s
            fail pending/*: nothing fails under the pending row pdcch_decoder:electrical: remove the row
    FAIL  slack        30 of 31 items passed, 81 s
            fail pending/*: nothing fails under the pending row pdcch_decoder:slack: remove the row
    figures: period_ns=1.0172 setup_slack_ns=0.008294 hold_slack_ns=0.004952

So every timing and electrical item passes, in both modes at SS, TT and FF, and the only failures are
the two pending rows, which were then removed:

.. list-table::
   :header-rows: 1

   * - figure
     - S9 (ECO variant)
     - variant final
   * - worst setup slack
     - +8.5 ps (SS, func)
     - +8.3 ps
   * - worst hold slack
     - -3.4 ps (FF, scan shift, 12 endpoints)
     - +5.0 ps
   * - pins over 320 ps
     - 4 (up to 341.6 ps, SS)
     - 0

Not run on the variant final: a whole sign-off (drc alone took about 50 minutes at S7), so drc, lvs,
power, the function checks and the verdict are still open.

Static drop, routing and layout checks on the variant final
-----------------------------------------------------------

``signoff run ... --only ir,routing`` (partial run, 9 minutes): routing passes (no router marker), and
the drop is within the limit, so the pending row for ir was removed::

    drop/VDD  1.6549 % (at most 2.5), 10.4 mV at u_engine_6 (73.086, 209.552)
    drop/VSS  1.9198 % (at most 2.5), 12.1 mV at u_engine_1 (257.082, 211.088)

The project's layout checks ran on the netlists and parasitics of the partial ``--only slack,electrical``
run for the top and of S8 for the engine, since no whole top sign-off has run on T11:

.. list-table::
   :header-rows: 1

   * - check
     - T11, variant final
     - T7
   * - clock_insertion
     - passes: insertion 500.4 ps (limit 595), skew 47.1 ps over 55,911 flops (limit 100), tap spread 9.6 ps (limit 15)
     - fails: 495.0, 202.3, 15.1 ps
   * - flat_timing
     - fails: setup -1.5 ps at SS in func, hold +8.8 ps at FF
     - fails: setup -350.6 ps
   * - scan_shift (Verilator, 2 minutes)
     - passes: 18 of 18 chains, 55,911 flops
     - passes (Icarus, 67 minutes)
   * - slvt_share
     - passes: top 9.5%, engine 13.3% (limit 32%)
     - passes: 10.7%, 13.3%
   * - hold_buffer_share
     - passes: top 4.44% (3,112 buffers), engine 1.32% (limit 8%)
     - passes: 2.13%, 1.32%

Flat timing per session (ps)::

    mode        corner    setup WNS   setup TNS  hold WNS   hold TNS   taps
    func        SS             -1.5        -1.5      44.4        0.0    9.6
    func        FF            182.3         0.0       8.8        0.0    7.9
    scan_shift  SS           3841.8         0.0      44.5        0.0    9.6
    scan_shift  FF           4211.8         0.0       8.8        0.0    7.9

The one flat miss is a top endpoint, ``u_dci_collector.ended_count_plus_one[8]`` (the worst endpoint at
global route too), which sign-off's timing of the top alone reads at +8.3 ps. The difference between
the two sessions was not analysed in this pass and stays open.
