import argparse
import os
from concurrent.futures import ThreadPoolExecutor

from common import ENGINE_SIGNOFF, TOP_SIGNOFF, clock_lines, figure, finish, flat_inputs, flat_session, write_report

NAME = "flat_timing"

parser = argparse.ArgumentParser()
parser.add_argument("--engine", default=ENGINE_SIGNOFF, help="sign-off output folder of polar_engine")
parser.add_argument("--top", default=TOP_SIGNOFF, help="sign-off output folder of pdcch_decoder")
parser.add_argument("--sdc", help="one SDC for every session instead of the top's sign-off constraints")
parser.add_argument("--report", help="folder for the timing reports, the clock arrivals and the hop table")
parser.add_argument("--jobs", type=int, default=4, help="sessions at once (each needs several GB)")
args = parser.parse_args()


def session_report(scenario):
    return os.path.join(args.report, f"{scenario[0]}_{scenario[1]}") if args.report else None


# One session a mode and corner, at most four at once
scenarios = [(mode, corner) for mode in ("func", "scan_shift") for corner in ("SS", "FF")]
for mode, corner in scenarios:
    flat_inputs(NAME, args.engine, args.top, args.sdc, mode, corner)
with ThreadPoolExecutor(max_workers=min(4, max(1, args.jobs))) as pool:
    sessions = list(pool.map(lambda scenario: flat_session(NAME, args.engine, args.top, args.sdc, *scenario,
                                                           report=session_report(scenario)), scenarios))

lines = [f"{'mode':12}{'corner':8}{'setup WNS':>11}{'setup TNS':>12}{'hold WNS':>10}{'hold TNS':>11}{'taps':>7}"]
worst_setup = worst_hold = None
unannotated = 0
unclocked = 0
for (mode, corner), session in zip(scenarios, sessions):
    taps = session["taps"].values()
    spread = f"{max(taps) - min(taps):.1f}" if len(taps) == 8 else "-"
    lines.append(f"{mode:12}{corner:8}{session['setup_wns']:11.1f}{session['setup_tns']:12.1f}"
                 f"{session['hold_wns']:10.1f}{session['hold_tns']:11.1f}{spread:>7}")
    worst_setup = session["setup_wns"] if worst_setup is None else min(worst_setup, session["setup_wns"])
    worst_hold = session["hold_wns"] if worst_hold is None else min(worst_hold, session["hold_wns"])
    unannotated += session["unannotated"]
    unclocked += session["unclocked"]

# Integration notes: where the port budgets count from, against the mean over both levels' registers
lines.append("\nport reference registers (sign-off's choice at the top's mean) and the mean over both levels")
for (mode, corner), session in zip(scenarios, sessions):
    for clock, mean in sorted(session["means"].items()):
        lines.append(f"{mode:12}{corner:8}{clock:10} mean over both levels {mean:7.1f} ps")
    for pin, arrival in sorted(session["references"].items()):
        lines.append(f"{mode:12}{corner:8}reference {pin} {arrival:7.1f} ps")
print("\n".join(lines), flush=True)

figure("flat_setup_wns_ps", f"{worst_setup:.1f}")
figure("flat_hold_wns_ps", f"{worst_hold:.1f}")
summary = f"worst setup slack {worst_setup:.1f} ps, worst hold slack {worst_hold:.1f} ps over both modes at SS and FF"
if unannotated:
    summary += f", {unannotated} drivers without parasitics"
if unclocked:
    summary += f", {unclocked:.0f} flop clock pins that no clock reaches (summed over the sessions)"
passed = worst_setup >= 0 and worst_hold >= 0 and unannotated == 0 and unclocked == 0

# HAND-OFF REPORTS
if args.report:
    script = "scripts/checks/flat_timing.py"
    write_report(os.path.join(args.report, "summary.txt"),
                 lines + ["", f"{NAME} {'PASS' if passed else 'FAIL'}: {summary}"], script)
    # One line per hop, mode and corner; "-" where no timed path crosses the hop in that mode
    hops = ["# Worst slack at the pins that each hop drives, in ps", f"{'from':12}{'to':12}{'signals':15}{'mode':12}{'corner':8}{'pins':>6}{'setup ps':>10}{'hold ps':>10}"]
    for (mode, corner), session in zip(scenarios, sessions):
        for hop, (pins, setup, hold) in session["hops"].items():
            source, rest = hop.split(">")
            target, signals = rest.split(":")
            hops.append(f"{source:12}{target:12}{signals:15}{mode:12}{corner:8}{pins:6d}{setup:>10}{hold:>10}")
        write_report(os.path.join(session_report((mode, corner)), "clock.txt"), clock_lines(session), script)
    write_report(os.path.join(args.report, "hops.txt"), hops, script)

finish(NAME, passed, summary)
