import argparse
import os

from common import ENGINE_SIGNOFF, TOP_SIGNOFF, clock_lines, figure, finish, flat_session, write_report

NAME = "clock_insertion"
INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0
TAP_LIMIT = 15.0

parser = argparse.ArgumentParser()
parser.add_argument("--engine", default=ENGINE_SIGNOFF, help="sign-off output folder of polar_engine")
parser.add_argument("--top", default=TOP_SIGNOFF, help="sign-off output folder of pdcch_decoder")
parser.add_argument("--sdc", help="one SDC for every session instead of the top's sign-off constraints")
parser.add_argument("--report", help="folder for the clock arrivals and the session's timing reports")
args = parser.parse_args()

report = os.path.join(args.report, "clock_insertion") if args.report else None
session = flat_session(NAME, args.engine, args.top, args.sdc, "func", "SS", report=report)
taps = session["taps"]
if len(taps) != 8:
    finish(NAME, False, f"tap arrivals found at {len(taps)} of 8 engines")
spread = max(taps.values()) - min(taps.values())

figure("clock_insertion_ps", f"{session['engine_insertion']:.1f}")
figure("clock_skew_ps", f"{session['skew']:.1f}")
figure("tap_spread_ps", f"{spread:.1f}")
# A flop that no clock reaches has no arrival, so the skew would leave it out unseen
if session["unclocked"]:
    finish(NAME, False, f"{session['unclocked']:.0f} flop clock pins that no clock reaches, func at SS")
summary = (f"insertion {session['engine_insertion']:.1f} ps to engine flops (limit {INSERTION_LIMIT:.0f}), "
           f"skew {session['skew']:.1f} ps over {session['registers']:.0f} flops (limit {SKEW_LIMIT:.0f}), "
           f"tap spread {spread:.1f} ps (limit {TAP_LIMIT:.0f}), func at SS")
passed = session["engine_insertion"] <= INSERTION_LIMIT and session["skew"] <= SKEW_LIMIT and spread <= TAP_LIMIT
if report:
    write_report(os.path.join(report, "clock.txt"),
                 clock_lines(session) + ["", f"{NAME} {'PASS' if passed else 'FAIL'}: {summary}"],
                 "scripts/checks/clock_insertion.py")
finish(NAME, passed, summary)
