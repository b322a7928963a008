#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chain order against the final netlist
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHAINS = 16
MAX_FLOPS = 800


def read_chains(path):
    """Flops as {chain: [(position, instance, parity)]} and {chain: parity at scan_out}.

    Each line is 'chain position instance parity', and each chain ends with
    'chain out scan_out[chain] parity'.
    """
    chains = {}
    outputs = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not words[0].isdigit() or words[3] not in ("0", "1") \
                    or not (words[1].isdigit() or words[1] == "out"):
                raise ValueError("line %d not read: %s" % (number, line.strip()))
            chain, parity = int(words[0]), int(words[3])
            if words[1] == "out":
                outputs[chain] = parity
                continue
            instance = words[2].replace("\\[", "[").replace("\\]", "]")
            chains.setdefault(chain, []).append((int(words[1]), instance, parity))
    return chains, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.chains):
        print("FAIL scan_chains - no chain order file at %s" % arguments.chains)
        return 2
    try:
        chains, outputs = read_chains(arguments.chains)
        design = netlist.load(arguments.netlist)
    except (ValueError, netlist.NetlistError, OSError) as error:
        print("FAIL scan_chains - %s" % error)
        return 2

    # Instance names are compared without Verilog or database escapes.
    by_plain = {netlist.plain(name): name for name in design.instances}
    scan_flops = {name for name in design.instances if design.master(name).startswith("SDFH")}
    failures = 0

    def result(passed, name, figure, detail):
        nonlocal failures
        failures += not passed
        print("%s scan_chains:%s %s %s" % ("PASS" if passed else "FAIL", name, figure, detail))

    # ------------------------------------------------------------------------
    # Count and coverage
    # ------------------------------------------------------------------------

    expected = set(range(CHAINS))
    result(set(chains) == expected, "count", len(chains),
           "chains numbered %s" % (",".join(str(c) for c in sorted(chains)) or "none")
           + ("" if set(chains) == expected else ", expected 0 to %d" % (CHAINS - 1)))

    seen = {}
    strangers = []
    for chain, entries in chains.items():
        for _, instance, _ in entries:
            seen[instance] = seen.get(instance, 0) + 1
            if by_plain.get(instance) not in scan_flops:
                strangers.append(instance)
    twice = [name for name, count in seen.items() if count > 1]
    left_out = [netlist.plain(name) for name in scan_flops if netlist.plain(name) not in seen]
    covered = not twice and not left_out and not strangers
    result(covered, "coverage", len(seen),
           "of %d SDFH flops chained, %d twice, %d left out, %d not SDFH in the netlist%s" % (
               len(scan_flops), len(twice), len(left_out), len(strangers),
               "" if covered else " (%s)" % ", ".join((twice + left_out + strangers)[:4])))

    # ------------------------------------------------------------------------
    # Each chain
    # ------------------------------------------------------------------------

    # Parity is the inversion from scan_in to the value that a flop holds.
    # The first flop of a chain holds scan_in as it is, and every SDFH
    # inverts on its way to the next SI. Buffers and inverters may stand on
    # each link, and an inverter flips the parity.
    longest = 0
    for chain in sorted(chains):
        entries = sorted(chains[chain])
        longest = max(longest, len(entries))
        problems = []
        positions = [position for position, _, _ in entries]
        if positions != list(range(positions[0], positions[0] + len(positions))) or positions[0] not in (0, 1):
            problems.append("positions not consecutive from 0 or 1")
        if len(entries) > MAX_FLOPS:
            problems.append("%d flops, above %d" % (len(entries), MAX_FLOPS))

        source = ("port", "scan_in[%d]" % chain)
        parity = 0
        inverters = 0
        for _, instance, written in entries:
            name = by_plain.get(instance)
            if name not in scan_flops:
                problems.append("%s is no SDFH" % instance)
                break
            driver, _, inversions = design.back_through_buffers(design.instances[name][1]["SI"])
            if driver != source:
                found = "nothing" if driver is None else "%s/%s" % (netlist.plain(driver[0]), driver[1])
                problems.append("%s/SI driven by %s" % (instance, found))
                break
            inverters += inversions
            parity ^= inversions % 2
            if written != parity:
                problems.append("parity of %s written %d, traced %d" % (instance, written, parity))
                break
            parity ^= 1
            source = (name, "QN")

        # scan_out passes buffers and inverters, and may pass a scan-out gate:
        # a two-input AND whose other input is scan_en, through buffers and
        # an even number of inverters.
        port = "scan_out[%d]" % chain
        tail, _, inversions = design.back_through_buffers(design.resolve(port))
        if tail is not None and tail[0] != "port" and design.master(tail[0]).startswith("AND2"):
            gate_inputs = dict(design.inputs(tail[0]))
            enabled = []
            for pin, net in gate_inputs.items():
                driver, _, enable_inversions = design.back_through_buffers(net)
                if driver == ("port", "scan_en") and enable_inversions % 2 == 0:
                    enabled.append(pin)
            if len(enabled) == 1 and len(gate_inputs) == 2:
                data = [net for pin, net in gate_inputs.items() if pin not in enabled][0]
                tail, _, data_inversions = design.back_through_buffers(data)
                inversions += data_inversions
        parity ^= inversions % 2
        if tail != source:
            found = "nothing" if tail is None else "%s/%s" % (netlist.plain(tail[0]), tail[1])
            problems.append("%s driven by %s" % (port, found))
        if chain not in outputs:
            problems.append("no line for %s" % port)
        elif outputs[chain] != parity:
            problems.append("parity at %s written %d, traced %d" % (port, outputs[chain], parity))

        result(not problems, "chain%d" % chain, len(entries),
               "flops from scan_in[%d] to %s, parity %d at scan_out, %d inverters%s" % (
                   chain, port, parity, inverters, "" if not problems else ", " + "; ".join(problems[:3])))

    print("scan_chains: %d chains, longest %d flops, %d of %d SDFH chained" % (
        len(chains), longest, len(seen), len(scan_flops)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
