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

Both levels are signed off. The top: SIGNOFF PASS with all 29 checks (run S11 on T11, variant `final`:
setup +8.3 ps at SS, hold +5.0 ps at FF, no DRC marker beyond the rules that stock blocks break, static
drop 1.65% / 1.92%). The engine: SIGNOFF PASS with all 27 checks (run S8 on E9; static drop 0.30%). The
project's own layout checks pass on S11's outputs: flat timing across both levels, clock insertion,
scan shift and both shares. `make signoff` ran to its end in a clean checkout at 7f26f43 (S12): it
rebuilt both levels to the same databases, signed both off (SIGNOFF PASS) and passed every layout check
with the same figures. What stays open is listed under Status.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, engine | 983.04 MHz (1017.25 ps) | setup +26.4 ps, hold +8.8 ps at sign-off, both modes, SS and FF | S8 (as S6), 06ef05b |
| core clock, top | 983.04 MHz | setup +8.3 ps, hold +5.0 ps at sign-off, both modes, SS, TT and FF | S11 on T11 variant final (built at f8eb9af); S12 from a clean checkout at 7f26f43 |
| decode cycles, N = 512, K = 164 | at most 1,800 | 1,624 | testbench workload run, b79fa31 |
| slot cycles, 80 decodings | at most 18,500 | 14,491 (17,822 with every return at 40 cycles) | testbench workload run, b79fa31 |
| engine cells | 42,000 (planned 21,000) | 55,359 synthesized | S6 |
| top cells, own logic | 30,000 (planned 15,000) | 29,943 synthesized; size check passes (27,362 logic cells, limit 45,000) | S11 |
| clock insertion to engine flops | at most 595 ps | 500.4 ps at SS, routed (`check-clock_insertion` on S11's outputs) | S11, 3da7efc |
| tap spread | at most 15 ps | 9.6 ps at SS, routed (T7: 15.1) | S11, 3da7efc |
| clock skew, both levels | at most 100 ps | 47.1 ps at SS over 55,911 flops, routed (T7: 202.3) | S11, 3da7efc |
| flat timing, both levels | setup and hold met | setup +8.3 ps at SS, hold +5.0 ps at FF, both modes, every flop clocked (`check-flat_timing` on S11's outputs) | S11, 3da7efc |
| static IR drop | engine 0.5%, top 2.5% | engine 0.30%; top 1.65% VDD, 1.92% VSS | S8; S11 |
| power | | engine 48.4 mW (S6), top 395.5 mW (S11), at SS on the workload run | S6, S11 |
| SLVT share, hold buffers | 32% of cells, 8% of cell area | engine 13.3% and 1.32%, top 9.5% and 4.44% | E9, S11 (`make check-slvt_share check-hold_buffer_share`) |
| mutants | 85% and 70% | top 27 of 30 and 17 of 20; engine 27 of 30 and 18 of 20 | S11, S6 |
| coverage, lines and branches | 90% | top 99.6% and 99.2%; engine met | S11, S6 |
| LLR return latency | at most 8 cycles | 8 at N = 128 and 512, every engine | `make check-llr_latency`, b79fa31 |

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its record.

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design review table
(`doc/design_review.rst`), the bit-accurate reference model (`model/`) and its generated cases, the RTL
of both levels, frozen at b79fa31 (see the plan's section on the RTL freeze; later RTL changes name their
reason: fdfdf04 restructures the DCI collector's beat choice and counters after T4's timing report), the
self-checking testbench with all twelve runs passing (engine mutants 27 of 30 since cases `copies` and
`fourth`), constraints for both modes at both levels, the engine from RTL to GDS with its ECO stage and
signed off (S6, and S8 after its via stage), the top from synthesis (T11) through its ECO and repair
stage to GDS and signed off (S11, runs/seventh_pass.rst), and the project's layout checks on S11's
outputs: flat timing (setup +8.3 ps, hold +5.0 ps), clock insertion (500.4 ps, skew 47.1 ps, tap spread
9.6 ps), scan shift (18 of 18 chains intact), SLVT share and hold-buffer share, and `make signoff` in a
clean checkout (S12 at 7f26f43, runs/eighth_pass.rst: both levels SIGNOFF PASS, databases identical to
the signed-off ones, every layout check passing).

Open, each with its reason:

- Sign-off's drc check runs its deck on 374 of the top's 1,870 windows and 36 of the engine's 180 (its
  own sample of a fifth). Seven top draws (S11's and `--seed 1` to `6`) and sixteen engine draws (S8's
  and seeds 1 to 15) found no marker beyond the rules that stock blocks break; together they checked
  1,273 of the top's windows (the middle column between the engines nearly whole) and 149 of the
  engine's (runs/eighth_pass.rst). The other 597 and 31 windows have not been checked, and the markers
  in the stock rules (868,222 in S11's draw) are not judged.
- The top's setup margin is thin: +8.3 ps at SS on `dci_ready` into the DCI collector's counters
  (55% outside budget), and the hold margin +5.0 ps at FF in scan shift on `axi_wdata` into the AXI
  registers.
- Until 3da7efc the flat timing check read the stock Liberty files, with which 2,260 flops behind clock
  gates had no clock in scan shift and were not timed; earlier flat figures in the run records (T7, T11
  before S11) carry that gap.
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
check, and `signoff run --early` on each level. The engine's flow runs beside sign-off's checks, the
model and the RTL checks (`make -j 4`; `CI_JOBS`, 6 by default, sets sign-off's jobs), since they share
no file.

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
