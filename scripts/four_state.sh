#!/bin/bash
# Four-state reset run of qdec_tile and qdec in Icarus, on the RTL as Yosys reads it
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${FOUR_STATE_RTL:-$root/rtl}
out=${FOUR_STATE_OUT:-$root/build/fourstate}
levels=${FOUR_STATE_LEVELS:-tile top}
export TMPDIR=${TMPDIR:-/tmp}
mkdir -p "$out"

for tool in yosys iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "FOUR-STATE FAIL: $tool not found"
    exit 1
  fi
done

shopt -s nullglob
macros=("$root"/tb/macros/*.sv)
clock_gate_model=$root/tests/four_state/clock_gate_cell.v
if [ ${#macros[@]} -ne 3 ] || [ ! -f "$clock_gate_model" ]; then
  echo "FOUR-STATE FAIL: SRAM or clock gate models missing"
  exit 1
fi

# Failing case
# FOUR_STATE_DROP_RESET=file:register reads a copy of the RTL in which the reset assignment of
# that register is deleted, to show that the run catches the unknown it leaves.
if [ -n "${FOUR_STATE_DROP_RESET:-}" ]; then
  file=${FOUR_STATE_DROP_RESET%%:*}
  register=${FOUR_STATE_DROP_RESET#*:}
  pattern="^ *$register <= [0-9]*'[bdh]0;$"
  rm -rf "$out/rtl"
  cp -r "$rtl" "$out/rtl"
  if [ "$(grep -c "$pattern" "$out/rtl/$file")" != 1 ]; then
    echo "FOUR-STATE FAIL: no single reset assignment of $register in $file"
    exit 1
  fi
  sed -i "/$pattern/d" "$out/rtl/$file"
  rtl=$out/rtl
fi

library=("$rtl/qdec_pkg.sv" "$rtl"/lib/*.sv)
tile=("$rtl"/tile/*.sv)
top=("$rtl"/top/*.sv)
if [ ${#tile[@]} -eq 0 ] || [ ${#top[@]} -eq 0 ]; then
  echo "FOUR-STATE FAIL: sources missing under $rtl"
  exit 1
fi

# Yosys reading
# Icarus 13 cannot compile variable selects into packed arrays of vectors inside procedural
# loops, which the tile and the crossbar use, so we simulate the design as Yosys elaborates it
# for synthesis, without optimisation. Processes become multiplexers and flip-flops, case trees
# become chains of two-way multiplexers, and memories become registers. The SRAMs and the clock
# gate cell stay black boxes, so Icarus takes them from the same models as the RTL bench.
blackboxes="--blackboxed-module fakeram7_64x256 --blackboxed-module fakeram7_128x64"
blackboxes+=" --blackboxed-module fakeram_256x128 --blackboxed-module ICGx1_ASAP7_75t_L"
slang="read_slang -j 1 -D SYNTHESIS --compat=vcs --ignore-assertions $blackboxes"
lowering="proc; memory_collect; memory_map; pmuxtree; bwmuxmap"

if ! yosys -q -l "$out/tile.yosys.log" -p "$slang --top qdec_tile ${library[*]} ${tile[*]} ${macros[*]} $clock_gate_model;
    hierarchy -top qdec_tile; $lowering; write_verilog -noattr $out/qdec_tile.v" > /dev/null 2>&1; then
  tail -5 "$out/tile.yosys.log"
  echo "FOUR-STATE FAIL: Yosys could not read qdec_tile, see $out/tile.yosys.log"
  exit 1
fi

# The top instantiates the tile's own netlist. The LANES parameter is dropped from the tile
# instances, because the written tile has it fixed at its default of 8, which is checked first.
if [[ " $levels " == *" top "* ]]; then
  if ! yosys -q -l "$out/top.yosys.log" -p "$slang --blackboxed-module qdec_tile --top qdec ${library[*]} ${tile[*]} ${top[*]} ${macros[*]} $clock_gate_model;
      hierarchy -top qdec; $lowering; select -assert-none t:qdec_tile r:LANES=8 %d; setparam -unset LANES t:qdec_tile; write_verilog -noattr $out/qdec.v" > /dev/null 2>&1; then
    tail -5 "$out/top.yosys.log"
    echo "FOUR-STATE FAIL: Yosys could not read qdec, see $out/top.yosys.log"
    exit 1
  fi
fi

# Runs
# The top runs once for each order of the resets at their minimum lengths: released together
# (the core first, because its reset is shorter), the core first with presetn held, the APB
# side first with rst_n held, and each reset alone and both together on a running decoder,
# with an APB transfer in flight.
status=0
for level in $levels; do
  case $level in
    tile)
      netlists=("$out/qdec_tile.v")
      runs=("tile:")
      ;;
    top)
      netlists=("$out/qdec.v" "$out/qdec_tile.v")
      runs=("top-together:+case=together" "top-core-first:+case=core-first" "top-apb-first:+case=apb-first"
            "top-alone:+case=alone")
      ;;
    *)
      echo "FOUR-STATE FAIL: unknown level $level"
      exit 1
      ;;
  esac

  if ! iverilog -g2012 -o "$out/$level.vvp" -s four_state_${level}_tb "${netlists[@]}" "${macros[@]}" \
      "$clock_gate_model" "$root/tests/four_state/${level}_tb.sv" > "$out/$level.compile.log" 2>&1; then
    sort -u "$out/$level.compile.log" | head -20
    echo "FOUR-STATE FAIL $level: Icarus could not compile the netlist, see $out/$level.compile.log"
    status=1
    continue
  fi

  for run in "${runs[@]}"; do
    name=${run%%:*}
    plusargs=${run#*:}
    timeout 900 vvp -n "$out/$level.vvp" $plusargs > "$out/$name.log" 2>&1
    grep -v '\$finish called' "$out/$name.log"
    if ! grep -q "^FOUR-STATE PASS" "$out/$name.log" || grep -q "^FOUR-STATE FAIL" "$out/$name.log"; then
      echo "FOUR-STATE FAIL $name, see $out/$name.log"
      status=1
    fi
  done
done

exit $status
