import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.environ.get("CHECKS_WORK_DIR") or os.path.join(ROOT, "build", "checks")

ENGINE_RESULTS = os.path.join(ROOT, "build/polar_engine/results/asap7/polar_engine/final")
TOP_RESULTS = os.path.join(ROOT, "build/pdcch_decoder/results/asap7/pdcch_decoder/final")
ENGINE_SIGNOFF = os.path.join(ROOT, "build/signoff/polar_engine")
TOP_SIGNOFF = os.path.join(ROOT, "build/signoff/pdcch_decoder")


def fail(name, reason):
    print(f"{name} FAIL: {reason}", flush=True)
    sys.exit(1)


def finish(name, passed, summary):
    print(f"{name} {'PASS' if passed else 'FAIL'}: {summary}", flush=True)
    sys.exit(0 if passed else 1)


def figure(key, value):
    print(f"FIGURE {key} {value}", flush=True)


def require(name, *paths):
    for path in paths:
        if not os.path.exists(path):
            fail(name, f"missing input {os.path.relpath(path, ROOT)}")


def work_folder(name):
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    return folder


def run(name, command, log, timeout, cwd=None, env=None):
    try:
        result = subprocess.run(command, cwd=cwd or ROOT, env=env, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(name, f"tool not found: {command[0]}")
    except subprocess.TimeoutExpired:
        fail(name, f"{os.path.basename(command[0])} ran past {timeout} s")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def rtl_files(name, patches, folder):
    """RTL of the top from design.json, with patched copies in place of the files that patches name."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]
    require(name, *files)
    for rtl, rule in patches:
        source = os.path.join(ROOT, rtl)
        if source not in files:
            fail(name, f"{rtl} is not in design.json")
        require(name, rule)
        patched = os.path.join(folder, "patched", os.path.basename(rtl))
        os.makedirs(os.path.dirname(patched), exist_ok=True)
        with open(patched, "w") as output:
            subprocess.run(["sed", "-f", rule, source], stdout=output, check=True)
        with open(source) as original, open(patched) as changed:
            if original.read() == changed.read():
                fail(name, f"{os.path.relpath(rule, ROOT)} changes nothing in {rtl}")
        files[files.index(source)] = patched
    return files


def standard_cell(master):
    """A cell of the netlist: not a macro, block, tap, end cap, fill or decap."""
    kind = master.getType()
    return not (master.isBlock() or master.isFiller() or kind in ("CORE_WELLTAP", "CORE_SPACER")
                or kind.startswith("ENDCAP") or master.getName().startswith(("DECAP", "FILLER")))


def result_fields(name, text, tag="RESULT"):
    for line in text.splitlines():
        if line.startswith(tag + " "):
            words = line.split()[1:]
            return {words[i]: int(words[i + 1]) for i in range(0, len(words) - 1, 2)}
    fail(name, f"no {tag} line from the simulation")


def liberty(corner, signoff=None):
    """Liberty files of every Vt flavour in use, and the register files, at one corner (SS or FF). With a sign-off
    output folder, a file of which that run kept its own copy under liberty/ is read from there, as sign-off
    timed it: its copies of the sequential libraries have the clock gates' CLK-to-GCLK arcs without their
    'when' conditions. With the stock files, OpenSTA propagates no clock through a gate whose SE is held at 1
    and whose ENA is unknown, so in scan shift the registers behind those gates had no clock (2,260 of 55,911
    at SS and at FF on T11)."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib.gz"))
        files.append(os.path.join(folder, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"))
    files += [os.path.join(folder, "fakeregfile_64x64.lib"), os.path.join(folder, "fakeregfile_128x64.lib")]
    if signoff:
        copies = [os.path.join(signoff, "liberty", os.path.realpath(path).lstrip("/")) for path in files]
        files = [copy if os.path.exists(copy) else path for copy, path in zip(copies, files)]
    return files


def port_constraints(top, sdc, mode, corner):
    """The SDC of a flat session: the one named, or else the constraints that the top's sign-off timed at this
    mode and corner (timing/MODE/CORNER/effective.sdc), whose port delays count from the register that sign-off
    chose at the top's mean clock arrival. With the engines' flops in the session, the project's SDC would
    choose its reference among all registers of both levels, and so time the ports against another contract."""
    return sdc or os.path.join(top, "timing", mode, corner, "effective.sdc")


def flat_inputs(name, engine, top, sdc, mode, corner):
    """Netlists, SPEF and constraints of both levels from their sign-off output folders, checked to exist."""
    inputs = {
        "CHECK_ENGINE_NETLIST": os.path.join(engine, "layout/final.v"),
        "CHECK_TOP_NETLIST": os.path.join(top, "layout/final.v"),
        "CHECK_ENGINE_SPEF": os.path.join(engine, f"parasitics/{corner}.spef"),
        "CHECK_TOP_SPEF": os.path.join(top, f"parasitics/{corner}.spef"),
        "CHECK_SDC": port_constraints(top, sdc, mode, corner),
    }
    # Sign-off writes the constraints it timed in ns; an SDC of the project's is in ps, the library's unit
    inputs["CHECK_SDC_TIME_UNIT"] = "ps" if sdc else "ns"
    require(name, *[path for key, path in inputs.items() if key != "CHECK_SDC_TIME_UNIT"], *liberty(corner, top))
    return inputs


def flat_session(name, engine, top, sdc, mode, corner, timeout=3600, report=None):
    """One sta session on both routed levels at one mode and corner. With a report folder, the session also writes
    its worst paths there and prints the slack across each hop between the levels."""
    inputs = flat_inputs(name, engine, top, sdc, mode, corner)
    libraries = liberty(corner, top)
    environment = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_LIBERTY=" ".join(libraries),
                       CHECK_REPORT_DIR=report or "", **inputs)
    log = os.path.join(work_folder(name), f"{mode}_{corner}.log")
    command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts/checks/flat_session.tcl")]
    code, text = run(name, command, log, timeout, env=environment)

    found = {"taps": {}, "means": {}, "references": {}, "hops": {}, "levels": {}}
    for line in text.splitlines():
        words = line.split()
        if line.startswith("HOP ") and len(words) == 5:
            found["hops"][words[1]] = (int(words[2]), words[3], words[4])
        elif line.startswith("LEVEL ") and len(words) == 6:
            found["levels"][words[1]] = (int(words[2]), *map(float, words[3:]))
        elif line.startswith("MEAN ") and len(words) == 3:
            found["means"][words[1]] = float(words[2])
        elif line.startswith("REFERENCE ") and len(words) == 3:
            found["references"][words[1]] = float(words[2])
        if line.startswith(("SLACK ", "CLOCK ")):
            found.update({words[i]: float(words[i + 1]) for i in range(1, len(words) - 1, 2)})
        elif line.startswith("TAP ") and len(words) == 3:
            found["taps"][words[1]] = float(words[2])
        elif line.startswith("Found ") and "unannotated drivers" in line and "partially" not in line:
            found["unannotated"] = int(words[1])
    if code != 0 or "setup_wns" not in found or "unannotated" not in found or "unclocked" not in found:
        fail(name, f"sta session {mode} {corner} did not finish, see {os.path.relpath(log, ROOT)}")
    if report and (not found["hops"] or not found["levels"]):
        fail(name, f"sta session {mode} {corner} wrote no hop or clock report, see {os.path.relpath(log, ROOT)}")
    return found


def write_report(path, lines, script):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"# Generated by {script}\n")
        handle.write("\n".join(lines) + "\n")


def clock_lines(session):
    """Tap arrivals with their spread, and the flop arrivals of each level: midpoints of early and late, and the
    latest late arrival (the insertion)."""
    lines = [f"{'tap':12}{'arrival ps':>12}"]
    taps = session["taps"]
    for engine in sorted(taps):
        lines.append(f"{engine:12}{taps[engine]:12.1f}")
    if len(taps) == 8:
        lines.append(f"{'spread':12}{max(taps.values()) - min(taps.values()):12.1f}")
    else:
        lines.append(f"spread: tap arrivals found at {len(taps)} of 8 engines")
    lines += ["", f"{'level':12}{'flops':>8}{'earliest':>10}{'latest':>10}{'skew':>8}{'insertion':>11}"]
    for level, (count, earliest, latest, insertion) in sorted(session["levels"].items()):
        lines.append(f"{level:12}{count:8d}{earliest:10.1f}{latest:10.1f}{latest - earliest:8.1f}{insertion:11.1f}")
    lines += ["", f"skew over both levels {session['skew']:.1f} ps ({session['registers']:.0f} flops), "
              f"insertion to the engines' flops {session['engine_insertion']:.1f} ps"]
    return lines
