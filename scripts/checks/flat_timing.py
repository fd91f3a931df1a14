import argparse
from concurrent.futures import ThreadPoolExecutor

from common import ENGINE_SIGNOFF, TOP_SIGNOFF, figure, finish, flat_inputs, flat_session

NAME = "flat_timing"

parser = argparse.ArgumentParser()
parser.add_argument("--engine", default=ENGINE_SIGNOFF, help="sign-off output folder of polar_engine")
parser.add_argument("--top", default=TOP_SIGNOFF, help="sign-off output folder of pdcch_decoder")
parser.add_argument("--sdc", help="one SDC for every session instead of the top's sign-off constraints")
args = parser.parse_args()

# One session a mode and corner, at most four at once
scenarios = [(mode, corner) for mode in ("func", "scan_shift") for corner in ("SS", "FF")]
for mode, corner in scenarios:
    flat_inputs(NAME, args.engine, args.top, args.sdc, mode, corner)
with ThreadPoolExecutor(max_workers=4) as pool:
    sessions = list(pool.map(lambda scenario: flat_session(NAME, args.engine, args.top, args.sdc, *scenario),
                             scenarios))

print(f"{'mode':12}{'corner':8}{'setup WNS':>11}{'setup TNS':>12}{'hold WNS':>10}{'hold TNS':>11}{'taps':>7}")
worst_setup = worst_hold = None
unannotated = 0
unclocked = 0
for (mode, corner), session in zip(scenarios, sessions):
    taps = session["taps"].values()
    spread = f"{max(taps) - min(taps):.1f}" if len(taps) == 8 else "-"
    print(f"{mode:12}{corner:8}{session['setup_wns']:11.1f}{session['setup_tns']:12.1f}"
          f"{session['hold_wns']:10.1f}{session['hold_tns']:11.1f}{spread:>7}")
    worst_setup = session["setup_wns"] if worst_setup is None else min(worst_setup, session["setup_wns"])
    worst_hold = session["hold_wns"] if worst_hold is None else min(worst_hold, session["hold_wns"])
    unannotated += session["unannotated"]
    unclocked += session["unclocked"]

# Integration notes: where the port budgets count from, against the mean over both levels' registers
print("\nport reference registers (sign-off's choice at the top's mean) and the mean over both levels")
for (mode, corner), session in zip(scenarios, sessions):
    for clock, mean in sorted(session["means"].items()):
        print(f"{mode:12}{corner:8}{clock:10} mean over both levels {mean:7.1f} ps")
    for pin, arrival in sorted(session["references"].items()):
        print(f"{mode:12}{corner:8}reference {pin} {arrival:7.1f} ps")

figure("flat_setup_wns_ps", f"{worst_setup:.1f}")
figure("flat_hold_wns_ps", f"{worst_hold:.1f}")
summary = f"worst setup slack {worst_setup:.1f} ps, worst hold slack {worst_hold:.1f} ps over both modes at SS and FF"
if unannotated:
    summary += f", {unannotated} drivers without parasitics"
if unclocked:
    summary += f", {unclocked:.0f} flop clock pins that no clock reaches (summed over the sessions)"
finish(NAME, worst_setup >= 0 and worst_hold >= 0 and unannotated == 0 and unclocked == 0, summary)
