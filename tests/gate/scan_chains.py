#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chain structure of a gate netlist
# ----------------------------------------------------------------------------

import argparse
import sys

from netlist import Netlist, default_models, clean, is_scan_flop, is_synchroniser, read_outputs

# Chain clocks and the specification's balance limit
CHAIN_CLOCKS = ["core_clk"] * 7 + ["cfg_clk"]
BALANCE      = 1.10


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+")
    parser.add_argument("--table", help="chain table for the shift testbench")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, read_outputs(args.models or default_models()))
    except (OSError, ValueError) as error:
        print(f"scan-shift: FAIL netlist unreadable: {error}")
        return 1

    faults = []
    lines = []
    table = []
    clock_cache = {}

    # Reset synchronisers
    synchronisers = [name for name in netlist.instances if is_synchroniser(name)]
    if not synchronisers:
        faults.append("no reset synchroniser flops found under u_core_reset, u_cfg_reset or u_both_reset")
    for name in synchronisers:
        if is_scan_flop(netlist.master(name)):
            faults.append(f"reset synchroniser flop {clean(name)} is a scan flop")

    # Chains
    lines.append(f"{'chain':<6}{'clock':<10}{'length':>7}{'inverters':>10}  {'polarity':<15}last flop")
    chained = set()
    lengths = {}
    for index, expected_clock in enumerate(CHAIN_CLOCKS):
        flops, inverters, fault = netlist.trace_chain(index)
        clocks = sorted({netlist.clock_port(flop, clock_cache) for flop in flops})
        inverting = (len(flops) + inverters) % 2 == 1
        polarity = "inverting" if inverting else "non-inverting"
        last = clean(flops[-1]) if flops else "-"
        lines.append(f"{index:<6}{','.join(clocks) or '-':<10}{len(flops):>7}{inverters:>10}  {polarity:<15}{last}")
        if fault:
            faults.append(f"chain {index} {fault}")
        if clocks != [expected_clock]:
            faults.append(f"chain {index} clocked by {','.join(clocks) or 'nothing'}, expected {expected_clock}")
        overlap = chained.intersection(flops)
        if overlap:
            faults.append(f"chain {index} shares {len(overlap)} flops with an earlier chain")
        chained.update(flops)

        # The cell that drives scan_out must be the chain's own last flop
        source, pin, _ = netlist.scan_source(f"scan_out[{index}]")
        if source is not None and is_synchroniser(source):
            faults.append(f"chain {index} ends on reset synchroniser flop {clean(source)}")
        elif not fault and (source != flops[-1] or pin != "QN"):
            faults.append(f"scan_out[{index}] is driven by {clean(source or pin or 'nothing')}, not by the last flop")

        if not fault:
            lengths[index] = len(flops)
            table.append((index, len(flops), inverting))

    # Coverage
    scan_flops = [name for name, (master, _) in netlist.instances.items() if is_scan_flop(master)]
    loose = len(scan_flops) - len(chained.intersection(scan_flops))
    lines.append(f"scan flops {len(scan_flops)}, in chains {len(chained)}, outside any chain {loose}")
    if loose:
        faults.append(f"{loose} scan flops outside every chain")

    # Balance of the core_clk chains
    core = [lengths[i] for i, clock in enumerate(CHAIN_CLOCKS) if clock == "core_clk" and i in lengths]
    if core:
        shortest, longest = min(core), max(core)
        lines.append(f"core_clk chains {shortest} to {longest} flops, limit {BALANCE:.2f} x shortest")
        if longest > BALANCE * shortest:
            faults.append(f"core_clk chains unbalanced, {shortest} to {longest} flops")

    if args.table:
        with open(args.table, "w") as table_file:
            for index, length, inverting in table:
                table_file.write(f"{index} {length} {int(inverting)}\n")
    text = "\n".join(lines + [f"fault: {fault}" for fault in faults]) + "\n"
    if args.report:
        with open(args.report, "w") as report_file:
            report_file.write(text)
    print(text, end="")

    if faults:
        print(f"scan-shift: FAIL structure, {len(faults)} faults, first: {faults[0]}")
        return 1
    print(f"structure: PASS {len(table)} chains, {len(chained)} flops, core_clk {min(core)} to {max(core)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
