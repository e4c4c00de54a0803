#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CHAINS = 16


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chain_file(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            match = re.fullmatch(r"chain (\d+) length (\d+) lockups (\d+)", " ".join(fields))
            if not match:
                raise ValueError(f"{path}:{number}: bad chain line")
            index, length, lockups = map(int, match.groups())
            current = {"length": length, "lockups": lockups, "flops": [], "latches": []}
            chains[index] = current
        elif fields[0] == "flop" and current is not None and len(fields) == 3:
            current["flops"].append(unescape(fields[1]))
        elif fields[0] == "lockup" and current is not None and len(fields) == 3:
            current["latches"].append(unescape(fields[1]))
        else:
            raise ValueError(f"{path}:{number}: unexpected line")
    return chains


# BACKWARD TRACE
# Walks from a scan input pin or a scan_out port back to the element that launches its data.
def trace_back(netlist, net):
    inversions = 0
    latches = []
    for _ in range(256):
        driver = netlist.driver(net)
        if driver is None:
            return ("net", f"{net} without a driver"), inversions, latches
        if driver[0] == "multiple":
            names = ", ".join(f"{item[0]} {item[1]}" if item[0] in ("assign", "port") else f"{item[0].name}.{item[1]}"
                              for item in driver[1])
            return ("net", f"{net} with several drivers ({names})"), inversions, latches
        if driver[0] == "port":
            return ("port", net), inversions, latches
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver
        if SCAN_FLOP.match(instance.cell) and pin == "QN":
            return ("flop", instance.name), inversions + 1, latches
        if BUFFER.match(instance.cell):
            net = instance.pins.get("A")
        elif INVERTER.match(instance.cell):
            inversions += 1
            net = instance.pins.get("A")
        elif LOCKUP.match(instance.cell) and pin == "Q":
            latches.append(instance.name)
            net = instance.pins.get("D")
        else:
            return ("cell", f"{instance.cell} {instance.name}.{pin}"), inversions, latches
    return ("net", f"{net} behind more than 256 buffers"), inversions, latches


def check(netlist, chains):
    errors = []
    results = []
    scan_flops = {name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance.cell)}
    listed = set()

    if sorted(chains) != list(range(CHAINS)):
        errors.append(f"chain file lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

    for index in sorted(chains):
        entry = chains[index]
        if entry["length"] != len(entry["flops"]) or entry["lockups"] != len(entry["latches"]):
            errors.append(f"chain {index}: header does not match its {len(entry['flops'])} flops")
        listed.update(entry["flops"])

        # Walk the chain from scan_out back to scan_in.
        order = []
        latches = []
        parity = 0
        source, inversions, found = trace_back(netlist, f"scan_out[{index}]")
        while True:
            parity += inversions
            latches = found + latches
            if source[0] == "flop":
                if source[1] in order:
                    errors.append(f"chain {index}: loop at {source[1]}")
                    break
                order.insert(0, source[1])
                source, inversions, found = trace_back(netlist, netlist.instances[source[1]].pins.get("SI"))
                continue
            if source != ("port", f"scan_in[{index}]"):
                errors.append(f"chain {index}: traced back to {source[0]} {source[1]} instead of scan_in[{index}]")
                order = None
            break

        if order is not None and order != entry["flops"]:
            position = next((n for n, (a, b) in enumerate(zip(order, entry["flops"])) if a != b),
                            min(len(order), len(entry["flops"])))
            errors.append(f"chain {index}: netlist order differs from the chain file at position {position} "
                          f"({len(order)} flops traced, {len(entry['flops'])} listed)")
        if sorted(latches) != sorted(entry["latches"]):
            errors.append(f"chain {index}: lockup latches {latches} in the netlist, {entry['latches']} listed")
        results.append((index, len(order or []), parity % 2, len(latches)))

    missing = scan_flops - listed
    extra = listed - scan_flops
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")
    if extra:
        errors.append(f"{len(extra)} listed flops are not scan flops in the netlist, for example {sorted(extra)[0]}")
    return results, errors


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("--top", default="oeq")
    parser.add_argument("--out", required=True, help="chain table for the shift testbench")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    chains = read_chain_file(arguments.chain_file)
    results, errors = check(netlist, chains)

    with open(arguments.out, "w") as table:
        for index, length, parity, latches in results:
            table.write(f"{index} {length} {parity}\n")
    print(f"{'chain':>5} {'flops':>6} {'inverting':>9} {'lockups':>7}")
    for index, length, parity, latches in results:
        print(f"{index:>5} {length:>6} {'yes' if parity else 'no':>9} {latches:>7}")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        sys.exit(1)
    print(f"PASS scan chain trace: {len(results)} chains, {sum(r[1] for r in results)} flops")


if __name__ == "__main__":
    main()
