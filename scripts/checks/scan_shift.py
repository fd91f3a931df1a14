import argparse
import glob
import os
import re

from common import BUILD, ENGINE_SIGNOFF, ROOT, TOP_SIGNOFF, fail, figure, finish, liberty, require, run

NAME = "scan_shift"

parser = argparse.ArgumentParser()
parser.add_argument("--engine", default=f"{ENGINE_SIGNOFF}/layout/final.v", help="stitched netlist of polar_engine")
parser.add_argument("--top", default=f"{TOP_SIGNOFF}/layout/final.v", help="stitched netlist of pdcch_decoder")
parser.add_argument("--level", choices=("pdcch_decoder", "polar_engine"), default="pdcch_decoder",
                    help="polar_engine simulates the engine alone")
parser.add_argument("--work", default=os.path.join(BUILD, NAME), help="work folder")
args = parser.parse_args()

folder = os.path.abspath(args.work)
os.makedirs(folder, exist_ok=True)
netlists = [os.path.abspath(path) for path in [args.engine] + ([args.top] if args.level == "pdcch_decoder" else [])]
libraries = [path for path in liberty("TT") if "fakeregfile" not in path]
require(NAME, *netlists, *libraries)

# SCAN FLOPS IN THE NETLISTS
instance_pattern = re.compile(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?\\?([\w\[\]./$]+)\s*\(", re.M)
contents = {}
inputs_of = {}
for path in netlists:
    with open(path) as handle:
        text = handle.read()
    for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        cells = [match.group(1) for match in instance_pattern.finditer(module.group(2))]
        contents[module.group(1)] = cells
        inputs_of[module.group(1)] = set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)", module.group(2), re.M))
if "polar_engine" not in contents or (args.level == "pdcch_decoder" and "pdcch_decoder" not in contents):
    fail(NAME, "the netlists do not define the modules of the level")

def count(module, test):
    return sum(count(cell, test) if cell in contents else test(cell) for cell in contents[module])

scan_flops = count(args.level, lambda cell: cell.startswith("SDFH"))
other_flops = count(args.level, lambda cell: re.match(r"(DFF|SDF[^H]|DHL|DLL|ASYNC)", cell) is not None)
chains = 18 if args.level == "pdcch_decoder" else 2
if scan_flops < chains:
    fail(NAME, f"{scan_flops} scan flops for {chains} chains: the netlist is not stitched")

# CELL MODELS
# Yosys writes the models from the Liberty functions of all three Vt flavours. The clock gates are
# given the latch model below, because read_liberty cannot turn their statetable into logic.
cell_models = os.path.join(folder, "cells.v")
script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
script += f"write_verilog -noattr {cell_models}\n"
with open(os.path.join(folder, "cells.ys"), "w") as handle:
    handle.write(script)
if os.path.exists(cell_models):
    os.remove(cell_models)
code, text = run(NAME, ["yosys", "-q", os.path.join(folder, "cells.ys")], os.path.join(folder, "cells.log"), 600)
if code != 0 or not os.path.exists(cell_models):
    fail(NAME, f"yosys could not write the cell models, see {os.path.join(folder, 'cells.log')}")
with open(cell_models) as handle:
    modelled = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))

macro_models = sorted(glob.glob(os.path.join(ROOT, "rtl/sim/fakeregfile_*.v")))
modelled |= {os.path.basename(path)[:-2] for path in macro_models}
used = {cell for cells in contents.values() for cell in cells} - set(contents)
gates = sorted(cell for cell in used - modelled if cell.startswith("ICG"))
missing = sorted(used - modelled - set(gates))
if missing:
    fail(NAME, f"no simulation model for {', '.join(missing)}")

gate_models = os.path.join(folder, "clock_gates.v")
with open(gate_models, "w") as handle:
    for gate in gates:
        handle.write(f"""module {gate} (GCLK, ENA, SE, CLK);
  input ENA;
  input SE;
  input CLK;
  output GCLK;
  reg enable;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;
endmodule

""")

# BENCH
# The search for a chain's length stops 10% above an even split of its level's flops
engine_flops = count("polar_engine", lambda cell: cell.startswith("SDFH"))
own_flops = sum(cell.startswith("SDFH") for cell in contents[args.level]) if args.level == "pdcch_decoder" else 0
longest = int(1.1 * max(engine_flops, own_flops) / 2) + 16
cycles = longest + 256
# Resets held released and the AXI clock enable low, where the level has them
held = {"rst_n": "1'b1", "axi_aresetn": "1'b1", "axi_aclken": "1'b0"}
resets = " ".join(f".{port}({value})," for port, value in held.items() if port in inputs_of[args.level])
bench = os.path.join(folder, "scan_shift_tb.v")
with open(bench, "w") as handle:
    handle.write(f"""`timescale 1ns / 1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{chains - 1}:0] scan_in = 0;
  reg [{chains - 1}:0] scan_next;
  wire [{chains - 1}:0] scan_out;
  integer cycle;

  {args.level} dut (.clk(clk), {resets} .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  always #5 clk = ~clk;

  // Each cycle: the outputs after the last edge and the inputs for the next
  initial begin
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      scan_next = $random;
      $display("SHIFT %0d %b %b", cycle, scan_out, scan_next);
      scan_in = scan_next;
    end
    $finish;
  end
endmodule
""")

# The scoped dataflow optimizer is switched off because it runs for 16 minutes on the top. Older
# Verilator releases have no such stage and are told to ignore the option.
binary = os.path.join(folder, "obj", "scan_shift")
if os.path.exists(binary):
    os.remove(binary)
command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "--x-initial", "unique",
           "--future0", "fno-dfg-scoped", "-fno-dfg-scoped", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--top-module", "scan_shift_tb", "--Mdir", os.path.join(folder, "obj"), "-o", "scan_shift",
           bench] + netlists + [cell_models, gate_models] + macro_models
code, text = run(NAME, command, os.path.join(folder, "build.log"), 1800)
if code != 0 or not os.path.exists(binary):
    fail(NAME, f"verilator failed, see {os.path.join(folder, 'build.log')}")

# CHAIN LENGTHS
# The output of an intact chain of L flops is its input L cycles earlier, inverted when L is odd (SDFH has QN only)
def chain_lengths(text):
    outputs = []
    inputs = []
    for line in text.splitlines():
        if line.startswith("SHIFT "):
            _, _, out_bits, in_bits = line.split()
            outputs.append(out_bits[::-1])
            inputs.append(in_bits[::-1])
    if len(outputs) != cycles:
        fail(NAME, f"the simulation stopped after {len(outputs)} of {cycles} cycles")
    lengths = {}
    for chain in range(chains):
        for length in range(1, longest + 1):
            if all(outputs[t][chain] == str(int(inputs[t - length][chain]) ^ (length % 2))
                   for t in range(length, cycles)):
                lengths[chain] = length
                break
    return lengths

# Verilator has two states. Flops, latches and macro words start at zero, at one and at random in
# three runs, and a chain passes only with the same length in all three. A state left over from the
# start (an X in a four-state simulator) can then never complete a chain.
runs = []
for start in ("0", "1", "2"):
    log = os.path.join(folder, f"run_{start}.log")
    code, text = run(NAME, [binary, f"+verilator+rand+reset+{start}", "+verilator+seed+1"], log, 600)
    if code != 0:
        fail(NAME, f"the simulation failed, see {log}")
    runs.append(chain_lengths(text))

lengths = {}
for chain in range(chains):
    found = {lengths_of_run.get(chain) for lengths_of_run in runs}
    if len(found) == 1 and None not in found:
        lengths[chain] = found.pop()
        print(f"chain {chain}: {lengths[chain]} flops")
    elif found == {None}:
        print(f"chain {chain}: pattern never comes out")
    else:
        print(f"chain {chain}: length depends on the starting state")

broken = [chain for chain in range(chains) if chain not in lengths]
total = sum(lengths.values())
notes = []
if broken:
    notes.append(f"chain{'s' if len(broken) > 1 else ''} {', '.join(map(str, broken))} broken")
elif total != scan_flops:
    notes.append(f"chains hold {total} flops, the netlist has {scan_flops} scan flops")
if other_flops:
    notes.append(f"{other_flops} flops without scan")

# Balance within 10%, among the engine chains and among the top's own
groups = [range(0, 16), range(16, 18)] if args.level == "pdcch_decoder" else [range(0, 2)]
for group in groups:
    found = [lengths[chain] for chain in group if chain in lengths]
    if found and max(found) > 1.1 * min(found):
        notes.append(f"chains {group.start} to {group.stop - 1} range from {min(found)} to {max(found)} flops")

figure("scan_chains_intact", chains - len(broken))
summary = f"{chains - len(broken)} of {chains} chains shift intact, {total} of {scan_flops} scan flops"
finish(NAME, not notes, summary + ("" if not notes else " (" + "; ".join(notes) + ")"))
