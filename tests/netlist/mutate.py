#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist
from scan_chains import BUFFER, INVERTER

FLOP = re.compile(r"^(DFF|SDF)")


def instance_span(text, name):
    pattern = re.compile(r"(?m)^\s*[A-Za-z_]\w*\s+(?:\\" + re.escape(name) + r"\s|" + re.escape(name) + r"\b)\s*\(")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise ValueError(f"instance {name} found {len(matches)} times")
    start = matches[0].start()
    end = text.index(";", matches[0].end())
    return start, end


def pin_text(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\s*\(\s*((?:[^()]|\{[^}]*\})*?)\s*\)", text[start:end])
    if not match:
        raise ValueError(f"instance {name} has no pin {pin}")
    return match.group(1)


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\s*\(\s*((?:[^()]|\{[^}]*\})*?)\s*\)", f".{pin}({net})",
                               text[start:end])
    if count != 1:
        raise ValueError(f"instance {name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def output_flop(netlist, port):
    """Follows an output port back through buffers and inverters to the flop that drives it."""
    net = port
    for _ in range(64):
        driver = netlist.driver(net)
        if driver is None or driver[0] in ("multiple", "port"):
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver
        if FLOP.match(instance.cell):
            return instance
        if not (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
            break
        net = instance.pins.get("A")
    raise ValueError(f"no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist with one deliberate fault.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", default="oeq")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--connect", nargs=3, metavar=("INSTANCE", "PIN", "NET"),
                       help="connect a pin of an instance to another net")
    fault.add_argument("--no-reset", metavar="PORT",
                       help="feed the flop behind an output port from its own output, so that it never leaves X")
    fault.add_argument("--skip-flop", metavar="INSTANCE",
                       help="bypass one scan flop: the next flop takes the scan input of this one")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    if arguments.connect:
        name, pin, net = arguments.connect
        text = connect(text, name, pin, net)
        print(f"{name}.{pin} now on {net}")
    elif arguments.no_reset:
        flop = output_flop(Netlist(arguments.netlist, arguments.top), arguments.no_reset)
        output = "QN" if "QN" in flop.pins else "Q"
        net = pin_text(text, flop.name, output)
        text = connect(text, flop.name, "D", net)
        print(f"{flop.name}.D now on its own {output} ({net})")
    else:
        netlist = Netlist(arguments.netlist, arguments.top)
        skipped = arguments.skip_flop
        # The link to the next flop's SI may pass through hold buffers and the
        # chain's inverters.
        following = []
        pending = [netlist.instances[skipped].pins["QN"]]
        while pending:
            for instance, pin in netlist.loads.get(pending.pop(), []):
                if instance == "assign":
                    pending.append(pin)
                elif pin == "SI":
                    following.append(instance.name)
                elif pin == "A" and instance.cell.startswith(("BUF", "INV", "HB")):
                    pending.append(instance.pins["Y"])
        if len(following) != 1:
            raise ValueError(f"{skipped} drives {len(following)} scan inputs")
        net = pin_text(text, skipped, "SI")
        text = connect(text, following[0], "SI", net)
        print(f"{following[0]}.SI now on {net}, bypassing {skipped}")
    open(arguments.out, "w").write(text)


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError) as error:
        print(f"mutate: {error}")
        sys.exit(1)
