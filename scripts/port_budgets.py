#!/usr/bin/env python3
"""The top's side of each tile port group, read from the paths that port_budgets.tcl reports."""
import re
import sys

INPUTS = {"rst_n", "wake", "syn_", "xrs_", "xsq_", "seq_cmd", "seq_arg", "seq_mirror_", "cor_ready",
          "cfg_req_valid", "cfg_req_op", "cfg_req_addr", "cfg_req_wdata", "cfg_distance"}
POINT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*(\S+)")


def top_side(group, lines):
    """Station clock pin to tile pin for a tile input, tile pin to station data pin with setup for an output."""
    clock_pin = tile_pin = arrival = setup = None
    for line in lines:
        if "data arrival time" in line:
            arrival = float(line.split()[0])
            break
        match = POINT.match(line)
        if not match:
            continue
        time, name = float(match.group(2)), match.group(3)
        if name.endswith("/CLK") and clock_pin is None:
            clock_pin = time
        if name.startswith("u_tile_") and not name.endswith("/clk") and "(qdec_tile)" in line:
            tile_pin = (name, time)
    for line in lines:
        if "library setup time" in line:
            setup = float(line.split()[0])
    if tile_pin is None or arrival is None or setup is None or (group in INPUTS and clock_pin is None):
        return None
    if group in INPUTS:
        return tile_pin[0], tile_pin[1] - clock_pin
    return tile_pin[0], arrival - tile_pin[1] - setup


def main():
    text = open(sys.argv[1]).read()
    if "PORT_BUDGETS DONE" not in text:
        print("PORT BUDGETS FAIL: the report is incomplete")
        return 1
    failed = False
    for block in text.split("PORT_GROUP ")[1:]:
        lines = block.splitlines()
        group = lines[0].strip()
        found = top_side(group, lines[1:])
        if found is None:
            print(f"PORT BUDGETS FAIL: no path read for {group}")
            failed = True
            continue
        print(f"PORT_SIDE top  {'in ' if group in INPUTS else 'out'} {group:14s} {found[1]:7.1f} ps  {found[0]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
