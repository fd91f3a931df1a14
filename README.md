# Gamboge-PDCCH

Gamboge-PDCCH is the NR PDCCH blind decoder of a handset modem, in ASAP7 at 983.04 MHz. Each slot it
enumerates the PDCCH candidates of up to four carriers (TS 38.213 clause 10.1), fetches their LLRs from
the demodulator's CORESET buffer over a credited link, and decodes every candidate at every configured
DCI size on one of eight hardened polar engines (list-4 successive-cancellation decoding with CRC-24C and
RNTI masking). Detected DCIs leave on a 64-bit valid/ready port. Firmware programs the block over
AXI4-Lite at half the core clock. The top is `pdcch_decoder`; the engine partition is `polar_engine`,
placed eight times, with one 128x64 channel buffer and four 64x64 path memories each (40 SRAM macros).

![Routed engine, run E8 after its ECO](runs/polar_engine_route.png)

The design is **not signed off**. The engine is routed to GDS and passes every sign-off check but its
static IR drop, 0.77% against 0.5% (run S4, SIGNOFF OPEN). The top meets timing at global route (T5)
with a rewritten engine abstract, and its detailed routing ended with 12 markers at pins of the R180
engines after 64 iterations, so it has no GDS and no sign-off run yet. Every open item is listed under Status and in
`signoff/pending`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, engine | 983.04 MHz (1017.25 ps) | setup +26.3 ps, hold +8.8 ps at sign-off, both modes, SS and FF | S4, eeeb652 |
| core clock, top | 983.04 MHz | setup +4.2 ps, hold +10.1 ps (AXI hold left to sign-off) after global-route repair | T5, 834c11d |
| decode cycles, N = 512, K = 164 | at most 1,800 | 1,624 | testbench workload run, b79fa31 |
| slot cycles, 80 decodings | at most 18,500 | 14,491 (17,822 with every return at 40 cycles) | testbench workload run, b79fa31 |
| engine cells | 42,000 (planned 21,000) | 55,359 synthesized | S4 |
| top cells, own logic | 30,000 (planned 15,000) | 30,392 placed | T5 |
| clock insertion to engine flops | at most 595 ps | 546 ps at SS (taps 328.0 ps, engine 217.8 ps), placement parasitics | T5 |
| tap spread | at most 15 ps | 0.3 ps at SS, placement parasitics | T5 |
| static IR drop | engine 0.5%, top 2.5% | engine 0.77% VDD, 0.67% VSS (miss; 1.56% in S3); top not measured | S4 |
| engine power | | 48.4 mW at SS | S4 |
| SLVT share, hold buffers | 32% of cells, 8% of cell area | engine 13.2% and 1.26%; top not routed | E7 |
| mutants | 85% and 70% | top 27 of 30 and 17 of 20; engine 27 of 30 and 18 of 20 | M2, S4 |
| coverage, lines and branches | 90% | met at both levels | S4 and a top coverage run, c0b8098 |
| LLR return latency | at most 8 cycles | 8 at N = 128 and 512, every engine | `make check-llr_latency`, b79fa31 |

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its record.

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design review table
(`doc/design_review.rst`), the bit-accurate reference model (`model/`) and its generated cases, the RTL
of both levels, frozen at b79fa31 (see the plan's section on the RTL freeze; later RTL changes name their
reason: fdfdf04 restructures the DCI collector's beat choice and counters after T4's timing report), the self-checking testbench with all twelve runs passing (engine mutants 27 of 30 since cases `copies` and `fourth`), constraints for both modes at both
levels, and the engine from RTL to GDS with its ECO stage.

Open, each with its reason:

- Engine static IR drop, 0.77% on VDD and 0.67% on VSS against 0.5% (S4). The register files now have
  their own grid (path memories at 0.28%); the worst drop is at row pieces beside each macro's halo,
  which start east of the nearest M5 strap. The grid needs a strap pair at each macro's east edge.
- The register files' clock pins arrive 7 to 25 ps ahead of the engine's flops, short of the plan's
  40 ps.
- Top detailed routing (T5) ended with 12 markers at pins of the R180 engines after 64 iterations. The
  top's GDS, hand-off views, sign-off run, flat timing and clock insertion check wait for it.
- AXI hold is left to sign-off's single-corner analysis, because the flow's two-corner session gives the
  AXI clock the slow latency at the fast corner; it is not measured yet.
- The engine's ECO needs a hand-kept list of cells around which nets are routed again, against
  DRT-1231 (`flow/polar_engine/eco_clear.txt`).
- The engine is 2.6 times its planned size. `LIST_SIZE` = 4 is kept because the requirements fix the
  macro count at 40; the count at other list sizes is in the runs table.
- The top's own cell count (30,392 in T5) is above the plan's 30,000 and within sign-off's 45,000.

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
    make pdcch_decoder-final     # top to GDS on the engine's views
    make handoff                 # top's GDS, LEF, Liberty, netlist, SPEF and SDC in build/handoff
    make pictures                # layout pictures of both levels under runs/
    python3 model/gen_cases.py   # regenerate tests/cases from the model

`build/` holds every result and is not committed.
