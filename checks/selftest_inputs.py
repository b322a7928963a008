#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# selftest_inputs.py
# Bad netlists and chain files for the check self-test
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from scan_chains import read_chains  # noqa: E402


def escaped(name):
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    design = netlist.load(arguments.netlist)
    with open(arguments.netlist) as source:
        text = source.read()
    end = text.rindex("endmodule")

    # New wires are declared right after the module header, because Icarus
    # wants a declaration before its first use.
    header = text.index(");", text.index("module ")) + 2

    def edited(start, close, statement, wire, cells=""):
        return (text[:header] + "\n  wire %s;" % wire + text[header:start] + statement
                + text[close:end] + cells + text[end:])

    # ------------------------------------------------------------------------
    # An AND gate between the DIT collar and its chip enable
    # ------------------------------------------------------------------------

    macro = next(name for name in design.instances
                 if design.is_macro(name) and netlist.plain(name).startswith("u_dit."))
    collar = design.instances[macro][1]["ce_in"]
    start = text.index(escaped(macro) + " (")
    close = text.index(";", start)
    connection = re.compile(r"\.ce_in\(\s*%s\s*\)" % re.escape(escaped(collar).strip()))
    statement, count = connection.subn(".ce_in(selftest_gated)", text[start:close])
    if count != 1:
        sys.exit("selftest: ce_in of %s not found" % netlist.plain(macro))
    gate = ("  AND2x2_ASAP7_75t_R selftest_gate (.A(%s), .B(%s), .Y(selftest_gated));\n"
            % (escaped(collar), escaped(collar)))
    with open(os.path.join(arguments.out, "extra_gate.v"), "w") as out:
        out.write(edited(start, close, statement, "selftest_gated", gate))

    # ------------------------------------------------------------------------
    # key_ready from a floating net
    # ------------------------------------------------------------------------

    driver, passed, _ = design.back_through_buffers(design.resolve("key_ready"), inverters=False)
    last = passed[0] if passed else driver[0]
    start = text.index(escaped(last) + " (")
    close = text.index(";", start)
    statement, count = re.subn(r"\.A\([^)]*\)", ".A(selftest_floating)", text[start:close])
    if count != 1:
        sys.exit("selftest: the buffer before key_ready has no single A pin")
    with open(os.path.join(arguments.out, "floating_ready.v"), "w") as out:
        out.write(edited(start, close, statement, "selftest_floating"))

    # ------------------------------------------------------------------------
    # The scan-out gate of chain 0 enabled by its own data input
    # ------------------------------------------------------------------------

    gate = next((name for name in design.instances if netlist.plain(name) == "scan_out_gate_0"), None)
    if gate is None:
        sys.exit("selftest: no scan_out_gate_0 in %s" % arguments.netlist)
    data = design.instances[gate][1]["A"]
    start = text.index(escaped(gate) + " (")
    close = text.index(";", start)
    statement, count = re.subn(r"\.B\(\s*[^)]*?\s*\)", ".B(%s)" % escaped(data), text[start:close])
    if count != 1:
        sys.exit("selftest: scan_out_gate_0 has no single B pin")
    with open(os.path.join(arguments.out, "ungated_out.v"), "w") as out:
        out.write(text[:start] + statement + text[close:])

    # ------------------------------------------------------------------------
    # Chain files
    # ------------------------------------------------------------------------

    # Chain 0 takes flops from chain 1 until it holds 801. Without a chain
    # file the 801 flops are the first SDFH of the netlist.
    if os.path.isfile(arguments.chains):
        chains, outputs = read_chains(arguments.chains)
    else:
        flops = [netlist.plain(name) for name in design.instances if design.master(name).startswith("SDFH")]
        chains = {0: [(1, flops[0], 0)], 1: [(1, name, 0) for name in flops[1:]]}
        outputs = {}

    def write(path, chains):
        with open(path, "w") as out:
            for chain, entries in sorted(chains.items()):
                for position, name, parity in entries:
                    out.write("%d %d %s %d\n" % (chain, position, name, parity))
                if chain in outputs:
                    out.write("%d out scan_out[%d] %d\n" % (chain, chain, outputs[chain]))

    first = sorted(chains[0])
    second = sorted(chains[1])
    moved = 801 - len(first)
    long_chains = dict(chains)
    long_chains[0] = [(first[0][0] + i, name, i % 2) for i, (_, name, _) in enumerate(first + second[:moved])]
    long_chains[1] = second[moved:]
    write(os.path.join(arguments.out, "chain_801.txt"), long_chains)

    # Chain 0 one flop short of the netlist, for the shift simulation.
    short_chains = dict(chains)
    short_chains[0] = first[:-1]
    write(os.path.join(arguments.out, "chain_short.txt"), short_chains)

    print("selftest: bad inputs written to %s" % arguments.out)


if __name__ == "__main__":
    main()
