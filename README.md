# Gamboge-PDCCH

Gamboge-PDCCH is the NR PDCCH blind decoder of a handset modem, in ASAP7 at 983.04 MHz. Each slot it
enumerates the PDCCH candidates of up to four carriers (TS 38.213 clause 10.1), fetches their LLRs from
the demodulator's CORESET buffer over a credited link, and decodes every candidate at every configured
DCI size on one of eight hardened polar engines (list-4 successive-cancellation decoding with CRC-24C and
RNTI masking). Detected DCIs leave on a 64-bit valid/ready port. Firmware programs the block over
AXI4-Lite at half the core clock. The top is `pdcch_decoder`; the engine partition is `polar_engine`,
placed eight times, with one 128x64 channel buffer and four 64x64 path memories each (40 SRAM macros).

![Routed engine, run E9](runs/polar_engine_route.png)
![Routed top after its ECO and repair stage, run T11](runs/pdcch_decoder_route.png)

The design is **not signed off**. The engine is signed off: SIGNOFF PASS with all 27 checks (run S8 on
E9, whose register-file supply vias were redrawn for the deck's M4 width rule; static drop 0.30%). The
top's last whole sign-off is S7 on T7 (FAIL). Run T11 took the top from synthesis with every fix since
then (denser grid, engine vias, abstract cut obstructions, balanced clock tree, M7 trunk guides) and
routed with no marker, and its ECO routed clean too. Sign-off S9 on the ECO variant was stopped after 23
checks, with setup met in both modes (+8.5 ps at SS), 18 checks passed, and two misses from the ECO's last round (hold
-3.4 ps in scan shift at FF, transition 341.6 ps at 4 pins). A stage on the routed database repairs
them (variant final): a partial run of sign-off's slack and electrical checks on it passes every item
(setup +8.3 ps, hold +5.0 ps). It has not had a whole sign-off yet. Every open item is listed under Status and in
`signoff/pending`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, engine | 983.04 MHz (1017.25 ps) | setup +26.4 ps, hold +8.8 ps at sign-off, both modes, SS and FF | S8 (as S6), 06ef05b |
| core clock, top | 983.04 MHz | setup +8.3 ps, hold +5.0 ps, both modes, SS, TT and FF (sign-off's slack check alone, variant final); S7 on T7: setup -272.5 ps, flat across both levels -350.6 ps | T11 variant final, f8eb9af; S7, 48286aa |
| decode cycles, N = 512, K = 164 | at most 1,800 | 1,624 | testbench workload run, b79fa31 |
| slot cycles, 80 decodings | at most 18,500 | 14,491 (17,822 with every return at 40 cycles) | testbench workload run, b79fa31 |
| engine cells | 42,000 (planned 21,000) | 55,359 synthesized | S6 |
| top cells, own logic | 30,000 (planned 15,000) | 29,943 synthesized; size check passes | S7 |
| clock insertion to engine flops | at most 595 ps | 500.4 ps at SS, routed (`check-clock_insertion` on a partial sign-off run's netlists) | T11 variant final, f8eb9af |
| tap spread | at most 15 ps | 9.6 ps at SS, routed (T7: 15.1) | T11 variant final, f8eb9af |
| clock skew, both levels | at most 100 ps | 47.1 ps at SS over 55,911 flops, routed (T7: 202.3) | T11 variant final, f8eb9af |
| flat timing, both levels | setup and hold met | setup -1.5 ps at SS in func (one top endpoint), hold +8.8 ps at FF | T11 variant final, f8eb9af |
| static IR drop | engine 0.5%, top 2.5% | engine 0.30% (S8); top 1.65% VDD, 1.92% VSS (sign-off's ir check alone; S7's grid read 7.23% and 8.07%) | S8; T11 variant final, f8eb9af |
| power | | engine 48.4 mW (S6), top 395.1 mW (S7), at SS | S6, S7 |
| SLVT share, hold buffers | 32% of cells, 8% of cell area | engine 13.3% and 1.32%, top 9.5% and 4.44% | E9, T11 variant final (`make check-slvt_share check-hold_buffer_share`) |
| mutants | 85% and 70% | top 27 of 30 and 17 of 20; engine 27 of 30 and 18 of 20 | S7, S6 |
| coverage, lines and branches | 90% | top 99.6% and 99.2%; engine met | S7, S6 |
| LLR return latency | at most 8 cycles | 8 at N = 128 and 512, every engine | `make check-llr_latency`, b79fa31 |

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its record.

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design review table
(`doc/design_review.rst`), the bit-accurate reference model (`model/`) and its generated cases, the RTL
of both levels, frozen at b79fa31 (see the plan's section on the RTL freeze; later RTL changes name their
reason: fdfdf04 restructures the DCI collector's beat choice and counters after T4's timing report), the self-checking testbench with all twelve runs passing (engine mutants 27 of 30 since cases `copies` and `fourth`), constraints for both modes at both
levels, the engine from RTL to GDS with its ECO stage and signed off (S6, and S8 after its via stage), the top routed with no
violation to GDS (T6) and through its ECO (T7) to a whole sign-off run (S7, FAIL), and the layout checks
of scan shift (18 of 18 chains intact), SLVT share and hold-buffer share, which pass on T7.

Open, each with its reason:

- Top sign-off: the last whole run is S7 on T7 (SIGNOFF FAIL). S9 on T11's ECO variant was stopped after
  23 checks (runs/sixth_pass.rst): 18 passed, among them grid with the new bumps, and slack and
  electrical failed on hold in scan shift (-3.4 ps at FF, -0.3 ps at TT, input paths into the AXI
  registers) and transition (4 pins, up to 341.6 ps at SS). Both come from the ECO's last round, which
  routes every net again after its repairs. The stage `make pdcch_decoder-eco-final` repairs them on the
  routed database (43 hold buffers, 5 buffers for transition) and routes only those nets. Sign-off's
  slack and electrical checks alone pass on its result; the whole sign-off has not run on it.
- Top drc: S7's 4,680 M4.W.3 and 49 V4/V5 markers are fixed in the engine's via stage and the abstract,
  and T11 routed with no marker, but no sign-off drc has run since S7. The static drop now passes
  (1.65% / 1.92%, sign-off's ir check alone on the variant final).
- Flat timing across both levels: setup -1.5 ps at SS in func at one top endpoint of the DCI collector,
  which the top's own sign-off timing reads at +8.3 ps; the cause of the difference is open. The clock
  check passes on T11 (skew 47.1 ps, tap spread 9.6 ps, insertion 500.4 ps), as do scan shift and both
  shares, all on the netlists of partial sign-off runs.
- `make signoff` has not yet run from a clean checkout; S7, S8 and S9 ran on the build folder's results.
  In a clean clone the engine's stages up to its routed GDS gave databases identical to E9's base run
  (the same checksums at every stage).
- The engine's ECO (E9, signed off in S6 and S8) was made before the ECO set the barred cells, and holds
  31 HB4xp67 hold buffers; its make rule keeps the new ECO options off, and a rebuild gave E9 again
  (same netlist and database, SPEF differing only in its date line).
- The register files' clock pins arrive 7 to 25 ps ahead of the engine's flops, short of the plan's
  40 ps.
- In scan shift, OpenSTA in the flow drops the scan flops' D-pin checks once SE is held at 1, while
  sign-off times them; the top's ECO leaves `scan_en` free in that mode so that both are repaired.
- The engine's ECO needs a hand-kept list of cells around which nets are routed again, against
  DRT-1231 (`flow/polar_engine/eco_clear.txt`).
- The engine is 2.6 times its planned size. `LIST_SIZE` = 4 is kept because the requirements fix the
  macro count at 40; the count at other list sizes is in the runs table.
- The top's own cell count was 30,392 at placement in T5, above the plan's 30,000 (29,943 synthesized; sign-off's size limit 45,000).

## Building and testing

Tools needed, as installed on the chip machine: Yosys (with read_slang), Verilator, Icarus Verilog,
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenSTA, KLayout, Python 3 with
NumPy, and the `signoff` command, which is the project's sign-off and is not part of this repository.
Only its SIGNOFF PASS signs a level off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock, design, testbench and coverage checks of `signoff` at both levels (mutants at the
top), the model's self-checks, the RTL checks, the engine flow through placement with its floorplan
check, and `signoff run --early` on each level.

Other targets:

    make signoff                 # both levels to GDS, sign-off at each level, then the layout checks
    make polar_engine-eco        # engine to GDS with its ECO stage
    make polar_engine-final      # engine's ECO database with its register-file vias redrawn, and its GDS
    make pdcch_decoder-final     # top to GDS on the engine's views
    make pdcch_decoder-eco       # top's ECO rounds on the routed database
    make pdcch_decoder-eco-final # repairs on the ECO's routed database, which sign-off reads
    make handoff                 # top's GDS, LEF, Liberty, netlist, SPEF and SDC in build/handoff
    make pictures                # layout pictures of both levels under runs/
    python3 model/gen_cases.py   # regenerate tests/cases from the model

`build/` holds every result and is not committed.
