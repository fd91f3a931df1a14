import argparse
import os
import subprocess

OUTPUTS = {"Y", "QN"}
FLOPS_PER_CHAIN = 12


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports                   # (direction, name, width)
        self.cells = []                      # (cell, instance, {pin: net})
        self.wires = set()

    def add(self, cell, instance, pins):
        self.cells.append((cell, instance, pins))
        for net in pins.values():
            if net and "[" not in net and not net.startswith("1'b") and net not in self.port_names():
                self.wires.add(net)

    def port_names(self):
        return {name for _, name, _ in self.ports}

    def verilog(self):
        lines = [f"module {self.name} ("]
        lines.append(",\n".join(f"  {name}" for _, name, _ in self.ports))
        lines.append(");")
        for direction, name, width in self.ports:
            bits = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  {direction} {bits}{name};")
        for wire in sorted(self.wires):
            lines.append(f"  wire {wire};")
        for cell, instance, pins in self.cells:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items() if net)
            lines.append(f"  {cell} {instance} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self, outputs_of):
        nets = {}
        for direction, name, width in self.ports:
            for bit in range(width):
                port = f"{name}[{bit}]" if width > 1 else name
                nets.setdefault(port, []).append(("*P", port, "I" if direction == "input" else "O"))
        for cell, instance, pins in self.cells:
            for pin, net in pins.items():
                if net and not net.startswith("1'b"):
                    direction = "O" if pin in outputs_of(cell) else "I"
                    nets.setdefault(net, []).append(("*I", f"{instance}:{pin}", direction))
        lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{self.name}"', '*DATE "0"', '*VENDOR "none"',
                 '*PROGRAM "gen_layout_cases.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"',
                 "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
                 "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
        for net, nodes in sorted(nets.items()):
            if len(nodes) < 2:
                continue
            driver = next((node for node in nodes if (node[0] == "*I") == (node[2] == "O")), nodes[0])
            lines.append(f"*D_NET {net} {0.4 * len(nodes):.2f}")
            lines.append("*CONN")
            for kind, node, direction in nodes:
                lines.append(f"{kind} {node} {direction}")
            lines.append("*CAP")
            for index, (_, node, _) in enumerate(nodes, 1):
                lines.append(f"{index} {node} 0.40")
            lines.append("*RES")
            index = 1
            for node in nodes:
                if node is not driver:
                    lines.append(f"{index} {driver[1]} {node[1]} 20.0")
                    index += 1
            lines.append("*END")
            lines.append("")
        return "\n".join(lines) + "\n"


def cell_outputs(cell):
    if cell == "polar_engine":
        return {"scan_out[0]", "scan_out[1]", "data_out"}
    return OUTPUTS


def scan_chain(module, prefix, chain_in, clock, flops, vt, broken=False):
    """A chain of SDFH flops whose functional D comes from its neighbour through a NAND gate."""
    previous = chain_in
    for index in range(flops):
        name = f"{prefix}_{index}"
        data = f"{name}_d"
        module.add(f"NAND2xp5_ASAP7_75t_{vt[index % len(vt)]}", f"{name}_gate",
                   {"A": previous if index else "data_local", "B": "data_local", "Y": data})
        scan_in = "1'b0" if broken and index == flops // 2 else previous
        module.add("SDFHx1_ASAP7_75t_R", name, {"CLK": clock, "D": data, "SE": "scan_en", "SI": scan_in,
                                                "QN": f"{name}_q"})
        previous = f"{name}_q"
    return previous


def engine(variant):
    module = Module("polar_engine", [("input", "clk", 1), ("input", "rst_n", 1), ("input", "scan_en", 1),
                                     ("input", "scan_mode", 1), ("input", "scan_in", 2), ("output", "scan_out", 2),
                                     ("input", "data_in", 1), ("output", "data_out", 1)])
    module.add("BUFx4_ASAP7_75t_R", "clock_root", {"A": "clk", "Y": "clock_leaf"})
    module.add("BUFx4_ASAP7_75t_R", "data_buffer", {"A": "data_in", "Y": "data_local"})

    # Bad: every gate in SLVT and one chain cut halfway
    vt = ["SL"] if variant == "bad" else ["SL", "R", "R", "R", "R", "R", "R", "R"]
    for chain in range(2):
        last = scan_chain(module, f"chain{chain}_flop", f"scan_in[{chain}]", "clock_leaf", FLOPS_PER_CHAIN, vt,
                          broken=(variant == "bad" and chain == 1))
        module.add("BUFx2_ASAP7_75t_R", f"scan_out_buffer_{chain}", {"A": last, "Y": f"scan_out[{chain}]"})

    # Hold buffers as repair_timing names them, 2 in the good case and 16 in the bad one
    previous = "chain0_flop_0_q"
    for index in range(16 if variant == "bad" else 2):
        module.add("BUFx2_ASAP7_75t_R", f"hold{index + 1}", {"A": previous, "Y": f"hold_net_{index}"})
        previous = f"hold_net_{index}"
    module.add("BUFx2_ASAP7_75t_R", "data_out_buffer", {"A": previous, "Y": "data_out"})
    return module


def top(variant):
    module = Module("pdcch_decoder", [("input", "clk", 1), ("input", "rst_n", 1), ("input", "scan_en", 1),
                                      ("input", "scan_mode", 1), ("input", "scan_in", 18), ("output", "scan_out", 18),
                                      ("input", "data_in", 1), ("output", "data_out", 1)])
    module.add("BUFx12f_ASAP7_75t_R", "clock_root", {"A": "clk", "Y": "clock_center"})
    module.add("BUFx4_ASAP7_75t_R", "clock_top", {"A": "clock_center", "Y": "clock_top_leaf"})
    module.add("BUFx4_ASAP7_75t_R", "data_buffer", {"A": "data_in", "Y": "data_local"})

    # H-tree taps; bad: u_engine_3 behind three more buffers
    for index in range(8):
        source = "clock_center"
        if variant == "bad" and index == 3:
            for stage in range(3):
                module.add("BUFx4_ASAP7_75t_R", f"tap_delay_{stage}", {"A": source, "Y": f"tap_delay_net_{stage}"})
                source = f"tap_delay_net_{stage}"
        module.add("BUFx4_ASAP7_75t_R", f"tap_{index}", {"A": source, "Y": f"tap_clock_{index}"})

    chain_ends = [scan_chain(module, f"top_chain{chain}_flop", f"scan_in[{16 + chain}]", "clock_top_leaf",
                             FLOPS_PER_CHAIN, ["R"]) for chain in range(2)]

    # Engines pass data in a ring through the top's last flop
    for index in range(8):
        module.add("polar_engine", f"u_engine_{index}", {
            "clk": f"tap_clock_{index}", "rst_n": "rst_n", "scan_en": "scan_en", "scan_mode": "scan_mode",
            "scan_in[0]": f"scan_in[{2 * index}]", "scan_in[1]": f"scan_in[{2 * index + 1}]",
            "scan_out[0]": f"scan_out[{2 * index}]", "scan_out[1]": f"scan_out[{2 * index + 1}]",
            "data_in": f"engine_input_{index}", "data_out": f"engine_data_{index}"})
        module.add("BUFx4_ASAP7_75t_R", f"engine_input_buffer_{index}",
                   {"A": "top_chain0_flop_11_q", "Y": f"engine_input_{index}"})
    module.add("NAND2xp5_ASAP7_75t_R", "engine_data_gate", {"A": "engine_data_0", "B": "engine_data_7",
                                                            "Y": "engine_data"})

    # Bad: a path of 120 inverters between two flops of the top, far over one core period at SS
    path = "engine_data"
    if variant == "bad":
        for stage in range(120):
            module.add("INVx1_ASAP7_75t_R", f"slow_path_{stage}", {"A": path, "Y": f"slow_path_net_{stage}"})
            path = f"slow_path_net_{stage}"
    module.add("SDFHx1_ASAP7_75t_R", "result_flop", {"CLK": "clock_top_leaf", "D": path, "SE": "scan_en",
                                                     "SI": chain_ends[1], "QN": "result_q"})
    module.add("BUFx2_ASAP7_75t_R", "data_out_buffer", {"A": "result_q", "Y": "data_out"})
    module.add("BUFx2_ASAP7_75t_R", "scan_out_buffer_0", {"A": chain_ends[0], "Y": "scan_out[16]"})
    module.add("BUFx2_ASAP7_75t_R", "scan_out_buffer_1", {"A": "result_q", "Y": "scan_out[17]"})
    return module


def verilog_with_buses(module):
    # Engine pins that are bits of a bus are written as one bus connection
    text = module.verilog()
    for index in range(8):
        name = f"u_engine_{index}"
        text = text.replace(f".scan_in[0](scan_in[{2 * index}]), .scan_in[1](scan_in[{2 * index + 1}])",
                            f".scan_in(scan_in[{2 * index + 1}:{2 * index}])")
        text = text.replace(f".scan_out[0](scan_out[{2 * index}]), .scan_out[1](scan_out[{2 * index + 1}])",
                            f".scan_out(scan_out[{2 * index + 1}:{2 * index}])")
    return text


# The case SDC in ps, the library's unit; sign-off writes the constraints it timed in ns
SDC_TEMPLATE = """set sdc_mode func
if {{[info exists ::env(SIGNOFF_SDC_MODE)]}} {{
  set sdc_mode $::env(SIGNOFF_SDC_MODE)
}}
if {{$sdc_mode eq "scan_shift"}} {{
  create_clock -name scan_clk -period {scan_period} [get_ports clk]
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}} else {{
  create_clock -name core_clk -period {core_period} [get_ports clk]
}}
set_clock_uncertainty -setup {setup_uncertainty} [all_clocks]
set_clock_uncertainty -hold {hold_uncertainty} [all_clocks]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay {port_delay} -clock [all_clocks] [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay {port_delay} -clock [all_clocks] [all_outputs]
"""


def case_sdc(unit):
    """The case SDC with its times in ps or ns."""
    scale = {"ps": 1.0, "ns": 1e-3}[unit]
    times = {"scan_period": 10000, "core_period": 1017.25, "setup_uncertainty": 30, "hold_uncertainty": 10,
             "port_delay": 250}
    return SDC_TEMPLATE.format(**{key: f"{value * scale:g}" for key, value in times.items()})


SDC = case_sdc("ps")

ODB_TCL = """read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog $::env(CASE_NETLIST)
link_design polar_engine
write_db $::env(CASE_ODB)
"""

# Small stand-ins for both routed levels, in the folder layout of sign-off's output. The good case meets every
# target of the layout checks and the bad case misses each of them once.
parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/checks/cases")
args = parser.parse_args()

for variant in ("good", "bad"):
    for level, module in (("polar_engine", engine(variant)), ("pdcch_decoder", top(variant))):
        folder = os.path.join(args.out, variant, level)
        os.makedirs(os.path.join(folder, "layout"), exist_ok=True)
        os.makedirs(os.path.join(folder, "parasitics"), exist_ok=True)
        with open(os.path.join(folder, "layout", "final.v"), "w") as handle:
            handle.write(verilog_with_buses(module))
        for corner in ("SS", "FF"):
            with open(os.path.join(folder, "parasitics", f"{corner}.spef"), "w") as handle:
                handle.write(module.spef(cell_outputs))
    with open(os.path.join(args.out, variant, "case.sdc"), "w") as handle:
        handle.write(SDC)
    # Sign-off keeps the constraints it timed as timing/MODE/CORNER/effective.sdc, in ns, which the flat checks
    # read when no --sdc is given; the stand-in's are the case SDC in ns, which reads the mode from the environment
    for mode in ("func", "scan_shift"):
        for corner in ("SS", "FF"):
            folder = os.path.join(args.out, variant, "pdcch_decoder", "timing", mode, corner)
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, "effective.sdc"), "w") as handle:
                handle.write(case_sdc("ns"))

    odb_script = os.path.join(args.out, variant, "make_odb.tcl")
    with open(odb_script, "w") as handle:
        handle.write(ODB_TCL)
    netlist = os.path.join(args.out, variant, "polar_engine", "layout", "final.v")
    database = os.path.join(args.out, variant, "polar_engine", "final.odb")
    environment = dict(os.environ, CASE_NETLIST=netlist, CASE_ODB=database)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["openroad", "-no_init", "-exit", odb_script], env=environment, capture_output=True,
                            text=True, timeout=300)
    if result.returncode != 0 or not os.path.exists(database):
        raise SystemExit(f"openroad could not write {database}:\n{result.stdout}{result.stderr}")
    print(f"{variant} case in {os.path.join(args.out, variant)}")
