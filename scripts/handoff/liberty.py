import gzip
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from common import ROOT  # noqa: E402

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
VTS = ("RVT", "LVT", "SLVT")
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def kit_file(group, vt, corner):
    date = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120"}[group]
    return os.path.join(KIT, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib.gz")


def sequential_file(vt, corner):
    return f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"


def write_gate_copies(folder, corners):
    """Copies of the kit's sequential libraries whose clock gates have CLK-to-GCLK arcs without their 'when'
    condition. With the condition, OpenSTA passes no clock through a gate whose SE is held at 1 and whose ENA is
    unknown, so in scan shift the registers behind the gates would not be timed. Sign-off reads its libraries
    the same way."""
    os.makedirs(folder, exist_ok=True)
    for corner in corners:
        for vt in VTS:
            name = sequential_file(vt, corner)
            with open(os.path.join(KIT, name)) as handle:
                lines = handle.readlines()
            kept = []
            for line in lines:
                if line.strip() == GATE_CONDITION and kept[-1].strip().startswith("timing_type : combinational"):
                    continue
                kept.append(line)
            if len(kept) == len(lines):
                raise SystemExit(f"liberty: no clock-gate condition found in {name}")
            with open(os.path.join(folder, name), "w") as handle:
                handle.writelines(kept)


def corner_files(corner, gate_copies, engine_liberty):
    """Liberty files of one corner: the kit's combinational libraries, the sequential copies from gate_copies,
    the register files (one typical view, which the constraints derate) and the engine's view."""
    files = []
    for vt in VTS:
        files += [kit_file(group, vt, corner) for group in ("AO", "INVBUF", "OA", "SIMPLE")]
        files.append(os.path.join(gate_copies, sequential_file(vt, corner)))
    files += [os.path.join(KIT, "fakeregfile_64x64.lib"), os.path.join(KIT, "fakeregfile_128x64.lib")]
    files.append(engine_liberty)
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"liberty: missing {', '.join(missing)}")
    return files


if __name__ == "__main__":
    write_gate_copies(sys.argv[1], sys.argv[2:])
