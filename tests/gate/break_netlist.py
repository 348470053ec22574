#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_netlist.py
# Faulty netlist copies for the gate check self-tests
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from netlist import Netlist, default_models, is_buffer, is_scan_flop, is_synchroniser, read_outputs


def reference(net):
    return net + " " if net.startswith("\\") else net


def apply(netlist, edits):
    text = netlist.text
    for name, pin, net in sorted(edits, key=lambda edit: netlist.spans[edit[0]][0], reverse=True):
        start, end = netlist.spans[name]
        statement = text[start:end]
        connection = f".{pin}({reference(net)})"
        changed, count = re.subn(r"\.%s\s*\([^)]*\)" % re.escape(pin), lambda _: connection, statement)
        if count != 1:
            raise ValueError(f"pin {pin} of {name} not found")
        text = text[:start] + changed + text[end:]
    return text


def output_buffer(netlist, index):
    """Buffer that drives scan_out[index]"""
    name, pin = netlist.driver.get(f"scan_out[{index}]", (None, None))
    if name is None or not is_buffer(netlist.master(name)):
        raise ValueError(f"scan_out[{index}] is not driven by a buffer")
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+")
    parser.add_argument("--fault", required=True,
                        choices=["si-constant", "short-chain", "synchroniser-end", "stuck-x"])
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--port", default="cipher_tvalid")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_outputs(args.models or default_models()))
    edits = []

    if args.fault == "si-constant":
        flops, _, fault = netlist.trace_chain(args.chain)
        if fault:
            raise ValueError(f"chain {args.chain} already faulty: {fault}")
        middle = flops[len(flops) // 2]
        edits.append((middle, "SI", "1'b0"))
        print(f"SI of {middle} in chain {args.chain} tied to 0")

    elif args.fault == "short-chain":
        flops, _, fault = netlist.trace_chain(args.chain)
        if fault:
            raise ValueError(f"chain {args.chain} already faulty: {fault}")
        cut = int(len(flops) * 0.75)
        edits.append((output_buffer(netlist, args.chain), "A", netlist.pin_net(flops[cut - 1], "QN")))
        edits.append((flops[cut], "SI", "1'b0"))
        print(f"chain {args.chain} cut after {cut} of {len(flops)} flops")

    elif args.fault == "synchroniser-end":
        synchroniser = next((name for name in netlist.instances
                             if is_synchroniser(name) and netlist.pin_net(name, "QN")), None)
        if synchroniser is None:
            raise ValueError("no reset synchroniser flop with a QN net")
        edits.append((output_buffer(netlist, args.chain), "A", netlist.pin_net(synchroniser, "QN")))
        print(f"scan_out[{args.chain}] moved onto {synchroniser}")

    elif args.fault == "stuck-x":
        source, pin, _ = netlist.scan_source(args.port)
        if source is None or not is_scan_flop(netlist.master(source)):
            raise ValueError(f"{args.port} is not driven by a flop through buffers")
        edits.append((source, "CLK", "1'b0"))
        print(f"clock of {source}, which drives {args.port}, tied to 0")

    with open(args.output, "w") as output:
        output.write(apply(netlist, edits))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"break_netlist: {error}")
        sys.exit(1)
