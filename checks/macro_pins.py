#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_pins.py
# Test logic on SRAM input and read pins
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TEST = 1
FUNCTIONAL = 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--test-prefix", default="u_mbist.")
    parser.add_argument("--test-register", default=r"\.collar_sel\b")
    parser.add_argument("--report", default="build/checks/macro_pins.txt")
    arguments = parser.parse_args()

    try:
        design = netlist.load(arguments.netlist)
    except (netlist.NetlistError, OSError) as error:
        print("FAIL macro_pins - %s" % error)
        return 2

    # ------------------------------------------------------------------------
    # Source classes of every net
    # ------------------------------------------------------------------------

    # A net carries TEST when its combinational cone reaches a register of
    # the MBIST sequencer, and FUNCTIONAL when it reaches any other register,
    # a macro or an input port. Ties carry neither.
    classes = {}

    def source_class(instance):
        if instance == "port":
            return FUNCTIONAL
        if design.is_tie(instance):
            return 0
        if design.is_macro(instance):
            return FUNCTIONAL
        name = netlist.plain(instance)
        if name.startswith(arguments.test_prefix) or re.search(arguments.test_register, name):
            return TEST
        return FUNCTIONAL

    def net_class(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in classes:
                stack.pop()
                continue
            if net.startswith("const"):
                classes[net] = 0
                stack.pop()
                continue
            driver = design.driver.get(net)
            if driver is None:
                classes[net] = 0
                stack.pop()
                continue
            instance = driver[0]
            if instance == "port" or design.is_sequential(instance) or design.is_macro(instance) \
                    or design.is_tie(instance):
                classes[net] = source_class(instance)
                stack.pop()
                continue
            pending = [input_net for _, input_net in design.inputs(instance) if input_net not in classes]
            if pending:
                stack.extend(pending)
                continue
            value = 0
            for _, input_net in design.inputs(instance):
                value |= classes[input_net]
            classes[net] = value
            stack.pop()
        return classes[start]

    # ------------------------------------------------------------------------
    # Gates between a macro input and the join of test and functional values
    # ------------------------------------------------------------------------

    # The join is the first gate, going back from the pin past buffers and
    # inverters, with one input that carries only TEST and one that carries
    # FUNCTIONAL. Where no input is TEST alone, the test value joined further
    # back, so the gate counts and the search goes on through every input
    # that carries both.
    depths = {}

    def gates_to_join(instance):
        if instance in depths:
            return depths[instance]
        input_classes = [net_class(net) for _, net in design.inputs(instance)]
        if TEST in input_classes and any(value & FUNCTIONAL for value in input_classes):
            depths[instance] = 1
            return 1
        deepest = 0
        for _, net in design.inputs(instance):
            if net_class(net) == TEST | FUNCTIONAL:
                driver, _, _ = design.back_through_buffers(net)
                deepest = max(deepest, gates_to_join(driver[0]))
        depths[instance] = 1 + deepest
        return depths[instance]

    macros = sorted(name for name in design.instances if design.is_macro(name))
    if not macros:
        print("FAIL macro_pins - no SRAM macro in %s" % arguments.netlist)
        return 2

    failures = 0
    worst_overall = 0
    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    report = open(arguments.report, "w")
    for macro in macros:
        master, pins = design.instances[macro]
        directions = design.masters[master]["pins"]
        worst = 0
        worst_pin = ""
        missing_collar = []
        test_only = []
        flow_cells = 0
        read_faults = []

        for pin in sorted(pins):
            net = pins[pin]
            if directions[pin] == "input" and pin != "clk":
                if net.startswith("const"):
                    continue
                driver, passed, _ = design.back_through_buffers(net)
                flow_cells += len(passed)
                value = net_class(net)
                if driver is None or driver[0] == "port" or design.is_sequential(driver[0]) \
                        or design.is_macro(driver[0]) or design.is_tie(driver[0]):
                    depth = 0
                elif value == TEST:
                    depth = 0
                    test_only.append(pin)
                elif not value & TEST:
                    depth = 0
                    missing_collar.append(pin)
                else:
                    depth = gates_to_join(driver[0])
                report.write("%s/%s gates %d passed %s\n" % (netlist.plain(macro), pin, depth,
                             " ".join(netlist.plain(name) for name in passed) or "-"))
                if depth > worst:
                    worst, worst_pin = depth, pin

            elif directions[pin] == "output":
                # Read data may pass buffers only, and end on flop D pins.
                front = [net]
                while front:
                    current = front.pop()
                    for load, load_pin in design.loads.get(current, []):
                        if load != "port" and design.is_buffer(load):
                            front.append(design.output_net(load, "Y"))
                        elif load == "port" or not design.is_sequential(load) or load_pin != "D":
                            read_faults.append("%s to %s/%s" % (pin, netlist.plain(load), load_pin))

        worst_overall = max(worst_overall, worst)
        detail = "gates at most on %d inputs%s, %d buffers or inverters passed, %d read pins with logic after them" % (
            sum(1 for pin in pins if directions[pin] == "input" and pin != "clk"),
            " (%s)" % worst_pin if worst_pin else "", flow_cells, len(read_faults))
        if missing_collar:
            detail += ", %d inputs without a collar" % len(missing_collar)
        reasons = []
        if worst > 1:
            reasons.append("%d gates of test logic before %s" % (worst, worst_pin))
        if test_only:
            reasons.append("no functional source on %s" % ", ".join(test_only[:4]))
        if read_faults:
            reasons.append("read data reaches %s" % ", ".join(read_faults[:4]))
        if reasons:
            failures += 1
            print("FAIL macro_pins:%s %d %s, %s" % (netlist.plain(macro), worst, detail, "; ".join(reasons)))
        else:
            print("PASS macro_pins:%s %d %s" % (netlist.plain(macro), worst, detail))
    report.close()

    print("macro_pins: %d macros, at most %d gate of test logic on any input, %d macros failed, pins listed in %s"
          % (len(macros), worst_overall, failures, arguments.report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
