#!/usr/bin/env python3
"""Show that scan inputs reach only scan flip-flops' scan inputs, selected by the scan enable.

The top's SDC drops the setup check from scan_in[0] to scan_in[7] outside shift mode, because
in func scan_en is 0 by case analysis and no flip-flop then captures scan_in. That holds when
every load that each of those inputs reaches, through buffers, inverters and into the tiles, is
the SI pin of a scan flip-flop, and every such flip-flop's SE pin is driven from the scan enable
port through buffers and an even number of inverters, so that SE is 0 whenever scan_en is. This
script walks the stitched netlists and fails on any other load, on an SE pin driven otherwise,
and on an input that reaches no scan flip-flop.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402
from scan_shift import Module, design_modules, is_scan_flop, read_design  # noqa: E402

MAX_REPORTED = 8


def stop(message):
    print(f"FAIL {message}")
    print("SCAN PATHS FAIL")
    sys.exit(1)


# the shared reader reports its own failures as this script's
scan_shift.stop = stop


def is_repeater(cell_type, cell):
    return re.match(r"(INV|CKINV|BUF|HB)", cell_type) is not None and set(cell["connections"]) == {"A", "Y"}


class Loads:
    """Input pins on every bit of one module, from the module's drivers and cells."""

    def __init__(self, module, modules):
        self.of_bit = {}
        self.outputs_of_bit = {}
        for key, bit in module.outputs.items():
            self.outputs_of_bit.setdefault(bit, []).append(key)
        for cell_name, cell in module.body["cells"].items():
            directions = cell.get("port_directions") or {
                port: info["direction"] for port, info in modules.get(cell["type"], {}).get("ports", {}).items()}
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    for index, bit in enumerate(bits):
                        self.of_bit.setdefault(bit, []).append((cell_name, port, index))


def enable_source(parsed, stack, bit):
    """Walk back from an SE bit to a port of the top; returns (port, index, inverted) or an error."""
    stack = list(stack)
    inverted = False
    for _ in range(10000):
        module_name, path = stack[-1]
        module = parsed[module_name]
        if isinstance(bit, str):
            return None, f"tied to {bit}"
        if bit in module.input_of_bit:
            port, index = module.input_of_bit[bit]
            if len(stack) == 1:
                return (port, index, inverted), None
            stack.pop()
            parent = parsed[stack[-1][0]]
            instance = path.rsplit("/", 1)[-1]
            bit = parent.body["cells"][instance]["connections"][port][index]
            continue
        if bit not in module.driver:
            return None, f"undriven in {module_name}"
        cell_name, cell_port, cell_index = module.driver[bit]
        cell = module.body["cells"][cell_name]
        full_name = f"{path}/{cell_name}" if path else cell_name
        if cell["type"] in parsed:
            stack.append((cell["type"], full_name))
            bit = parsed[cell["type"]].outputs[(cell_port, cell_index)]
        elif is_repeater(cell["type"], cell):
            inverted ^= "INV" in cell["type"]
            bit = cell["connections"]["A"][0]
        else:
            return None, f"driven by {cell['type']} {full_name}"
    return None, "no port after 10,000 cells"


def walk(parsed, loads, top, port, index):
    """Every load that one input bit of the top reaches; returns (scan flip-flops, problems)."""
    flops = []
    problems = []
    start = parsed[top].inputs.get((port, index))
    if start is None:
        return flops, [f"{port}[{index}] is not an input of {top}"]
    pending = [(((top, ""),), start)]
    seen = set()
    while pending:
        stack, bit = pending.pop()
        module_name, path = stack[-1]
        if (path, bit) in seen:
            continue
        seen.add((path, bit))
        for output_port, output_index in loads[module_name].outputs_of_bit.get(bit, []):
            if len(stack) == 1:
                problems.append(f"reaches the output {output_port}[{output_index}] of {top}")
                continue
            parent_name = stack[-2][0]
            instance = path.rsplit("/", 1)[-1]
            parent_bit = parsed[parent_name].body["cells"][instance]["connections"][output_port][output_index]
            pending.append((stack[:-1], parent_bit))
        for cell_name, cell_port, cell_index in loads[module_name].of_bit.get(bit, []):
            cell = parsed[module_name].body["cells"][cell_name]
            cell_type = cell["type"]
            full_name = f"{path}/{cell_name}" if path else cell_name
            if cell_type in parsed:
                inner = parsed[cell_type].inputs[(cell_port, cell_index)]
                pending.append((stack + ((cell_type, full_name),), inner))
            elif is_repeater(cell_type, cell):
                pending.append((stack, cell["connections"]["Y"][0]))
            elif is_scan_flop(cell_type) and cell_port == "SI":
                flops.append((stack, full_name, cell["connections"]["SE"][0]))
            else:
                problems.append(f"reaches pin {cell_port} of {cell_type} {full_name}")
    return flops, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--port", required=True, help="the scan input bus")
    parser.add_argument("--bits", required=True, help="first-last, the bits that the exception names")
    parser.add_argument("--enable", required=True, help="the scan enable port")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for path in args.netlist:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            stop(f"netlist {path} is missing or empty")
    first, last = (int(value) for value in args.bits.split("-"))
    os.makedirs(args.work, exist_ok=True)
    modules, _ = read_design(os.path.abspath(args.work), [os.path.abspath(path) for path in args.netlist])
    designs = design_modules(modules)
    if args.top not in designs:
        stop(f"no module {args.top} in the netlists")
    parsed = {name: Module(name, body, modules) for name, body in designs.items()}
    loads = {name: Loads(module, modules) for name, module in parsed.items()}
    if (args.enable, 0) not in parsed[args.top].inputs:
        stop(f"{args.enable} is not an input of {args.top}")

    failures = []
    total = 0
    for index in range(first, last + 1):
        flops, problems = walk(parsed, loads, args.top, args.port, index)
        wrong_enable = []
        for stack, name, se_bit in flops:
            source, error = enable_source(parsed, stack, se_bit)
            if error:
                wrong_enable.append(f"{name}/SE {error}")
            elif source[:2] != (args.enable, 0) or source[2]:
                inverted = " inverted" if source[2] else ""
                wrong_enable.append(f"{name}/SE from {source[0]}[{source[1]}]{inverted}")
        if not flops and not problems:
            problems.append("reaches no scan flip-flop")
        total += len(flops)
        status = "ok" if not problems and not wrong_enable else "FAIL"
        names = ", ".join(name for _, name, _ in flops[:2]) + (", ..." if len(flops) > 2 else "")
        print(f"{args.port}[{index}]: {len(flops)} scan inputs ({names}), {len(problems)} other loads, "
              f"{len(wrong_enable)} enables not from {args.enable}: {status}")
        for line in (problems + wrong_enable)[:MAX_REPORTED]:
            print(f"  {line}")
        if problems or wrong_enable:
            failures.append(index)
    if failures:
        stop(f"{len(failures)} of {last - first + 1} inputs reach more than scan inputs selected by {args.enable}")
    print(f"SCAN PATHS PASS: {args.port}[{first}] to {args.port}[{last}] reach {total} scan inputs, "
          f"each selected by {args.enable}")


if __name__ == "__main__":
    main()
