#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

# A copy is foreign when its reset port belongs to another clock than the one it is released on.
OWN_PAIRS = {("core_clock", "core_rst_n"), ("smp_clock", "smp_rst_n"), ("h_clock", "hresetn")}
CLOCKS = {"core_clock", "smp_clock", "h_clock"}
RESETS = {"core_rst_n", "smp_rst_n", "hresetn"}

STATE_CELLS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
               "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem_v2", "$memwr_v2",
               "$memrd_v2", "$fsm"}
# A unit port of this name resets the unit, so a copy that drives it resets that logic.
RESET_PORT = re.compile(r"^(.*_)?reset$")
MACRO_LIBS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"]


def run_yosys(files, lanes, platform_dir, out_dir, timeout):
    libs = " ".join(f"read_liberty -lib {platform_dir}/lib/NLDM/{name}.lib;" for name in MACRO_LIBS)
    script = (
        f"{libs} "
        f"read_slang --top oeq -G LANES={lanes} --keep-hierarchy "
        f"--blackboxed-module clock_gate --blackboxed-module clock_mux {' '.join(files)}; "
        "hierarchy -check -top oeq; chformal -remove; "
        f"write_json {out_dir}/hierarchy.json; "
        "proc; flatten; opt_expr; opt_clean; opt_dff; opt_clean; "
        f"write_json {out_dir}/flat.json"
    )
    log = open(os.path.join(out_dir, "yosys.log"), "w")
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL: yosys ran past {timeout} s")
    if result.returncode != 0:
        sys.exit(f"FAIL: yosys exit {result.returncode}, log {out_dir}/yosys.log")


def net_name(module, bits):
    for name, entry in module["netnames"].items():
        if entry["bits"] == bits:
            return name
    return None


def reset_copies(hierarchy):
    copies = []
    for module_name, module in hierarchy["modules"].items():
        for cell_name, cell in module.get("cells", {}).items():
            if cell["type"].split("$")[0] != "reset_sync":
                continue
            if module_name != "oeq":
                sys.exit(f"FAIL: reset_sync {cell_name} in {module_name}, outside the top, is not handled")
            connections = cell["connections"]
            clock = net_name(module, connections["clk"])
            reset = net_name(module, connections["reset_n_in"])
            output = net_name(module, connections["reset_out"])
            if clock not in CLOCKS or reset not in RESETS or output is None:
                sys.exit(f"FAIL: reset_sync {cell_name} has clock {clock}, reset {reset}, output {output}")
            copies.append({"instance": cell_name, "clock": clock, "reset": reset, "net": output,
                           "foreign": (clock, reset) not in OWN_PAIRS})
    if not copies:
        sys.exit("FAIL: no reset_sync instance in the design")
    return copies


def reset_ports(hierarchy):
    ports = {}
    for module_name, module in hierarchy["modules"].items():
        if "$oeq." not in module_name:
            continue
        path = module_name.split("$oeq.", 1)[1]
        for port, entry in module["ports"].items():
            if entry["direction"] == "input" and RESET_PORT.match(port):
                ports[f"{path}.{port}"] = path
    return ports


def bit_names(module):
    names = {}
    for name, entry in sorted(module["netnames"].items(), key=lambda item: (item[0].startswith("$"), item[0].count("."), len(item[0]))):
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int) and bit not in names:
                label = name if len(entry["bits"]) == 1 else f"{name}[{index}]"
                names[bit] = label
    return names


def build_sinks(module):
    sinks = {}
    for cell_name, cell in module["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            for index, bit in enumerate(cell["connections"][port]):
                if isinstance(bit, int):
                    sinks.setdefault(bit, []).append((cell_name, port, index))
    return sinks


def trace(module, sinks, unit_resets, start_bits):
    outputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                outputs[bit] = name
    readers = {}
    resets = set()
    macros = set()
    ports = set()
    seen = set(start_bits)
    pending = list(start_bits)
    while pending:
        bit = pending.pop()
        if bit in outputs:
            ports.add(outputs[bit])
        if bit in unit_resets:
            resets.add(unit_resets[bit])
            continue
        for cell_name, port, index in sinks.get(bit, []):
            cell = module["cells"][cell_name]
            kind = cell["type"]
            if not kind.startswith("$"):
                macros.add(f"{cell_name} ({kind}) pin {port}")
            elif kind in STATE_CELLS:
                outputs_of_cell = cell["connections"].get("Q") or [f"{cell_name}[{port}]"]
                if port == "D" and "Q" in cell["connections"]:
                    readers[outputs_of_cell[index]] = port
                else:
                    for out_bit in outputs_of_cell:
                        readers[out_bit] = port
            else:
                for out_port, direction in cell["port_directions"].items():
                    if direction != "output":
                        continue
                    for out_bit in cell["connections"][out_port]:
                        if isinstance(out_bit, int) and out_bit not in seen:
                            seen.add(out_bit)
                            pending.append(out_bit)
    return readers, resets, macros, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", required=True)
    parser.add_argument("--lanes", default="4")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    platform_dir = os.environ.get("PLATFORM_DIR")
    if not platform_dir or not os.path.isdir(platform_dir):
        sys.exit("FAIL: PLATFORM_DIR is not set to the ASAP7 platform")
    os.makedirs(args.out, exist_ok=True)
    run_yosys(args.files.split(), args.lanes, platform_dir, args.out, args.timeout)

    hierarchy = json.load(open(os.path.join(args.out, "hierarchy.json")))
    flat = json.load(open(os.path.join(args.out, "flat.json")))
    if "oeq" not in flat["modules"]:
        sys.exit("FAIL: no flattened top in flat.json")
    module = flat["modules"]["oeq"]
    sinks = build_sinks(module)
    names = bit_names(module)
    unit_resets = {}
    for name, path in reset_ports(hierarchy).items():
        entry = module["netnames"].get(name)
        if entry is None:
            sys.exit(f"FAIL: the reset port {name} is missing from the flattened design")
        for bit in entry["bits"]:
            if isinstance(bit, int) and (bit not in unit_resets or len(path) < len(unit_resets[bit])):
                unit_resets[bit] = path

    failures = 0
    foreign = [copy for copy in reset_copies(hierarchy) if copy["foreign"]]
    if not foreign:
        sys.exit("FAIL: no foreign reset copy found")
    for copy in foreign:
        entry = module["netnames"].get(copy["net"])
        if entry is None:
            print(f"FAIL {copy['net']}: the net is missing from the flattened design")
            failures += 1
            continue
        start_bits = [bit for bit in entry["bits"] if isinstance(bit, int)]
        readers, resets, macros, ports = trace(module, sinks, unit_resets, start_bits)
        reset_units = ", ".join(sorted(resets)) or "no unit"
        summary = f"{copy['net']} ({copy['reset']} on {copy['clock']}): read by {len(readers)} flops, resets {reset_units}"
        problems = []
        if len(readers) > 1:
            problems.append("more than one flop reads it")
        if macros:
            problems.append("it reaches " + ", ".join(sorted(macros)))
        if ports:
            problems.append("it reaches the output ports " + ", ".join(sorted(ports)))
        if problems:
            failures += 1
            print(f"FAIL {summary}; " + "; ".join(problems))
            for bit, port in sorted(readers.items(), key=lambda item: str(names.get(item[0], item[0])))[:40]:
                print(f"     {names.get(bit, bit)} pin {port}")
            if len(readers) > 40:
                print(f"     and {len(readers) - 40} more")
        else:
            reader = ", ".join(str(names.get(bit, bit)) for bit in readers) or "none"
            print(f"PASS {summary}; reader {reader}")

    if failures:
        print(f"FAIL: {failures} of {len(foreign)} foreign reset copies are read by more than one flop")
        sys.exit(1)
    print(f"PASS: each of {len(foreign)} foreign reset copies is read by at most one flop")


if __name__ == "__main__":
    main()
