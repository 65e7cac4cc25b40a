#!/usr/bin/env python3
"""Random runs of the RTL and a routed netlist side by side from reset, every output compared each cycle."""

import argparse
import glob
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARIES = os.path.join(PLATFORM, "lib", "NLDM")
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("L", "SL", "R")
MACROS = ("fakeram7_64x256", "fakeram7_128x64", "fakeram_256x128")
CLOCK_GATE = "ICGx1_ASAP7_75t_L"
MAX_REPORTED = 10


def stop(message):
    print(f"FAIL {message}")
    print("RTL RANDOM FAIL")
    sys.exit(1)


def run(command, log, cwd):
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if done.returncode != 0:
        print("\n".join(open(log).read().splitlines()[-15:]))
        stop(f"{command[0]} stopped with code {done.returncode}, log {log}")


def cell_models(work):
    libraries = []
    for group in CELL_GROUPS:
        for flavour in FLAVOURS:
            libraries += sorted(glob.glob(os.path.join(LIBRARIES, f"asap7sc7p5t_{group}_{flavour}VT_TT_nldm_*.lib*")))
    if len(libraries) != len(CELL_GROUPS) * len(FLAVOURS):
        stop(f"expected {len(CELL_GROUPS) * len(FLAVOURS)} typical Liberty files in {LIBRARIES}, found {len(libraries)}")
    script = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    script += [f"write_verilog -noattr {work}/cells.v"]
    run(["yosys", "-q", "-p", "; ".join(script)], f"{work}/cells.log", work)
    text = open(f"{work}/cells.v").read()

    # yosys reads no model from a statetable, so the clock gate comes from the project's own model
    text = re.sub(rf"^module {CLOCK_GATE}\(.*?^endmodule\n", "", text, flags=re.M | re.S)
    open(f"{work}/cells.v", "w").write(text)
    return set(re.findall(r"^module (\S+)\(", text, re.M))


def netlist_ports(text, top):
    body = re.search(rf"^module {top}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not body:
        stop(f"no module {top} in the netlist")
    names = set(re.findall(r"\w+", body[1]))
    ports = {}
    for direction, high, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?(\w+);", body[2], re.M):
        if name in names:
            ports[name] = (direction, int(high or 0) + 1)
    return ports


def cell_types(text):
    return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(\s*\.", text, re.M))


def module_pattern(name):
    return re.escape(name) + (r"(?=\s)" if name.startswith("\\") else r"\b")


def rename_modules(text, names):
    """Every module of the netlists gets the suffix _netlist, in its definition and in its instances."""
    for name in names:
        new = name + "_netlist"
        text = re.sub(rf"^(\s*(?:module\s+)?){module_pattern(name)}", lambda found: found[1] + new, text, flags=re.M)
    return text


def macro_paths(text, module, prefix=""):
    """Macros under a netlist module, as netlist paths with escaped names and as RTL paths."""
    body = re.search(rf"^module {module_pattern(module)}\s*\(.*?^endmodule", text, re.M | re.S)
    if not body:
        stop(f"no module {module} in the netlists")
    found = []
    instances = re.findall(r"^\s*(\\?[A-Za-z_][^\s(]*)\s+(\\?[^\s(]+)\s*\(\s*\.", body[0], re.M)
    for cell, instance in instances:
        name = instance.lstrip("\\")
        netlist_path = f"{prefix}{instance} ." if instance.startswith("\\") else f"{prefix}{instance}."
        rtl_path = f"{prefix.replace(chr(92), '').replace(' .', '.')}{name.replace('/', '.')}"
        if cell in MACROS:
            found.append((netlist_path[:-1], rtl_path, cell))
        elif cell.endswith("_netlist"):
            found += [(path, f"{rtl}", model) for path, rtl, model in macro_paths(text, cell, netlist_path)]
    return found


def mutate(text, target):
    """Swap one buffer or inverter for its opposite: the one driving an output bit, or an instance by name."""
    driving = rf"^(\s*)((?:BUF|INV)x\w+)(\s+\S+\s*\(\.A\([^)]*\),\s*\.Y\({re.escape(target)}\)\);)"
    named = rf"^(\s*)((?:BUF|INV)x\w+)(\s+\\?{re.escape(target)}\s+\()"
    for pattern in (driving, named):
        found = re.findall(pattern, text, re.M)
        if len(found) == 1:
            old_type = found[0][1]
            new_type = "INVx2_ASAP7_75t_L" if old_type.startswith("BUF") else "BUFx2_ASAP7_75t_L"
            print(f"bad netlist: {old_type} at {target} replaced by {new_type}")
            return re.sub(pattern, rf"\g<1>{new_type}\g<3>", text, count=1, flags=re.M)
    stop(f"no single buffer or inverter at {target}")


def bench(top, ports, macros, statics, holds, resets, wake_cycles, slow_clocks, qualifiers):
    """The RTL twice and the netlist on the same inputs.

    The two RTL copies start from different random states. An output on which they disagree shows a register that
    reset leaves unknown, so it is not compared in that cycle, and the cycles left out are counted.
    """
    designs = (("rtl", top), ("twin", top), ("netlist", f"{top}_netlist"))
    inputs = [name for name, (direction, _) in ports.items() if direction == "input" and name != "clk" and name not in slow_clocks]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output" and name not in holds]
    lines = ["`timescale 1ns / 1ps", "module rtl_random_bench;", "  logic clk = 1'b0;"]
    reset_cycles = max(resets.values())
    for name in slow_clocks:
        lines.append(f"  logic {name} = 1'b0;")
        lines.append(f"  int {name}_wait = 0;")
    for name in inputs:
        lines.append(f"  logic [{ports[name][1] - 1}:0] {name};")
    for name, (direction, width) in ports.items():
        if direction == "output":
            for side, _ in designs:
                lines.append(f"  wire [{width - 1}:0] {name}_{side};")
    for side, module in designs:
        connections = [f".{name}({name}_{side})" if ports[name][0] == "output" else f".{name}({name})" for name in ports]
        lines.append(f"  {module} {side}_design ({', '.join(connections)});")
    lines += ["  always #5 clk = ~clk;", "  int cycles;", "  int seed;", "  int mismatches = 0;", "  int unknown = 0;",
              "  int first = -1;"]
    for name in sorted(set(qualifiers.values())):
        lines.append(f"  int valid_{name} = 0;")
    for name in outputs:
        lines.append(f"  int last_{name} = -1;")
        lines.append(f"  int unknown_{name} = 0;")

    lines.append("  initial begin")
    lines.append("    if (!$value$plusargs(\"cycles=%d\", cycles)) cycles = 20000;")
    lines.append("    if (!$value$plusargs(\"seed=%d\", seed)) seed = 1;")
    lines.append("    void'($urandom(seed));")
    for name, value in statics.items():
        value = "$urandom" if value == "random" else value
        lines.append(f"    {name} = {ports[name][1]}'({value});")
    lines.append("    for (int n = 0; n < cycles; n++) begin")

    # SRAM contents
    # Reset keeps the SRAMs' contents, and a write in the first cycles of reset can go to an address that reset
    # leaves unknown, so the three copies of every macro get the same random words as reset ends.
    lines.append(f"      if (n == {resets['rst_n']}) begin")
    for netlist_path, rtl_path, module in macros:
        words, bits = (int(size) for size in re.search(r"(\d+)x(\d+)$", module).groups())
        random_word = f"{bits}'({{{', '.join(['$urandom'] * ((bits + 31) // 32))}}})"
        lines.append(f"        for (int i = 0; i < {words}; i++) begin")
        lines.append(f"          logic [{bits - 1}:0] word;")
        lines.append(f"          word = {random_word};")
        lines.append(f"          rtl_design.{rtl_path}.memory[i] = word;")
        lines.append(f"          twin_design.{rtl_path}.memory[i] = word;")
        lines.append(f"          netlist_design.{netlist_path}.memory[i] = word;")
        lines.append("        end")
    lines.append("      end")

    # Inputs
    for name, cycles in resets.items():
        lines.append(f"      {name} = 1'(n >= {cycles});")
    if "wake" in ports:
        lines.append(f"      wake = n < {reset_cycles + wake_cycles} ? 1'b1 : 1'($urandom);")
    for name in inputs:
        if name in statics or name in resets or name == "wake":
            continue
        if name in holds:
            lines.append(f"      {name} = '{holds[name]};")
            continue
        width = ports[name][1]
        words = ", ".join(["$urandom"] * ((width + 31) // 32))
        lines.append(f"      {name} = {width}'({{{words}}});")

    # Slow clocks
    # Each edge comes 2 ns after the inputs change and 3 ns before the rising edge of clk, after a random
    # number of clk cycles around its half period, so that its phase to clk wanders as it would in hardware.
    lines.append("      #2;")
    for name, half in slow_clocks.items():
        lines.append(f"      if ({name}_wait == 0) begin")
        lines.append(f"        {name} = ~{name};")
        lines.append(f"        {name}_wait = {max(half - 1, 1)} + $urandom_range(2, 0);")
        lines.append("      end")
        lines.append(f"      {name}_wait--;")
    lines.append("      #2;")

    # Outputs, just before the next rising edge, from the end of reset
    lines.append(f"      if (n >= {reset_cycles}) begin")
    for name in sorted(set(qualifiers.values())):
        lines.append(f"        if ({name}_rtl === 1'b1) valid_{name}++;")
    for name in outputs:
        if name in qualifiers:
            lines.append(f"        if ({qualifiers[name]}_rtl !== 1'b1) begin")
            lines.append(f"        end else if ({name}_rtl !== {name}_twin) begin")
        else:
            lines.append(f"        if ({name}_rtl !== {name}_twin) begin")
        lines.append("          unknown++;")
        lines.append(f"          unknown_{name}++;")
        lines.append(f"        end else if ({name}_rtl !== {name}_netlist) begin")
        lines.append(f"          if (mismatches < {MAX_REPORTED})")
        lines.append(f"            $display(\"mismatch cycle %0d {name} rtl %h netlist %h\", n, {name}_rtl, {name}_netlist);")
        lines.append("          if (first < 0) first = n;")
        lines.append(f"          last_{name} = n;")
        lines.append("          mismatches++;")
        lines.append("        end")
    lines.append("      end")
    lines.append("      @(negedge clk);")
    lines.append("    end")
    straps = "".join(f", {name} %0d" for name in statics)
    values = "".join(f", {name}" for name in statics)
    lines.append(f"    $display(\"seed %0d: %0d cycles, %0d outputs compared, %0d mismatches, first in cycle %0d, "
                 f"%0d output cycles unknown in the RTL{straps}\", seed, cycles, {len(outputs)}, mismatches, first, "
                 f"unknown{values});")
    for name in sorted(set(qualifiers.values())):
        lines.append(f"    $display(\"valid {name} in %0d cycles\", valid_{name});")
    for name in outputs:
        lines.append(f"    if (last_{name} >= 0) $display(\"last mismatch {name} cycle %0d\", last_{name});")
        lines.append(f"    if (unknown_{name} > 0) $display(\"unknown {name} in %0d cycles\", unknown_{name});")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="qdec_tile")
    parser.add_argument("--netlist", action="append", required=True,
                        help="routed netlists: the top's, and those of the hardened blocks that it instantiates")
    parser.add_argument("--rtl", action="append", required=True, help="RTL sources in compile order")
    parser.add_argument("--macro-model", action="append", default=[], help="simulation models of the macros")
    parser.add_argument("--clock-gate-model", required=True)
    parser.add_argument("--static", action="append", default=[],
                        help="NAME=VALUE for a strap input held through a run, VALUE random for a new one in each run")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE for a held input, or an output left out")
    parser.add_argument("--reset", action="append", default=[],
                        help="NAME=CYCLES for an active-low reset held for that many cycles of clk (default rst_n=16)")
    parser.add_argument("--slow-clock", action="append", default=[],
                        help="NAME=HALF for a second clock whose edges come 1 to 2 half periods of HALF clk cycles apart")
    parser.add_argument("--wake-cycles", type=int, default=8)
    parser.add_argument("--runs", type=int, default=16)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--qualify", action="append", default=[],
                        help="OUTPUT=VALID for an output compared only in cycles in which the RTL raises VALID")
    parser.add_argument("--mutate", help="output bit or instance whose buffer or inverter is swapped for its opposite")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    for path in arguments.netlist + [arguments.clock_gate_model] + arguments.rtl + arguments.macro_model:
        if not os.path.isfile(path):
            stop(f"missing input {path}")
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)

    # Netlists
    text = "\n".join(open(path).read() for path in arguments.netlist)
    ports = netlist_ports(text, arguments.top)
    if arguments.mutate:
        text = mutate(text, arguments.mutate)
    modules = re.findall(r"^module\s+(\\\S+|\w+)", text, re.M)
    if modules.count(arguments.top) != 1 or len(set(modules)) != len(modules):
        stop(f"expected each module once and one module {arguments.top} in the netlists")
    text = rename_modules(text, modules)
    open(f"{work}/netlist.v", "w").write(text)
    modelled = cell_models(work)
    unknown = sorted(cell_types(text) - modelled - set(MACROS) - {CLOCK_GATE} - {f"{name}_netlist" for name in modules})
    if unknown:
        stop(f"no model for {len(unknown)} cell types: {' '.join(unknown[:8])}")
    macros = macro_paths(text, f"{arguments.top}_netlist")
    print(f"netlists {' '.join(arguments.netlist)}: {len(ports)} ports, {len(modules)} modules, {len(macros)} macros")

    # Harness
    statics = dict(item.split("=", 1) for item in arguments.static)
    holds = dict(item.split("=", 1) for item in arguments.hold)
    resets = dict((name, int(cycles)) for name, cycles in (item.split("=", 1) for item in arguments.reset or ["rst_n=16"]))
    slow_clocks = dict((name, int(half)) for name, half in (item.split("=", 1) for item in arguments.slow_clock))
    missing = [name for name in ["clk", "rst_n"] + list(resets) + list(slow_clocks) + list(statics) + list(holds)
               if name not in ports]
    if missing:
        stop(f"no port {' '.join(missing)} on {arguments.top}")
    with open(f"{work}/bench.sv", "w") as handle:
        qualifiers = dict(item.split("=", 1) for item in arguments.qualify)
        handle.write(bench(arguments.top, ports, macros, statics, holds, resets, arguments.wake_cycles, slow_clocks,
                           qualifiers))
    sources = [os.path.abspath(path) for path in arguments.rtl + arguments.macro_model]
    sources += [os.path.abspath(arguments.clock_gate_model), f"{work}/cells.v", f"{work}/netlist.v", f"{work}/bench.sv"]
    run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
         "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
         "--top-module", "rtl_random_bench", "-Mdir", f"{work}/obj", *sources],
        f"{work}/build.log", work)

    # Runs, each from its own random power-up state of both designs
    def simulate(seed):
        log = f"{work}/run_{seed}.log"
        run([f"{work}/obj/Vrtl_random_bench", f"+seed={seed}", f"+cycles={arguments.cycles}",
             "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log, work)
        return seed, open(log).read()

    failures = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for seed, log in pool.map(simulate, range(1, arguments.runs + 1)):
            print("\n".join(line for line in log.splitlines()
                            if line.startswith(("seed", "mismatch", "last", "unknown", "valid"))))
            found = re.search(r"^seed \d+: (\d+) cycles, (\d+) outputs compared, (\d+) mismatches, .*?, "
                              r"(\d+) output cycles unknown", log, re.M)
            if not found:
                failures.append(f"run {seed} has no result in its log")
                continue
            cycles, outputs, mismatches, unknown = (int(value) for value in found.groups())
            if cycles != arguments.cycles or mismatches:
                failures.append(f"run {seed}: {mismatches} mismatches in {cycles} cycles")
            elif unknown * 100 > cycles * outputs:
                failures.append(f"run {seed}: {unknown} output cycles unknown in the RTL, too many to judge the run")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"RTL RANDOM {'FAIL' if failures else 'PASS'}: {arguments.runs - len(failures)} of {arguments.runs} runs "
          f"of {arguments.cycles} cycles without a difference")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
