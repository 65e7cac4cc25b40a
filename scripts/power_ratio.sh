#!/bin/bash
# Idle-to-load ratio of standard-cell power, from the bench's workload and idle runs on the netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${POWER_OUT:-$root/build/power/ratio}
threads=${POWER_THREADS:-2}
mkdir -p "$out"

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

# Netlists and parasitics
# Both levels are measured as signed off, each sign-off run's netlist with its own extraction at
# the typical corner. A netlist and a SPEF file from different runs stop the power session.
top_run=build/signoff/qdec
tile_run=build/signoff/qdec_tile
top_netlist=${POWER_TOP_NETLIST:-$top_run/layout/final.v}
tile_netlist=${POWER_TILE_NETLIST:-$tile_run/layout/final.v}
top_spef=${POWER_TOP_SPEF:-$top_run/parasitics/TT.spef}
tile_spef=${POWER_TILE_SPEF:-$tile_run/parasitics/TT.spef}
for file in "$top_netlist" "$tile_netlist" "$top_spef" "$tile_spef" scripts/flat_spef.py scripts/power.tcl; do
  [ -f "$file" ] || fail "$file not found"
done
tools=(openroad python3)

# Activity from an earlier run
# POWER_SAIF_DIR names the folder of an earlier run, whose activity files are read again and
# nothing is simulated. Its netlist copies must equal those made here from the netlists given.
saif_dir=${POWER_SAIF_DIR:-}
if [ -n "$saif_dir" ]; then
  for file in workload.saif idle.saif workload.clocks idle.clocks qdec.v qdec_tile.v; do
    [ -f "$saif_dir/$file" ] || fail "$saif_dir/$file not found"
  done
  saif_netlists=$(cat "$saif_dir/qdec.v" "$saif_dir/qdec_tile.v" | sha256sum)
else
  for file in tb/qdec_tb.sv scripts/power_window.sv; do
    [ -f "$file" ] || fail "$file not found"
  done
  tools+=(yosys verilator)
fi
for tool in "${tools[@]}"; do
  command -v $tool > /dev/null || fail "$tool not found"
done
echo "top netlist $top_netlist, parasitics $top_spef"
echo "tile netlist $tile_netlist, parasitics $tile_spef"

# Netlist copies for OpenSTA
# OpenSTA's SAIF reader takes no slash inside a name, escaped or not, so it stops on the flat
# routed netlists, which keep their hierarchy as slashes inside escaped names. We turn those
# slashes into dots in copies of the netlists for OpenSTA, and in the names of the activity
# files below. The bench runs on the netlists as they are. Two names that become one, or a name
# that the reader still cannot take, stop the script.
escaped_names() {
  grep -oE '\\[^[:space:]]+' "$1" | sort -u
}
rename_netlist() {
  local from=$1 to=$2
  sed -E ':next; s/(\\[^[:space:]/]*)\//\1./; t next' "$from" > "$to" || fail "could not copy $from"
  local names renamed
  names=$(escaped_names "$from" | wc -l)
  renamed=$(escaped_names "$from" | grep -c /)
  [ "$(escaped_names "$to" | wc -l)" -eq "$names" ] || fail "renaming the slashes of $from makes two names equal"
  local unreadable
  unreadable=$(escaped_names "$to" | grep -vE '^\\[A-Za-z_][][A-Za-z0-9_$.]*$' | head -3 | tr '\n' ' ')
  [ -z "$unreadable" ] || fail "$from holds names that the SAIF reader cannot take: $unreadable"
  echo "$from: $renamed of $names escaped names renamed"
}
rename_netlist "$tile_netlist" "$out/qdec_tile.v"
rename_netlist "$top_netlist" "$out/qdec.v"
if [ -n "$saif_dir" ]; then
  [ "$(cat "$out/qdec.v" "$out/qdec_tile.v" | sha256sum)" = "$saif_netlists" ] \
    || fail "the activity files in $saif_dir were written from other netlists"
fi

# Parasitics
# The two levels' files are joined into one flat file, as for flat timing, so that a net across
# a tile's boundary is one net with its driver and all its loads. The joiner escapes a slash
# inside a name ('\/'), and here it becomes a dot as in the netlist copies.
design_of() {
  sed -n '1,20s/^\*DESIGN "\(.*\)"$/\1/p' "$1"
}
[ "$(design_of "$top_spef")" = qdec ] || fail "$top_spef holds the parasitics of '$(design_of "$top_spef")', not of qdec"
[ "$(design_of "$tile_spef")" = qdec_tile ] || fail "$tile_spef holds the parasitics of '$(design_of "$tile_spef")', not of qdec_tile"
python3 scripts/flat_spef.py "$top_spef" "$tile_spef" qdec_tile "$out/joined.spef" "$top_netlist" > "$out/spef.log" 2>&1 \
  || fail "the parasitics could not be joined, see $out/spef.log"
sed 's#\\/#.#g' "$out/joined.spef" > "$out/qdec.spef" || fail "could not copy $out/joined.spef"
rm -f "$out/joined.spef"
# A dot is the same name escaped or not, so the escapes are dropped before names are compared.
spef_names=$(sed -n '/^\*NAME_MAP/,/^\*D_NET/p' "$out/qdec.spef" | awk '/^\*[0-9]+ / { print $2 }' \
  | sed 's/\\\././g' | sort -u | wc -l)
spef_entries=$(sed -n '/^\*NAME_MAP/,/^\*D_NET/p' "$out/qdec.spef" | grep -c '^\*[0-9]* ')
[ "$spef_names" -eq "$spef_entries" ] || fail "renaming the slashes of the parasitics makes two names equal"
spef_nets=$(grep -c '^\*D_NET' "$out/qdec.spef")
echo "parasitics: $spef_nets nets joined from both levels"

# Liberty at the typical corner
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
libs=()
for vt in LVT SLVT; do
  libs+=($platform/lib/NLDM/asap7sc7p5t_{AO_${vt}_TT_nldm_211120.lib.gz,INVBUF_${vt}_TT_nldm_220122.lib.gz,OA_${vt}_TT_nldm_211120.lib.gz,SEQ_${vt}_TT_nldm_220123.lib,SIMPLE_${vt}_TT_nldm_211120.lib.gz})
done
macro_libs=($platform/lib/NLDM/{fakeram_256x128,fakeram7_128x64,fakeram7_64x256}.lib)
for file in "${libs[@]}" "${macro_libs[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

# Simulation
activity_dir=$saif_dir
if [ -z "$saif_dir" ]; then
  activity_dir=$out

  # Cell models from Liberty
  # Yosys reads the function, flip-flop and latch groups. The clock gates are described by a
  # state table, which it skips, so their model is written here.
  TMPDIR=/tmp yosys -q -l "$out/cells.log" \
    -p "read_liberty -ignore_miss_func ${libs[*]}; opt_clean -purge; write_verilog -noattr $out/cells.v" \
    || fail "yosys could not read the Liberty files"
  for cell in $(grep -ohE "\bICGx[0-9p]+_ASAP7_75t_[A-Z]+\b" "$top_netlist" "$tile_netlist" | sort -u); do
    cat >> "$out/cells.v" <<VERILOG
module $cell (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
VERILOG
  done

  # Gate-level bench
  # POWER_REUSE=1 keeps a model that Verilator has already written into $out/obj, because
  # reading the netlists takes it about 17 minutes. The model is kept only for the same sources.
  sources=("$out/cells.v" tb/macros/*.sv "$tile_netlist" "$top_netlist" tb/qdec_tb.sv scripts/power_window.sv)
  if [ -n "${POWER_REUSE:-}" ] && [ -f "$out/obj/Vpower_window.mk" ]; then
    sha256sum "${sources[@]}" | cut -d " " -f 1 | cmp -s - "$out/obj/sources.sum" \
      || fail "the model in $out/obj was built from other sources"
  else
    rm -rf "$out/obj"

    # Yosys names most cells with a leading underscore, which Verilator leaves out of a trace
    # unless told.
    verilator --cc --exe --main --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module power_window \
      --Mdir "$out/obj" -o bench --output-split 20000 --output-split-cfuncs 2000 \
      "${sources[@]}" > "$out/build.log" 2>&1 || fail "Verilator could not read the netlists, see $out/build.log"
    sha256sum "${sources[@]}" | cut -d " " -f 1 > "$out/obj/sources.sum"
  fi

  # The bench's main process becomes one coroutine of about a million lines, which is compiled
  # without optimization and without the precompiled header, so that the compiler takes minutes
  # and not hours. The netlists' functions are split and compiled at -O1.
  {
    echo "OPT_FAST = -O1"
    echo "OPT_SLOW = -O0"
    echo "OPT_GLOBAL = -O1"
    for source in $(grep -l "^VlCoroutine" "$out"/obj/Vpower_window___024root__*.cpp); do
      echo "$(basename "${source%.cpp}").o: private OPT_FAST = -O0"
      echo "$(basename "${source%.cpp}").o: private VK_PCH_I_FAST ="
    done
  } > "$out/obj/optimization.mk"
  make -C "$out/obj" -f Vpower_window.mk -f optimization.mk -j "$threads" \
    >> "$out/build.log" 2>&1 || fail "the bench did not compile, see $out/build.log"

  # Windows
  # Each run goes once to print its window, then again to write the activity over it.
  figure() {
    awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1" | tail -1
  }
  for test in workload idle; do
    timeout 7200 "$out/obj/bench" +test=$test +period_ns=1 > "$out/$test.log" 2>&1
    grep -q "^BENCH PASS" "$out/$test.log" && ! grep -q "^BENCH FAIL" "$out/$test.log" || fail "the $test run did not pass on the netlists, see $out/$test.log"
  done
  load_from=$(figure "$out/workload.log" load_start_ns)
  load_to=$(figure "$out/workload.log" load_end_ns)
  idle_from=$(figure "$out/idle.log" idle_start_ns)
  idle_to=$(figure "$out/idle.log" idle_end_ns)
  [ -n "$load_from" ] && [ -n "$load_to" ] && [ -n "$idle_from" ] && [ -n "$idle_to" ] \
    || fail "the bench printed no power windows"
  echo "load window $load_from to $load_to ns, idle window $idle_from to $idle_to ns"

  # Activity
  # Verilator writes DURATION as the time from zero but counts T1 and TC from the start of the
  # dump, so the duration is set to the window and T0 becomes the rest of it. A net that is high
  # from the start gains one toggle at the start, which is taken off when it stays high. The
  # clock pins' toggles are summed on the way for the check in power.tcl, and the slashes in
  # names become dots as in the netlist copies.
  activity() {
    local test=$1 from=$2 to=$3
    timeout 7200 "$out/obj/bench" +test=$test +period_ns=1 +power_saif="$out/$test.raw.saif" \
      +power_from_ns=$from +power_to_ns=$to > "$out/$test.saif.log" 2>&1
    grep -q "^POWER WINDOW" "$out/$test.saif.log" || fail "the $test run ended before its window closed"
    awk -v window="$(awk -v a=$from -v b=$to 'BEGIN { printf "%d", (b - a) * 1000 }')" \
      -v clocks="$out/$test.clocks" '
      /^\(DURATION/ { print "(DURATION " window ")"; next }
      /^\(DIVIDER|^\/\// { print; next }
      { gsub("/", ".") }
      /^ *\(INSTANCE / { scope[++depth] = $2 }
      /^ *\(NET$/ { scope[++depth] = "" }
      /^ *\)$/ { depth-- }
      match($0, /\(T1 [0-9]+\)/) {
        high = substr($0, RSTART + 4, RLENGTH - 5) + 0
        match($0, /\(TC [0-9]+\)/)
        count = substr($0, RSTART + 4, RLENGTH - 5) + 0
        if (high == window && count == 1) {
          count = 0
        }
        if ($1 == "(CLK" && depth > 3 && scope[3] == "dut") {
          pins++
          toggles += count
        }
        sub(/\(T0 [0-9]+\) \(T1 [0-9]+\)/, "(T0 " (window - high) ") (T1 " high ")")
        sub(/\(TC [0-9]+\)/, "(TC " count ")")
      }
      { print }
      END { printf "%d %.0f %d\n", pins, toggles, window > clocks }
    ' "$out/$test.raw.saif" > "$out/$test.saif" || fail "could not rewrite $out/$test.raw.saif"
    rm -f "$out/$test.raw.saif"
  }
  activity workload "$load_from" "$load_to"
  activity idle "$idle_from" "$idle_to"
fi

# Power
POWER_LIBS="${libs[*]} ${macro_libs[*]}" \
POWER_LEFS="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_128x64.lef $platform/lef/fakeram7_64x256.lef" \
POWER_NETLISTS="$out/qdec_tile.v $out/qdec.v" \
POWER_SPEF="$out/qdec.spef" \
POWER_SPEF_NETS=$spef_nets \
POWER_LOAD_SAIF="$activity_dir/workload.saif" \
POWER_IDLE_SAIF="$activity_dir/idle.saif" \
POWER_LOAD_CLOCKS="$(cat "$activity_dir/workload.clocks")" \
POWER_IDLE_CLOCKS="$(cat "$activity_dir/idle.clocks")" \
POWER_REPORT="$out/power.rpt" \
  openroad -no_init -no_splash -exit -threads "$threads" scripts/power.tcl > "$out/power.log" 2>&1
grep -q "^POWER \(PASS\|FAIL\)" "$out/power.log" || fail "openroad did not finish, see $out/power.log"
grep "^\(parasitics\|slews\|load\|idle\|POWER\)" "$out/power.log"
grep -q "^POWER PASS" "$out/power.log"
