import argparse
import json
import os
import sys
from concurrent.futures import ThreadPoolExecutor

import liberty

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from common import ROOT, fail, finish, run, write_report  # noqa: E402

NAME = "handoff_reproduction"
TOLERANCE = 5.0
SCENARIOS = [(mode, corner) for mode in ("func", "scan_shift") for corner in ("SS", "FF")]

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="hand-off folder")
parser.add_argument("--signoff", required=True, help="report.json of the top's sign-off")
parser.add_argument("--run", required=True, help="name of that sign-off run, for the report")
parser.add_argument("--work", required=True, help="folder for logs and library copies")
args = parser.parse_args()

engine_views = os.path.join(args.handoff, "polar_engine")
top_views = os.path.join(args.handoff, "pdcch_decoder")
gates = os.path.join(args.work, "liberty")
liberty.write_gate_copies(gates, ["SS", "FF"])


def view(corner, stem, suffix):
    """A view of one corner where the hand-off has one per corner, else the one for every corner."""
    for path in (os.path.join(top_views, f"{stem}_{corner}{suffix}"), os.path.join(top_views, f"{stem}{suffix}")):
        if os.path.exists(path):
            return path
    fail(NAME, f"the hand-off has no {stem}{suffix} for {corner}")


def session(scenario):
    """A fresh sta session on the hand-off's top netlist, parasitics, resolved SDC and Liberty views."""
    mode, corner = scenario
    inputs = {
        "REPRODUCE_LIBERTY": " ".join(liberty.corner_files(corner, gates,
                                                           os.path.join(engine_views, f"polar_engine_{corner}.lib"))),
        "REPRODUCE_NETLIST": view(corner, "pdcch_decoder", ".v"),
        "REPRODUCE_SPEF": view(corner, "pdcch_decoder", ".spef"),
        "REPRODUCE_SDC": os.path.join(top_views, f"pdcch_decoder_{mode}_{corner}.sdc"),
    }
    if not os.path.exists(inputs["REPRODUCE_SDC"]):
        fail(NAME, f"missing {inputs['REPRODUCE_SDC']}")
    log = os.path.join(args.work, f"reproduce_{mode}_{corner}.log")
    command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts/handoff/reproduce.tcl")]
    code, text = run(NAME, command, log, 1800, env=dict(os.environ, **inputs))
    for line in text.splitlines():
        words = line.split()
        if line.startswith("SLACK ") and len(words) == 5 and code == 0:
            return float(words[2]), float(words[4]), log
    fail(NAME, f"sta session {mode} {corner} gave no slack, see {log}")


with open(args.signoff) as handle:
    figures = json.load(handle)["figures"]
os.makedirs(args.work, exist_ok=True)
with ThreadPoolExecutor(max_workers=2) as pool:
    results = list(pool.map(session, SCENARIOS))

lines = [f"Worst slack of a fresh OpenSTA session on the hand-off views against the top's sign-off ({args.run}), in ps.",
         "Each session reads the top's netlist and parasitics, the resolved SDC of its mode and corner (port delays",
         "counted from the reference registers that sign-off chose at that corner), the engine's Liberty view of the",
         "corner and the ASAP7 libraries, whose clock gates are read without the condition on their CLK-to-GCLK",
         f"arcs, as sign-off reads them. A difference beyond {TOLERANCE:.0f} ps fails.",
         "",
         f"{'mode':12}{'corner':8}{'setup':>10}{args.run:>10}{'diff':>8}{'hold':>10}{args.run:>10}{'diff':>8}"]
misses = []
for (mode, corner), (setup, hold, log) in zip(SCENARIOS, results):
    row = f"{mode:12}{corner:8}"
    for side, value in (("setup", setup), ("hold", hold)):
        key = f"{side}_slack_{mode}_{corner}_ns"
        if key not in figures:
            misses.append(f"{key} missing from the sign-off report")
            row += f"{value:10.1f}{'-':>10}{'-':>8}"
            continue
        reference = figures[key] * 1000.0
        difference = value - reference
        if abs(difference) > TOLERANCE:
            misses.append(f"{side} {mode} {corner} {value:.1f} ps against {reference:.1f} ps")
        row += f"{value:10.1f}{reference:10.1f}{difference:8.1f}"
    lines.append(row)
verdict = "; ".join(misses) if misses else f"every figure within {TOLERANCE:.0f} ps of {args.run}"
lines += ["", f"{NAME} {'FAIL' if misses else 'PASS'}: {verdict}"]
print("\n".join(lines[7:-2]), flush=True)
write_report(os.path.join(args.handoff, "reproduction.txt"), lines, "scripts/handoff/reproduce.py")
finish(NAME, not misses, verdict)
