Engine: first clock tree, route and sign-off (E6, S1)
=====================================================

E6 took the engine of commit b79fa31 from placement through the clock tree, routing and the final
report on 8 threads (placement 14 min, tree 8 min, global and detailed routing 33 min, final report and
GDS 5 min). S1 is the first whole sign-off run on that database
(``signoff run signoff/polar_engine.toml -j 6``, 10 min).

Clock tree
----------

The first tree tapped each register file's clock pins straight from a tree net. Chosen at the driver's
arrival, the pins came out 9 to 41 ps after the flops' mean instead of 40 ps ahead, because the register
files stand at the north and south edges and the wire from the chosen net runs across the block. A
dedicated buffer beside each register file, joined to the tree net that measures closest to the target,
gave::

    [INFO FLW-0964] u_list_decoder.g_memory\[3\].u_path_memory.u_macro tapped from clknet_1_0_0_clk, 15.4 ps from target
    [INFO FLW-0963] u_channel_buffer.u_macro/rclk arrival 257.4 ps, 13.2 ps ahead of the flops' mean 270.7 ps
    [INFO FLW-0963] u_list_decoder.g_memory[3].u_path_memory.u_macro/rclk arrival 245.7 ps, 24.9 ps ahead of the flops' mean 270.7 ps
    [INFO RSZ-0032] Inserted 1282 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - register files on the tree net
     - own buffer each
   * - register file clock pins against the flops' mean (ps)
     - 9 to 41 late
     - 7 to 25 early
   * - flops' mean arrival at SS, placement parasitics (ps)
     - 261
     - 271
   * - hold buffers
     - 1,264
     - 1,282

The hold buffer count hardly moved, so the register files are not what hold repair spends its buffers
on. The plan's 40 ps lead is not reached; the lead is listed as a miss in the pending list.

Routing
-------

::

    Total          1918351        531551           27.71%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 19981.
    [INFO DRT-0199]   Number of violations = 0.

Global routing had no overflow, and detailed routing went from 19,981 violations after the first pass to
none. The ORFS final report gave a static drop of 2.64% on VDD with its own source model.

Sign-off S1
-----------

::

    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.005498 ns (at least 0), scan_en to u_list_decoder.u_llr_update.low_word[1][36]$_DFFE_PP_/SE; 6 of 19386 endpoints miss
    OPEN  electrical   6 of 13 items passed
          fail slew/func/SS: 53 pins over; worst _093799_/B 0.3852 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
    OPEN  structure    5 of 6 items passed
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode

Placement, macros, grid, routing, antennas, DRC, LVS, equivalence, RTL, crossings, corners, parasitics,
clocks, constraints and exceptions passed; their pending rows must go. Hold passed at +9.3 ps. The bench,
gate-level simulation, coverage, mutants, power and IR drop did not run, because the engine's bench list
lacked the new test gate (fixed in ``designs/polar_engine.json``).

The 53 slew misses are the loads of one 106-load net driven by a BUFx10, ``place7657``; the flow's
estimate kept it under 320 ps. The six setup misses are on the ``scan_en`` tree, 11 ps worse than the
flow's own +5.9 ps after global routing. The unread ``scan_mode`` is allowed with its reason, since the
engine has nothing for test mode to open.

Fixes that followed
-------------------

* The ECO stage on the routed database (port buffer, ``repair_design``, setup and hold): detailed
  routing stopped twice with DRT-1231 on the SE pin of
  ``u_list_decoder.u_leaf_update.g_path[2].own_alpha2[7]``, which no edit had touched, the second time
  with the nets of every cell within 1 um of a changed cell rerouted too.
* So the flow itself was changed and the engine run again from placement (E7): setup margin 20 ps, slew
  and capacitance margins 20%, and a port buffer from the scan stitch where a chain end meets its port.

Second run (E7, S2)
-------------------

E7 ran the engine again from placement with those changes (61 min to GDS on 8 threads), then the ECO
stage on its routed database (20 min: 2 cells swapped to a faster Vt, 7 hold buffers, 481 nets routed
again, no violation left)::

    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO FLW-0981] 481 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The first sign-off run on it stopped in every netlist check, because the stitch had named the new port
buffer and its output net alike (``scan_out_buffer_0``), which makes the written Verilog illegal. The net
is now named ``scan_out_port_0`` by the stitch, and the ECO renames any net that shares an instance's
name; the database of E7 was renamed so and its final report and GDS written again.

S2 (``signoff run signoff/polar_engine.toml -j 6``, 17 min)::

    OPEN  ir           0 of 2 items passed, 920 s
          fail drop/VDD: 1.5598 % (at most 0.5), 9.83 mV at u_list_decoder.g_memory[1].u_path_memory.u_macro (23.62, 100.368)
          fail drop/VSS: 1.5465 % (at most 0.5), 9.74 mV at u_list_decoder.g_memory[3].u_path_memory.u_macro (23.62, 15.024)
    OPEN  mutants      1 of 2 items passed, 1002 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    figures: ... cell_area_um2=7385.4 ... power_mw=48.526 period_ns=1.0172 setup_slack_ns=0.023759 hold_slack_ns=0.009801

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - S1 (E6)
     - S2 (E7 with its ECO)
   * - setup slack (ps)
     - -5.5
     - +23.8
   * - hold slack (ps)
     - +9.3
     - +9.8
   * - slew misses
     - 53
     - 0
   * - ports without a buffer
     - 1
     - 0
   * - static drop, worst rail
     - not run
     - 1.56% (limit 0.5%)
   * - mutants caught
     - not run
     - 24 of 30 (bar 85%)

Every other check passed and its pending row was removed. Two misses stay open:

* The static drop is three times the engine's share. The worst points are the path memories on the west
  edge, whose M4 supply bars are reached from the M5 straps alone, and the engine is fed at its M6 pins.
  The grid needs straps over the macro rows; that changes the floorplan stage and was not run.
* The engine's bench played only the workload run. It now plays every run of the top bench, which the
  next sign-off run measures.

Recorded run (S3)
-----------------

S3 ran the whole sign-off again with the engine bench playing all twelve runs and the pending list
updated (``signoff run signoff/polar_engine.toml -j 6 --record``, 19 min), and wrote the engine's figures
to ``runs/signoff.csv``::

    OPEN  mutants      1 of 2 items passed, 1148 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN polar_engine (not signed off): 25 passed; open: mutants, ir

The gate-level simulation (24 items), DRC, LVS, equivalence and coverage passed. The seven survivors
are in ``u_engine_0``: the partial-sum word match, a gold-sequence matrix row, a pointer-table set
condition, the engine control's done flag, the list decoder's outcome code, and the lost resets of the
CRC payload and the chain stage's output valid (five drawn over all modules, two in control logic).

Project checks on the engine
----------------------------

The layout checks that can run on one level were run on the engine of E7 after its ECO::

    slvt_share PASS: SLVT cells polar_engine 7388 of 56002 (13.2%), limit 32% per level
    hold_buffer_share PASS: polar_engine 1269 buffers, 1.26% of the cell area, limit under 8% per level
    scan_shift PASS: 2 of 2 chains shift intact, 6310 of 6310 scan flops

``make checks-layout`` still fails as a whole, because flat timing, clock insertion and the top's
shares need the routed top, which does not exist yet.
