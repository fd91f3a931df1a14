Top: scan gating, first clock trees and route (T3, T4)
======================================================

T3 is the top of commit b79fa31 (scan signals behind test gates) on the engine views of E6, taken through
placement, the H-tree and the tree builder, and then to global routing in three attempts. T4 is the top
on the views of the engine run E7, to GDS and sign-off.

Placement
---------

With ``scan_en``, ``scan_in`` and ``scan_out`` held by ``scan_mode`` the scan ports have no functional
paths, and the top places clean::

    worst slack max 1.5
    tns max 0.0
    worst slack min 5.9
    cells 30307 (SLVT 11.9%), cell area 4616 um2 with taps, macros 133315 um2, utilization 77.2%

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - T2
     - T3
   * - setup WNS at placement (ps)
     - -283.6
     - +1.5
   * - setup TNS (ps)
     - -450,899
     - 0
   * - top cells
     - 30,210
     - 30,307

Clock trees
-----------

The first tree used RVT BUFx12f trunk buffers every 100 um, and RVT tree buffers below the register
roots. At SS the taps arrived at 485.6 ps and the engines' flops at 717 ps, over the 595 ps limit::

    [INFO FLW-0953] tap spread: 0.3 ps
    [INFO FLW-0956] padding 0: top flops 697.8 ps, engine flops 717.3 ps

The same run reported hold misses of up to -405 ps into the AXI registers, which repair could not
remove (RSZ-0064, 2,526 hold buffers). The path report shows why: at the fast corner the AXI clock's
edge at ``htree_root`` came at 253.6 ps, against 136.5 ps for the core clock through the same buffers,
because with both corners loaded the generated clock takes the slow corner's latency up to its gate.
Sign-off times one corner a session and does not see this, so the flow now drops hold checks to and from
``axi_clk`` in its own constraints after the tree and leaves AXI hold to sign-off.

With SLVT trunk buffers every 70 um, a repeater halfway along each level-1 branch, SLVT tap buffers and
LVT tree buffers::

    [INFO FLW-0952] tap u_engine_0: 324.6 ps
    [INFO FLW-0953] tap spread: 0.3 ps
    [INFO FLW-0956] padding 0: top flops 505.5 ps, engine flops 537.4 ps
    [INFO FLW-0956] padding 1: top flops 543.1 ps, engine flops 536.3 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure at SS
     - RVT trunk
     - SLVT trunk, repeaters
   * - tap arrival (ps)
     - 485.6
     - 324.6
   * - engines' mean flop arrival (ps)
     - 717.3
     - 537.4
   * - top's mean flop arrival, padded (ps)
     - 732.0
     - 543.1
   * - setup WNS after the tree's repair (ps)
     - -106.7
     - -28.7

The worst remaining path after the tree runs from ``dci_ready`` (55% of the period outside) through 14
levels of logic to ``u_dci_collector.sent_count[8]``. Its register is clocked 53 ps ahead of the mean
arrival that the port budget counts from, so the skew among the port registers costs most of the miss.

Routing attempts
----------------

* Global routing stopped at pin access: ``[ERROR DRT-0073] No access point for
  u_engine_0/dispatch_desc_cinit[0]``. The error is per engine master, not per instance, and DRT stops
  at the first pin. Moving the pin by 0.24 um did not help, an abstract without obstructions passed, and
  one without the M5 obstruction passed too, so the abstract now opens each pin on its layer and, with
  0.2 um of margin, on the layer above. A margin of 0.1 um still failed on ``llr_data[0]``.
* The repeater halfway along level 1 stood at the same point as the inner level-2 buffer, and detailed
  placement stopped (DPL-0033, ``htree_l2_north_south`` overlaps ``htree_l1_north_repeater``). The
  repeater now stands 3 um west of the centre line.
* The test gates' outputs are constant in func, so ``scan_enable`` went to routing unbuffered with 5,671
  loads (DRT-0120). Placement repair now buffers it with ``scan_mode`` free.

T4: the top on the final engine views
-------------------------------------

T4 took the top of commit c0b8098 from synthesis on the views of the engine after its ECO (E7), with 8
threads: synthesis to placement 10 min, tree 6 min, global routing 5 min::

    [INFO FLW-0952] tap u_engine_0: 327.0 ps
    [INFO FLW-0953] tap spread: 0.3 ps
    [INFO FLW-0956] padding 1: top flops 545.5 ps, engine flops 537.3 ps
    [INFO RSZ-0032] Inserted 851 hold buffers.
    Total          6936791        667725            9.63%             0 /  0 /  0
        final |       2 |     124 |       13 |      0 |     9 |    +0.0% |  -24.769 |    -7520.7 |     -108.3 |     32 | u_dci_collector.sent_count\[8\]$_SDFFE_PP0P_/D

Global routing had no overflow, with M3 the busiest layer at 21%. Setup after its repair is -24.8 ps on
32 endpoints, all behind ``dci_ready``; hold is met in the flow's own constraints (AXI hold aside).

Detailed routing did not converge in the time this pass had::

    [INFO DRT-0199]   Number of violations = 17431.
    [INFO DRT-0199]   Number of violations = 7340.
    [INFO DRT-0199]   Number of violations = 6559.

The first two iterations took 17 and 21 minutes on 8 threads at 22 GB, for a top whose layers are at
most a fifth used, against 9 and 7 minutes for the denser engine, and the third left 6,559 violations.
The run was in its fourth iteration when this pass ended, so the top has no GDS, no hand-off views and no
sign-off run yet. The cause was not read from the router's markers, whose first report comes at
iteration 5. The suspects are the engine abstract's pin windows on M4 and M5 and the 517 M6 obstruction
strips of each engine, which every router worker over an engine has to check.

Open after T4:

* detailed routing of the top, then its final report, GDS, hand-off views and sign-off;
* the ``dci_ready`` path (-24.8 ps) and the spread of the port registers' clock arrival (53 ps);
* AXI hold, which the flow leaves to sign-off's single-corner analysis.
