import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from common import ROOT, fail, figure, finish, require, run, work_folder

NAME = "gate_equivalence"
TOP = "polar_engine"
GATE = "ICGx1_ASAP7_75t_R"
MACROS = ("fakeregfile_64x64", "fakeregfile_128x64")
MACRO_CLOCKS = {"rclk": "ren_in", "wclk": "wen_in"}
MACRO_INPUTS = ("ren_in", "raddr_in", "wen_in", "waddr_in", "wdata_in", "wmask_in")
FUNCTIONAL_TIES = ("scan_en", "scan_mode")
SETTINGS = "GATE_EQUIVALENCE_SETTINGS"
KINDS = ("register", "output", "macro", "enable")


def read_script(folder, source, label):
    """A yosys script that reads one engine flat, with the macros and the clock gate cell as blackboxes. Memories
    stay unmapped, because a word written from its own gated block is a write port on another clock, and they are
    not widened, so that their words keep the names of the array's words."""
    listing = os.path.join(source, "designs", f"{TOP}.json")
    if not os.path.exists(listing):
        listing = os.path.join(ROOT, "designs", f"{TOP}.json")
    with open(listing) as handle:
        files = [os.path.join(source, path) for path in json.load(handle)["files"]]
    models = [os.path.join(source, "rtl/sim", f"{cell}.v") for cell in MACROS + (GATE,)]
    require(NAME, *files, *models)

    # The wrapper is offered as a library file, so it is read only where the file list leaves it out
    wrapper = os.path.join(source, "rtl/clock_gate.v")
    library = ["-v", wrapper] if os.path.exists(wrapper) and wrapper not in files else []
    lines = [
        "read_verilog -lib " + " ".join(models),
        f"read_slang --top {TOP} " + " ".join(library + files),
        f"hierarchy -top {TOP}",
        "proc",
        "flatten",
        "opt_mem",
        "opt_mem_priority",
        "opt_mem_feedback",
        "opt_clean",
        "memory_collect",
        "dffunmap",
        "opt_expr",
        "opt_clean",
    ]
    script = os.path.join(folder, f"{label}.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return script


def export(commit, folder):
    check = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"], cwd=ROOT,
                           capture_output=True)
    if check.returncode != 0:
        fail(NAME, f"no commit {commit}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    archive = subprocess.run(["git", "archive", commit, "rtl", f"designs/{TOP}.json"], cwd=ROOT, capture_output=True)
    if archive.returncode != 0:
        fail(NAME, f"git archive {commit} failed: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", folder], input=archive.stdout, check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", default="fb80757", help="commit whose engine RTL is the reference")
    parser.add_argument("--rtl", default=ROOT, help="folder holding the gated engine's rtl/ (default: the working tree)")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    folder = work_folder(NAME)
    reference = os.path.join(folder, "reference")
    export(args.reference, reference)
    gated = os.path.abspath(args.rtl)
    if not os.path.isdir(os.path.join(gated, "rtl")):
        fail(NAME, f"no rtl folder in {gated}")

    settings = {
        "reference": read_script(folder, reference, "reference"),
        "gated": read_script(folder, gated, "gated"),
        "result": os.path.join(folder, "result.json"),
    }
    if os.path.exists(settings["result"]):
        os.remove(settings["result"])
    with open(os.path.join(folder, "settings.json"), "w") as handle:
        json.dump(settings, handle, indent=2)

    # PROOF
    print(f"{NAME}: reference {args.reference}, gated RTL in {gated}", flush=True)
    start = time.time()
    environment = dict(os.environ, TMPDIR="/tmp", **{SETTINGS: os.path.join(folder, "settings.json")})
    log = os.path.join(folder, "yosys.log")
    command = ["yosys", "-q", "-l", log, "-y", os.path.abspath(__file__)]
    code, text = run(NAME, command, os.path.join(folder, "yosys.out"), args.timeout, env=environment)
    seconds = time.time() - start
    # every gate and macro pin is listed in yosys.out
    for line in text.splitlines():
        if line.startswith(("ARRAY ", "PROBLEM ", "UNMATCHED ", "UNPROVEN ")):
            print(line)
    if code != 0 or not os.path.exists(settings["result"]):
        fail(NAME, f"yosys stopped (exit {code}) after {seconds:.0f} s, see {os.path.relpath(log, ROOT)}")
    with open(settings["result"]) as handle:
        result = json.load(handle)

    # VERDICT
    problems = result["problems"]
    if result.get("unproven"):
        problems.append(f"{result['unproven']} points unproven")
    proved = result.get("proved")
    if proved is None:
        finish(NAME, False, "; ".join(problems[:3]) + f" ({len(problems)} problems, no proof run, {seconds:.0f} s)")
    figure("gate_equivalence_unproven", result["unproven"])
    counts = (f"{result['gates']} clock gates over {result['gated_flops']} flop bits and {result['gated_macro_pins']} "
              f"macro clock pins; proved {proved['register']} of {result['registers']} register bits "
              f"({result['unmatched']['reference']} without a partner, {result['unmatched']['gated']} in the gated "
              f"engine), {proved['output']} output bits, {proved['macro']} macro input bits and {proved['enable']} "
              f"macro enables, in {seconds:.0f} s")
    finish(NAME, not problems, counts if not problems else "; ".join(problems[:3]) + f" ({counts})")


# PROOF STAGE
# Runs inside yosys (yosys -y), started by main with the settings file in its environment.
def stage():
    from pyosys import libyosys as ys

    def ident(name):
        return ys.IdString(name if name[0] in "\\$" else "\\" + name)

    def key(bit):
        return (bit.wire.name.str(), bit.offset) if bit.wire else ("=", repr(bit.data))

    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def public(wire):
        return wire.name.str().startswith("\\")

    def label_of(cell):
        name = cell.name.str()
        return name[1:] if name.startswith("\\") else f"{name} ({cell.get_src_attribute()})"

    class Nets:
        """Net identity over the module's own connections, as yosys' SigMap would give it."""

        def __init__(self, module):
            self.parent = {}
            for left, right in module.connections():
                for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                    self.join(key(a), key(b))

        def find(self, item):
            root = item
            while self.parent.get(root, root) != root:
                root = self.parent[root]
            while item != root:
                self.parent[item], item = root, self.parent[item]
            return root

        def join(self, a, b):
            a, b = self.find(a), self.find(b)
            if a != b:
                # constants stay roots, so a tied net reads as its constant
                if b[0] == "=":
                    a, b = b, a
                self.parent[b] = a

        def net(self, signal):
            return tuple(self.find(key(bit)) for bit in signal.to_sigbit_vector())

    with open(os.environ[SETTINGS]) as handle:
        settings = json.load(handle)
    result = {"problems": [], "gates": 0, "gated_flops": 0, "gated_macro_pins": 0}
    problems = result["problems"]
    counter = [0]

    def problem(text):
        problems.append(text)
        print(f"PROBLEM {text}", flush=True)

    def new_name(stem):
        counter[0] += 1
        return ys.IdString(f"$gate_equivalence${stem}${counter[0]}")

    def flag(cell, parameter, index):
        return cell.getParam(ident(parameter)).as_string()[::-1][index] == "1"

    def splice(signal, offset, part):
        joined = signal.extract(0, offset)
        joined.append(part)
        joined.append(signal.extract(offset + part.size(), signal.size() - offset - part.size()))
        return joined

    def add_port(module, name, width, output):
        if module.wire(ident(name)) is not None:
            problem(f"{module.name.str()[1:]}: {name} already exists")
        wire = module.addWire(ident(name), width)
        wire.port_output = output
        wire.port_input = not output
        return wire

    def ungate(design, module, label, clk):
        """Every gate's GCLK loads move to its CLK, flops with the enable ENA | SE as a hold mux and memory write
        ports with it on their write enables. A macro clock pin moves as it is, and its enable pin must equal ENA."""
        nets = Nets(module)
        cells = list(module.cells_.values())
        gates = {}
        for cell in cells:
            if cell.type.str() != "\\" + GATE:
                continue
            pins = {pin: cell.getPort(ident(pin)) for pin in ("CLK", "ENA", "SE", "GCLK")}
            if nets.net(pins["CLK"]) != clk:
                problem(f"{label}: gate {label_of(cell)} is not clocked by clk")
                continue
            enable = module.Or(new_name("enable"), pins["ENA"], pins["SE"])
            gates[nets.net(pins["GCLK"])[0]] = {"name": label_of(cell), "cell": cell, "pins": pins,
                                                "enable": enable, "flops": 0, "macros": []}
        result["gates"] += len(gates)

        for wire in module.wires_.values():
            if wire.port_id and any(bit in gates for bit in nets.net(ys.SigSpec(wire))):
                problem(f"{label}: a gated clock reaches port {wire.name.str()[1:]}")

        checks = []
        for cell in cells:
            kind = cell.type.str()
            for port, signal in list(cell.connections().items()):
                pin = port.str()[1:]
                for index, bit in enumerate(nets.net(signal)):
                    if bit not in gates:
                        continue
                    gate = gates[bit]
                    if cell.name == gate["cell"].name and pin == "GCLK":
                        continue
                    if kind == "$dff" and pin == "CLK" and cell.getParam(ident("CLK_POLARITY")).as_bool():
                        data = cell.getPort(ident("D"))
                        hold = module.Mux(new_name("hold"), cell.getPort(ident("Q")), data, gate["enable"])
                        cell.setPort(ident("D"), hold)
                        cell.setPort(port, gate["pins"]["CLK"])
                        gate["flops"] += data.size()
                    elif kind == "$mem_v2" and pin == "WR_CLK" and flag(cell, "WR_CLK_ENABLE", index) \
                            and flag(cell, "WR_CLK_POLARITY", index):
                        width = cell.getParam(ident("WIDTH")).as_int()
                        write = cell.getPort(ident("WR_EN"))
                        held = module.And(new_name("write"), write.extract(index * width, width),
                                          gate["enable"].repeat(width))
                        cell.setPort(ident("WR_EN"), splice(write, index * width, held))
                        cell.setPort(port, splice(cell.getPort(port), index, gate["pins"]["CLK"]))
                        gate["flops"] += width
                    elif kind[1:] in MACROS and pin in MACRO_CLOCKS:
                        cell.setPort(port, gate["pins"]["CLK"])
                        gate["macros"].append(pin)
                        pin_enable = cell.getPort(ident(MACRO_CLOCKS[pin]))
                        if nets.net(pin_enable) == nets.net(gate["pins"]["ENA"]):
                            status = "same net"
                        else:
                            # proved with the registers, as an output that the other engine holds at 1
                            check = add_port(module, f"enable_check.{label_of(cell)}.{pin}", 1, True)
                            module.connect(ys.SigSpec(check),
                                           module.Eq(new_name("enable"), gate["pins"]["ENA"], pin_enable))
                            checks.append(check.name.str()[1:])
                            status = "to be proved"
                        print(f"MACRO {label} {label_of(cell)}.{pin} gated by {gate['name']}, enable and "
                              f"{MACRO_CLOCKS[pin]}: {status}", flush=True)
                    else:
                        problem(f"{label}: gated clock of {gate['name']} reaches {label_of(cell)} "
                                f"({plain(kind)} pin {pin})")

        for gate in gates.values():
            module.remove(gate["cell"])
            result["gated_flops"] += gate["flops"]
            result["gated_macro_pins"] += len(gate["macros"])
            print(f"GATE {label} {gate['name']}: {gate['flops']} flop bits, macro pins "
                  f"{' '.join(gate['macros']) or 'none'}", flush=True)
        module.fixup_ports()
        return checks

    def prepare(design, label):
        """The engine in functional mode with its gates taken as enables, its macros cut out to ports, and names
        kept only on ports and on wires that are wholly flop outputs."""
        module = design.module(ident(TOP))
        clock = module.wire(ident("clk"))
        if clock is None or not clock.port_input:
            problem(f"{label}: no clk input")
            return []

        # functional mode
        for name in FUNCTIONAL_TIES:
            wire = module.wire(ident(name))
            if wire is None or not wire.port_input:
                problem(f"{label}: no {name} input")
                continue
            wire.port_input = False
            module.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(0, wire.width)))
        module.fixup_ports()
        clk = Nets(module).net(ys.SigSpec(clock))

        checks = ungate(design, module, label, clk)
        ys.run_pass("memory_map; dffunmap; opt_expr; opt_clean", design)

        # macros become ports, so that their read data is shared and their inputs are compared
        nets = Nets(module)
        for cell in list(module.cells_.values()):
            if cell.type.str()[1:] not in MACROS:
                continue
            name = label_of(cell)
            for pin in MACRO_CLOCKS:
                if nets.net(cell.getPort(ident(pin))) != clk:
                    problem(f"{label}: macro {name} pin {pin} is not on clk")
            for pin in MACRO_INPUTS:
                signal = cell.getPort(ident(pin))
                module.connect(ys.SigSpec(add_port(module, f"macro.{name}.{pin}", signal.size(), True)), signal)
            signal = cell.getPort(ident("rdata_out"))
            module.connect(signal, ys.SigSpec(add_port(module, f"macro.{name}.rdata_out", signal.size(), False)))
            module.remove(cell)
        module.fixup_ports()

        # one clock, plain flops
        nets = Nets(module)
        flops = set()
        for cell in module.cells_.values():
            kind = cell.type.str()
            if kind == "$dff":
                if nets.net(cell.getPort(ident("CLK"))) != clk or not cell.getParam(ident("CLK_POLARITY")).as_bool():
                    problem(f"{label}: flop {label_of(cell)} is not on the rising edge of clk")
                flops.update(nets.net(cell.getPort(ident("Q"))))
            elif kind.startswith("\\") or kind in ("$mem_v2", "$dlatch", "$adff", "$sdff", "$dffe", "$aldff",
                                                   "$dffsr", "$adlatch", "$sr", "$ff"):
                problem(f"{label}: {label_of(cell)} ({plain(kind)}) is outside the proof")
        result.setdefault("flop_bits", {})[label] = len(flops)

        for wire in list(module.wires_.values()):
            if public(wire) and not wire.port_id and not set(nets.net(ys.SigSpec(wire))) <= flops:
                module.rename(wire, new_name("net"))
        return checks

    def name_array_words(gold, gate):
        """A register array of the reference (words X[i] after memory_map) may be a wire array X in the gated
        engine, assigned from per-word registers. The netlist keeps no unpacked range, so the array is taken as
        declared [low:high], the order of every array in this RTL, with word low at its top bits."""
        words = {}
        for wire in gold.wires_.values():
            found = re.fullmatch(r"\\(.+)\[(\d+)\]", wire.name.str())
            if found and not wire.port_id and gate.wire(wire.name) is None:
                words.setdefault(found.group(1), {})[int(found.group(2))] = wire.width
        for base, sizes in sorted(words.items()):
            array = gate.wire(ident(base))
            low, high = min(sizes), max(sizes)
            width = sizes[low]
            if array is None or array.port_id or set(sizes.values()) != {width} or len(sizes) != high - low + 1 \
                    or array.width != len(sizes) * width:
                continue
            for index in sizes:
                word = gate.addWire(ident(f"{base}[{index}]"), width)
                gate.connect(ys.SigSpec(word), ys.SigSpec(array).extract((high - index) * width, width))
            print(f"ARRAY {base}: words {low} to {high} of the reference named in the gated wire array", flush=True)

    def register_bits(module):
        """Flop output bit of every name bit that the equivalence can match."""
        nets = Nets(module)
        bits = {}
        for wire in module.wires_.values():
            if public(wire) and not wire.port_id:
                for offset, net in enumerate(nets.net(ys.SigSpec(wire))):
                    bits[(wire.name.str()[1:], offset)] = net
        return bits

    # BOTH ENGINES
    started = time.time()
    design = ys.Design()
    ys.run_pass(f"script {settings['reference']}", design)
    gold_checks = prepare(design, "reference")
    ys.run_pass(f"rename {TOP} gold", design)
    ys.run_pass("design -stash reference", design)
    ys.run_pass(f"script {settings['gated']}", design)
    gate_checks = prepare(design, "gated")
    ys.run_pass(f"rename {TOP} gate", design)
    ys.run_pass("design -copy-from reference -as gold gold", design)
    print(f"READ in {time.time() - started:.0f} s", flush=True)

    gold = design.module(ident("gold"))
    gate = design.module(ident("gate"))
    for side, checks in ((gold, gate_checks), (gate, gold_checks)):
        for name in checks:
            if side.wire(ident(name)) is None:
                side.connect(ys.SigSpec(add_port(side, name, 1, True)), ys.SigSpec(ys.Const(1, 1)))
        side.fixup_ports()

    ports = {}
    for side in (gold, gate):
        for wire in side.wires_.values():
            if wire.port_id:
                direction = "input" if wire.port_input else "output"
                ports.setdefault(wire.name.str()[1:], {})[side.name.str()[1:]] = f"{direction} {wire.width}"
    for name, sides in sorted(ports.items()):
        if len(sides) != 2 or len(set(sides.values())) != 1:
            problem(f"port {name} differs ({sides})")
    outputs = {name for name, sides in ports.items() if sides.get("gold", "").startswith("output")}

    if problems:
        with open(settings["result"], "w") as handle:
            json.dump(result, handle)
        return

    name_array_words(gold, gate)
    gold_bits = register_bits(gold)
    gate_bits = register_bits(gate)
    matched = set(gold_bits) & set(gate_bits)
    unmatched = {
        "reference": sorted({net for name, net in gold_bits.items() if name not in matched}
                            - {gold_bits[name] for name in matched}),
        "gated": sorted({net for name, net in gate_bits.items() if name not in matched}
                        - {gate_bits[name] for name in matched}),
    }
    for side, nets in unmatched.items():
        for net in nets[:10]:
            print(f"UNMATCHED {side} register bit {net[0][1:]}[{net[1]}]", flush=True)
    result["unmatched"] = {side: len(nets) for side, nets in unmatched.items()}
    result["registers"] = result["flop_bits"]["reference"]

    # Only the shared names stay, and opt_clean moves every reader onto them, because equiv_make shares a
    # register between the engines only for the readers that use the matched name.
    for side in (gold, gate):
        for wire in list(side.wires_.values()):
            if public(wire) and not wire.port_id and wire.name.str()[1:] not in {name for name, _ in matched}:
                side.rename(wire, new_name("net"))
    ys.run_pass("opt_clean gold gate", design)

    # PROOF
    # Logic that both engines share is merged first, flops and $equiv cells apart, so that registers pair by name
    # only. equiv_simple then proves each point from its cone one cycle back, with the paired registers shared.
    # Points left over go to equiv_induct, which assumes every point equal in one cycle and proves the next.
    ys.run_pass("equiv_make gold gate equiv", design)
    ys.run_pass("hierarchy -top equiv", design)
    ys.run_pass("opt_merge equiv/t:$equiv equiv/t:$dff %u %n", design)
    started = time.time()
    ys.run_pass("equiv_simple -seq 1", design)
    ys.run_pass("equiv_induct -seq 1", design)
    print(f"PROVED in {time.time() - started:.0f} s", flush=True)

    equiv = design.module(ident("equiv"))
    nets = Nets(equiv)
    proved = {kind: set() for kind in KINDS}
    unproven = []
    for cell in equiv.cells_.values():
        if cell.type.str() != "$equiv":
            continue
        bit = cell.getPort(ident("Y")).to_sigbit_vector()[0]
        name = bit.wire.name.str()[1:]
        if name.startswith("enable_check."):
            kind, point = "enable", name
        elif name.startswith("macro."):
            kind, point = "macro", (name, bit.offset)
        elif name in outputs:
            kind, point = "output", (name, bit.offset)
        else:
            kind, point = "register", gold_bits[(name, bit.offset)]
        if nets.net(cell.getPort(ident("A"))) == nets.net(cell.getPort(ident("B"))):
            proved[kind].add(point)
        else:
            unproven.append(f"{name}[{bit.offset}]")
    for name in sorted(unproven)[:20]:
        print(f"UNPROVEN {name}", flush=True)
    result.update(proved={kind: len(points) for kind, points in proved.items()}, unproven=len(unproven),
                  unproven_points=sorted(unproven))
    with open(settings["result"], "w") as handle:
        json.dump(result, handle)


if __name__ == "__main__":
    if os.environ.get(SETTINGS):
        stage()
    else:
        main()
