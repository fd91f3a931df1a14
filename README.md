# Gamboge-PDCCH

Gamboge-PDCCH is the NR PDCCH blind decoder of a handset modem, in ASAP7 at 983.04 MHz. Each slot it
enumerates the PDCCH candidates of up to four carriers (TS 38.213 clause 10.1), fetches their LLRs from
the demodulator's CORESET buffer over a credited link, and decodes every candidate at every configured
DCI size on one of eight hardened polar engines (list-4 successive-cancellation decoding with CRC-24C and
RNTI masking). Detected DCIs leave on a 64-bit valid/ready port. Firmware programs the block over
AXI4-Lite at half the core clock. The top is `pdcch_decoder`; the engine partition is `polar_engine`,
placed eight times, with one 128x64 channel buffer and four 64x64 path memories each (40 SRAM macros).

![Routed top (T16, release 1.1, signed off in S24): the H-tree in red, the register trees in orange and the top's own cells in grey, over the eight engine outlines](runs/pdcch_decoder_route.png)

Release 1.1 is signed off at both levels on the databases below (the top's is not yet rebuilt from the
committed files): the engine gates its register files' clocks and ten register groups (`doc/plan.rst`,
clock gating in the engine), and the top's register port and LLR return queue
follow the interface specification's rules for the order of accepted writes and for outstanding
requests (RTL at ae989e5). The gated engine (E13, rebuilt from RTL on an outline derived again for
53%) gives SIGNOFF PASS with 28 checks at 22.0 mW (S21, the same figures as S19 on E12). The top with
the mended RTL on that engine (T16) gives SIGNOFF PASS with 29 checks (S24 at 52f4d1f): setup +7.3 ps at
SS, hold +8.5 ps at FF, 184.6 mW against the design plan's target of 220 mW (release 1.0: 395.5 mW). All six
layout checks pass on these databases, and the hand-off was built from S24 (H3). The engine is rebuilt
from the committed files: E14 and E15, each built in an empty build folder, give S25 and S26 with S21's
figures. The top is
not: T16's base stage is T14's, routed before the step after global routing that opens the power strap
over the engines' clock and reset pins, and a build of daf78c5 from a clean checkout took another path
and stopped in eco-final's setup round with RSZ-0074, with no sign-off of the top. That round now
repairs by sizing alone (d296327); the top's rebuilds with it have been through the base flow only
(T17) and to global routing (T18), so S24's figures in runs/signoff.csv stand for T16 alone. See
Release 1.1 below, runs/fifteenth_pass.rst and runs/sixteenth_pass.rst.

Release 1.0 (commit 7bbb5a3): both levels rebuilt from RTL in a clean clone with an empty build folder
and signed off with sign-off's release bars (run S15): SIGNOFF PASS for the engine (29 checks) and the
top (30 checks), with lock, goals and record compared, and every project layout check passing. The
rebuilt layouts and netlists equal the signed-off ones (S8, S11), and the hand-off was built from
S15's outputs (H2). See Release 1.0 below.

## Targets and results

The table holds the figures of release 1.1: the engine E13 (S21, whose figures equal S19's on E12) and
the top T16 (S24), with the project's checks on them at 52f4d1f. Release 1.0's figures are in
runs/ninth_pass.rst and in the Release 1.0 section.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock 983.04 MHz, engine | setup and hold met, SS (hold also FF), 5% OCV, 30/10 ps uncertainty | setup +15.3 ps, hold +6.8 ps, both modes | S19 (E12), S21 (E13) |
| core clock 983.04 MHz, top | as above | setup +7.3 ps (SS, func, `dci_ready` into the DCI collector's counter), hold +8.5 ps (FF, both modes, DCI collector into its result FIFO's scan input) | S24, 52f4d1f |
| AXI clock 491.52 MHz, divided and synchronous | met | met in every mode and corner of S24, which reports the worst path over all clocks; paths captured by `axi_clk`: +247.2 ps at SS in a slow-corner session of the flow on T16 | S24; runs/fourteenth_pass.rst |
| scan shift 100 MHz | met | setup +3,916.0 ps at SS, hold +8.5 ps at FF | S24 |
| flat timing, both levels | setup and hold met in both modes | setup +7.3 ps at SS, hold +6.4 ps at FF, every flop clocked | `check-flat_timing` on S21 and S24, 52f4d1f; again in H3 |
| top I/O budgets | LLR 45% in and out, DCI 55%, AXI 50% of its period | set as specified in both modes; worst port setup +7.3 ps (`dci_ready`), output setup +57.8 ps (`llr_req_addr[2]`) | S24 |
| engine port budgets | ours, from flat timing | 50% in and out; worst hop setup +86.6 ps (dispatch into `u_engine_3`), hold +24.3 ps (`u_engine_7` into the collector) | H3 on S21 and S24 |
| full scan | every flop on a chain | 18 chains: 3,151 flops each in the engines, 2,712 and 2,713 in the top; 0 non-scan flops; all 18 chains shift intact through 55,841 flops | `check-floorplan` and `check-scan_shift` on E13 and T16, 52f4d1f |
| clock gating | gated registers | engine: 68 gates (10 on register-file clocks, 58 over ten register groups, 2,750 flop bits); top: 249 gates | `check-gate_equivalence`, 52f4d1f; T16's netlist |
| clock insertion to engine flops | at most 595 ps | 556.5 ps at SS (release 1.0: 500.4 ps; the gated engine's tree is 40 ps longer) | `check-clock_insertion` on S21 and S24, 52f4d1f |
| clock skew, both levels | at most 100 ps | 47.2 ps at SS over 55,841 flops | same |
| tap spread | at most 15 ps | 7.8 ps at SS, 6.8 ps at FF | same, and `check-flat_timing` |
| engine utilization | 53% | 53.3% | S19; `check-floorplan` on E13 |
| channels between engines | at most 12 um | 10.08 um | `check-floorplan` on T16 |
| outline goals | engine at most 16,800 um2, top at most 183,000 um2 | 16,143 um2 (143.112 x 112.8 um), 176,034 um2 (328.76 x 535.448 um) | S21, S24 (goals PASS) |
| SRAM macros | 40 | 40 (one 128x64 and four 64x64 in each engine) | S21, S24 |
| SLVT share | at most 32% of cells per level | engine 11.4%, top 8.8% | `check-slvt_share` on E13 and T16 |
| hold buffers | under 8% of cell area per level | engine 3.29%, top 4.71% | `check-hold_buffer_share` on E13 and T16 |
| static IR drop | 3% per rail; we split it 0.5% engine, 2.5% top | engine 0.20%; top 0.82% VDD, 0.80% VSS | S19, S24 |
| LLR return latency | at most 8 cycles | 8 at N = 128 and 512, every engine | `check-llr_latency`, 52f4d1f |
| decode cycles, N = 512, K = 164 | at most 1,800 | 1,624; every DCI header of every run equals the model's node schedule | testbench workload run; S24, S25 |
| slot cycles, workload case (48, 24 and 8 decodings at AL 4, 8 and 16) | at most 18,500 with an adjacent demodulator; at T = 40 the 8 credits carry at most one beat in 5 cycles, so the case's 3,456 beats need at least 17,280 (design plan, decode schedule) | 14,491 with returns within 4 cycles, 17,822 with returns within 1 to 40 | testbench workload run with `+latency_max=4` and `40`, ae989e5; S24 |
| cells | about 183,000 (engine 21,000 planned, top 15,000) | engine 49,114 synthesized (limit 63,000), top 30,070 (limit 45,000) | S19, S24 |
| power | design plan (clock gating in the engine): block at most 220 mW, engine at most 26 mW | engine 22.03 mW, block 184.62 mW, at SS on the workload run | S19, S24 |
| mutants | 85% and 70% | top 29 of 30 and 19 of 20; engine 26 of 30 and 18 of 20 | S24, S19; S25 and `make ci-function` at 7f257ff with the decode cycle comparison: the same counts |
| coverage, lines and branches | 90% | top 99.68% and 99.27%; engine 99.79% and 99.17% | S24, S19 |

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its record. Pictures of the routed engine
(E12, equal to E13) and of its placement are in runs/.

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design review table
(`doc/design_review.rst`), the bit-accurate reference model (`model/`) and its generated cases, the RTL
of both levels, frozen at b79fa31 (see the plan's section on the RTL freeze; later RTL changes name their
reason: fdfdf04 restructures the DCI collector's beat choice and counters after T4's timing report, the
engine's clock gating is release 1.1's change, and ae989e5 mends the register port's order of accepted
writes and the LLR return queue's count of outstanding requests, which broke the interface specification), the
self-checking testbench with all twelve runs passing, constraints for both modes at both levels,
release 1.0 (both levels signed off, rebuilt from a clean clone in S15, hand-off H2), and release 1.1:
the gated engine signed off (S19 on E12, S21 on E13), the top with the mended RTL signed off (S24 on
T16), the six layout checks and the three RTL checks passing on them, and the hand-off built from S24
(H3).

Open, each with its reason:

- The top of release 1.1 has not been rebuilt from the committed files, and `make signoff` from a clean
  checkout has not yet given a sign-off of it. A build of daf78c5 stopped in eco-final's setup round
  (RSZ-0074 at the QN net of `u_llr_return_queue.descriptor_read[1]`); that round now repairs by sizing
  alone, and `make eco-case` in CI shows the error and the mend on the flow's `gcd`. The rebuild T17 at
  d296327 ran its base flow to GDS (global route -3.9 ps with no overflow, detailed routing to 0
  markers, the flow's two-corner final report -32.85 ps). Its ECO, eco-final (with the setup round as
  mended) and sign-off have not run, so whether the mended round meets setup there, and S24's figures
  for a rebuilt top, are not known. T18 at cc75eed repeated T17 to global routing and was stopped in
  detailed routing. The engine (E14, S25; E15, S26) rebuilds exactly. `make signoff` from an empty build
  folder routes the top five times and takes more than a working session at 8 threads: E14's engine
  stages took 2 hours and E15's 4 hours 14 minutes on two machines of the same kind, and T17's base flow
  125 minutes.
- The ECO's setup round on the base database (variant `eco`, round 1) still rebuffers, and can stop with
  RSZ-0074 as eco-final's did; it passed on T15 and on the build of daf78c5.
- Sign-off's drc check runs its deck on a sample of a fifth of a die's windows. On release 1.1's top,
  S24's own draw and the draw with `--seed 1` pass with no marker beyond the rules that stock blocks
  break (852,600 and 857,285 markers in those 19 rules, which are not judged); they share 156 windows
  and together cover 558 of the 1,782, and the other 1,224 have not been checked. On the engine (E13,
  equal to E12), S21's draw and the draws with `--seed 1` to `8` and `11` to `39` all pass and cover 156
  of its 180 windows; the last sixteen draws added none. The 24 windows that no draw reached all lie in
  the engine's six westmost columns of windows, 15 in its four highest rows and 9 in its three lowest,
  over and beside the register files; sign-off's draw does not appear to pick them, and they have not
  been checked. A full run of the flow's KLayout deck on E13's GDS was stopped after 70 minutes at 20 GB
  beside a routing run, with no result. On release 1.0 fourteen top draws and forty engine draws covered
  1,647 of 1,870 and 159 of 180 windows (runs/ninth_pass.rst).
- The top's margins are thin: setup +7.3 ps at SS on `dci_ready` into the DCI collector's counter
  (release 1.0's thin path: +8.3 ps in S11), and hold +8.5 ps at FF from the DCI collector into its result
  FIFO's scan input (S24). What limits the setup path and what would raise it is in runs/ninth_pass.rst;
  that fix has not been taken in, and it needs the top routed again.
- eco-final's setup round (`make pdcch_decoder-final-setup`) on T15 reported +15.5 ps before routing,
  but its routed result read -15.3 ps; one pin swap in its log gave 28 ps, which points to nets timed
  without their wires after the swap. The round now sizes only. The path was mended by the reconnect
  step (`make pdcch_decoder-final-reconnect`, runs/fourteenth_pass.rst), which names one pin and one
  driver of T16's netlist. On T17's placement the two cells stand on the same buffer chain as in T16,
  but a rebuild whose later stages change that chain stops there with FLW-976, and where the chain
  stands the move keeps the logic but may not help timing.
- The flow's own final report at the top, whose session loads every corner, reads -14.67 ps at SS on a
  path from `u_axi_lite_slave.access_addr[3]` into `u_control_registers.access_rdata[14]`, which
  sign-off (S24) and a slow-corner session on the same database and parasitics time as met. The flow
  report is not used for the top's setup.
- In the ECO's routing rounds the router reports hundreds of markers in its first iterations even when
  it routes two nets (583 in T16's reconnect round), which it clears once its third iteration changes
  mode; where they lie was not looked into. Each such round takes 70 to 90 minutes.
- The gated engine's own clock skew is 29.2 ps against the 25 ps share that the plan gives it (S19;
  the specification's budget is 100 ps across both levels, and the flat check reads 47.2 ps), and its
  hold at FF is +6.8 ps.
- The gated engine's register-file clock pins: the design plan (clock gating in the engine) accepts each
  pin up to 10 ps after the engine flops' mean arrival, and on S21's engine the read and write clock
  pins of `u_list_decoder.g_memory[1].u_path_memory` arrive 60.0 and 58.6 ps after it at SS and 21.1 and
  15.5 ps after it at FF (`make report-register_file_lead` at 90a6a14; the other eight pins lead by 9.5
  to 53.3 ps). Sign-off's hold passes at FF (+6.8 ps) with the register files' inputs repaired, but the
  pin is outside what the plan allows. Its cause has not been looked into and the engine has not been
  rebuilt for it.
- The top's access to the engines' `clk` and `rst_n` pins: the top's M7 VSS strap covered the whole
  length of those 0.16 um tall M6 pins at every east (R180) engine, which left 24 markers in T13 and
  T14. A step after global routing (`flow/pdcch_decoder/engine_pins.tcl`) opens the strap over the pins
  and keeps the router to an M7 drop inside them; every routing round of T15 and T16 ended with 0
  markers, and S24's drc draw and ir check pass with the four openings (runs/thirteenth_pass.rst). In a
  base flow from global routing the step first ran in T17 (d296327): detailed routing ended with 0
  markers after 7 iterations in 97 minutes, where T14's base, routed before the step existed, kept 24
  after 64. T17 has not been signed off. `scripts/pin_trial.tcl`, the routing trial that proved the
  step, is outside the flow and CI; it runs at d351fff on T14's `5_1_grt.odb`.
- The engine's placement check (`make polar_engine-check`, run in CI) reads 50.0% utilization on E12's
  outline (50.014% on E12's placement, and on E13's, which equals it), at the lower edge of its 53 +- 3
  window: the outline is sized for 53.5% after hold repair, and the final database reads 53.3% (S19). A
  placement that comes out 2 um2 smaller fails it.
- In release 1.1 the engine's setup ECO repairs by sizing and pin swaps alone, because rebuffering
  stopped with RSZ-0074 on a scan-enable net whose global route reached 1 of its 83 pins (E10). The
  cause of the missing route was not found.
- The synthesis of release 1.1 merged the words of several register arrays (E10) while release 1.0's,
  from the same RTL of those modules, had not; what moved it is not known. Both levels now map register
  arrays word by word before synthesis can merge them, which keeps the RTL's register names for
  sign-off's `rtl` check (S19).
- Release 1.0's engine ECO (E9) holds 31 HB4xp67 hold buffers and needed a hand-kept clear list against
  DRT-1231, and its hand-off SDC counts port delays from sign-off's SS reference registers at every
  corner, so at FF it reads port hold up to 2.6 ps lower than sign-off (H1). Release 1.1's ECO keeps the
  barred cells out (no HB4xp67), and its hand-off resolves one SDC per mode and corner, whose fresh
  sessions reproduce S24 with no difference (H3).
- Until 3da7efc the flat timing check read the stock Liberty files, with which 2,260 flops behind clock
  gates had no clock in scan shift and were not timed; earlier flat figures in the run records (T7, T11
  before S11) carry that gap.
- In scan shift, OpenSTA in the flow drops the scan flops' D-pin checks once SE is held at 1, while
  sign-off times them; the top's ECO leaves `scan_en` free in that mode so that both are repaired.
- The engine is 2.3 times its planned size (49,114 cells synthesized against 21,000), and the block
  about 2.3 times the specification's 183,000 cells. `LIST_SIZE` = 4 is kept because the requirements
  fix the macro count at 40; the count at other list sizes is in the runs table.
- The top's own cell count is 30,070 synthesized (S24), above the plan's 30,000 (sign-off's size limit
  45,000).
- The register files' timing and power views are typical only, so every slack, power and drop figure that
  touches them is an estimate.

## Release 1.1

The change, its measurements and its review are in the plan's section on clock gating and in the design
review (DR-22 to DR-27); the runs are in runs/tenth_pass.rst to runs/sixteenth_pass.rst.

| figure | release 1.0 (S16, a rebuild at fb80757) | E10 (S17) | E12 (S19, signed off; E13 with S21 and E14 with S25 equal) |
|---|---|---|---|
| engine power at SS, workload run | 48.39 mW | 21.94 mW | 22.03 mW (goal at most 26 mW) |
| by group: macro, clock, sequential, combinational | 33.76, 6.42, 5.90, 2.32 mW | 12.00, 4.36, 3.61, 1.97 mW | 12.00, 4.40, 3.60, 2.03 mW |
| per register file (instance power; the macro group adds the IR plan's 6.6 mW) | 27.16 mW for five, 5.29 mW of each in its clock pins | 0.43 mW channel buffer, 1.24 mW each path memory | 0.43 mW channel buffer, 1.24 to 1.25 mW each path memory |
| engine outline | 143.976 x 115.744 um (16,664 um2) | 139.032 x 111.904 um (15,558 um2) | 143.112 x 112.8 um (16,143 um2) |
| synthesized cells | 55,364 | 49,416 | 49,114 |
| clock gates | 0 | 68 (10 on register-file clocks) | 68 |
| setup at SS, hold at FF | +26.4 ps, +8.8 ps | +18.5 ps, +4.2 ps | +15.3 ps, +6.8 ps |
| utilization | 53.8% | 55.5% | 53.3% (specification 53%) |
| clock latency, skew at SS (engine flops) | 231.0 ps, 24.4 ps | 272.5 ps, 48.9 ps | 271.3 ps, 29.2 ps |
| static drop | 0.30% | 0.27% | 0.20% |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL on `rtl` | SIGNOFF PASS, 28 checks |

E12 is the engine that the top of release 1.1 is built on. Against E10 it keeps the RTL's register names
in synthesis, sits on an outline derived again from E10's final area, and keeps the tracks over its pins
free for the top (ECO pin keep-outs), which removed T12's DRT-0073.

The top of release 1.1, against release 1.0's:

| figure | release 1.0 (S11, S15) | T16 (S24, signed off) |
|---|---|---|
| block power at SS, workload run | 395.5 mW | 184.62 mW (macros 176.26 mW, the eight engines at 22.03 mW each) |
| setup at SS, hold at FF | +8.3 ps, +5.0 ps | +7.3 ps, +8.5 ps |
| die | 330.168 x 546.968 um (180,591 um2) | 328.76 x 535.448 um (176,034 um2) |
| top cells, synthesized and placed | 29,943 | 30,070 and 36,013 |
| static drop, VDD and VSS | 1.65%, 1.92% | 0.82%, 0.80% |
| insertion to engine flops, skew over both levels, tap spread (flat check at SS) | 500.4 ps, 47.1 ps, 9.6 ps | 556.5 ps, 47.2 ps, 7.8 ps |
| coverage, mutants | 99.6% and 99.2%; 27 of 30 and 17 of 20 | 99.68% and 99.27%; 29 of 30 and 19 of 20 |
| sign-off verdict | SIGNOFF PASS, 29 checks (30 with the release bars) | SIGNOFF PASS, 29 checks |

What has run for release 1.1: the bench at both levels (all twelve runs pass, cycles unchanged; the top's
runs `regs` and `core_reset` hold the tests of the register port's order and the LLR link's outstanding
requests, and three generated cases in `tests/extra` catch three of S20's five surviving mutants, S22),
the RTL checks (`make checks-rtl` at 52f4d1f: four-state, LLR latency, and every register, output and
register-file input of the engine proved equal to release 1.0 with the gates taken as enables), the
engine to GDS (E12, again as E13 from an empty build folder) and its sign-off (S19, S21 with equal
figures), the top with the mended RTL through its ECO and eco-final (T15, S23 failing on setup alone),
eco-final's setup round and reconnect step (T16) and its sign-off (S24: SIGNOFF PASS), the six layout
checks on E13 and T16 (`make -k checks-layout` at 52f4d1f), the hand-off from S24 (H3, at 0da68b7)
and the integration notes with its figures, and the engine from the committed files in an empty build
folder (E14, and again E15) with its sign-off (S25 and S26, SIGNOFF PASS with S21's figures; the bench
now compares every DCI header's decode cycles with the model's node schedule). What has not: the top
from the committed files past its base flow (T17, T18), and the release run from a clean clone.

## Release 1.0

Release 1.0 is commit 7bbb5a3; the README names each release by its commit, since tags are not kept
with the project's history. The release run built commit 1b4bc1c; the commits from there
to 7bbb5a3 change documents, run records, the hand-off scripts, the layout-picture rule, one report
target, and the reports that the flat timing and clock insertion checks write for the hand-off (their
verdicts unchanged), and no RTL, constraint, flow configuration or sign-off configuration (`git diff
--stat 1b4bc1c 7bbb5a3`).

The runs that sign it (records in runs/ninth_pass.rst, excerpt in runs/excerpts/release_S15.txt):

- S15: `make signoff RELEASE=1` in a clean clone at 1b4bc1c with the lock beside it and an empty build
  folder, at 8 threads. It ran over two working sessions: stopped at the start of the top's eco-final
  stage, it was started again in the same clone and build folder and make took up there. The engine:
  SIGNOFF PASS with 29 checks; the top: SIGNOFF PASS with 30 checks; both under `--release`, with lock,
  goals and record PASS and the same figures as S13 and S14. All six layout checks passed (floorplan,
  SLVT share, hold-buffer share, clock insertion, flat timing, scan shift). The rebuilt DEFs, netlists
  and GDS equal those that S8 and S11 signed off (GDS with the date records left out).
- The layout checks again at c40115f in the same clone, with the check scripts of the release: all
  PASS with the same figures.
- H2: `make handoff HANDOFF_SIGNOFF_RUN=S15` at c40115f in the same clone, 14 minutes: the 38 files of
  the hand-off below with their manifest. A fresh OpenSTA session on its files reproduces S15 within
  2.6 ps; its files equal H1's but for the date lines of the GDS and SPEF files and the run named in the
  reproduction report.
- The test command (`make ci`) passed in CI at c40115f in 1,186 seconds.

The hand-off is listed under Hand-off, and what stays open at release 1.0 is the list under Status, each
item with its figures and reason. No locked limit was found to misstate the requirements.

## Hand-off

`make handoff` writes the hand-off into `build/handoff` from the signed-off databases and sign-off's
outputs, and the integration notes (`doc/integration.rst`) describe it with the outline, pins, clock,
power, resets, scan, timing contract and port budgets (release 1.1's figures, from T16, S24 and H3):

- engine: abstract (LEF), GDS, Liberty at SS, TT and FF, netlist and SPEF;
- top: GDS with the engines' layout, abstract, Liberty at SS, TT and FF, netlist, SPEF and one resolved
  SDC per mode (`func`, `scan_shift`) and corner (SS, TT, FF) that reads without sign-off's helper or
  the project's variables;
- flat setup and hold reports of both levels with extracted parasitics, both modes at SS and FF, with
  the tap arrivals and their spread, insertion, skew and the slack of every hop between the levels;
- the H-tree scripts as the flow runs them, a report in which a fresh OpenSTA session on the hand-off's
  files reproduces sign-off's slack (within 2.6 ps of S11 in H1 and of S15 in H2; with one SDC per mode
  and corner, with no difference from S24 in H3), and a manifest
  with each file's SHA-256 and the commit.

## Building and testing

Tools needed, as installed on the chip machine: Yosys (with read_slang), Verilator, Icarus Verilog,
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenSTA, KLayout, Python 3 with
NumPy, and the `signoff` command, which is the project's sign-off and is not part of this repository.
Only its SIGNOFF PASS signs a level off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock, design, testbench and coverage checks of `signoff` at both levels (mutants at the
top), the model's self-checks and the check of the testbench's decode cycle table against the model,
the RTL checks, the case of eco-final's setup round on the flow's `gcd` design (`make eco-case`), the
engine flow through placement with its floorplan check, and `signoff run --early` on each level. The engine's flow runs beside sign-off's checks, the
model and the RTL checks (`make -j 4`; `CI_JOBS`, 6 by default, sets sign-off's jobs), since they share
no file. `.ci/run` installs the tools that Debian packages (Icarus, Verilator, Yosys, make, Python 3)
with apt-get where they are missing, and stops when OpenROAD, OpenSTA or `signoff` is missing.

Other targets:

    make signoff                 # both levels to GDS, sign-off at each level (--record), then the layout checks
    make polar_engine-eco        # engine to GDS with its ECO stage
    make polar_engine-final      # engine's ECO database with its register-file vias redrawn, and its GDS
    make pdcch_decoder-final     # top to GDS on the engine's views
    make pdcch_decoder-eco       # top's ECO rounds on the routed database
    make pdcch_decoder-eco-final # repairs on the ECO's routed database, which sign-off reads
    make handoff                 # hand-off views of both levels, flat reports and manifest in build/handoff
    make signoff RELEASE=1       # as make signoff, with sign-off's release bars and the record compared
    make report-register_file_lead  # engine register files' clock lead on sign-off's routed engine
    make pictures                # layout pictures of both levels under runs/
    python3 model/gen_cases.py   # regenerate tests/cases and tests/extra from the model
    python3 model/schedule.py    # regenerate the testbench's decode cycle table from the model's node schedule

`build/` holds every result and is not committed.
