#!/bin/bash
# Fabric reset from random start states

set -uo pipefail

cd "$(dirname "$0")/.." || exit 2

starts=200
threads=4
overrides=()
design=design.json
folder=build/checks/reset_starts

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)
      if [ $# -lt 2 ]; then
        echo "reset_starts: cannot run: --rtl needs a file" >&2
        exit 2
      fi
      overrides+=("$2")
      shift 2
      ;;
    --design)
      if [ $# -lt 2 ]; then
        echo "reset_starts: cannot run: --design needs a file" >&2
        exit 2
      fi
      design=$2
      shift 2
      ;;
    -*)
      echo "reset_starts: cannot run: unknown option $1 (usage: reset_starts.sh [--design FILE] [--rtl FILE]... [FOLDER])" >&2
      exit 2
      ;;
    *)
      folder=$1
      shift
      ;;
  esac
done

for tool in verilator make python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "reset_starts: cannot run: $tool is not installed" >&2
    exit 2
  fi
done

# List the sources, with each override in place of the design file of its module
read_design() {
  python3 - "$design" "$@" <<'EOF'
import json
import os
import re
import sys

def module_of(path):
    found = re.search(r"^\s*module\s+(\w+)", open(path).read(), re.M)
    return found.group(1) if found else None

if not os.path.isfile(sys.argv[1]):
    sys.exit(f"reset_starts: cannot run: {sys.argv[1]} is missing")
design = json.load(open(sys.argv[1]))
files = design["files"]
defines = design.get("defines") or {}
if not isinstance(defines, dict):
    sys.exit("reset_starts: cannot run: the design's defines are not an object")
for override in sys.argv[2:]:
    if not os.path.isfile(override):
        sys.exit(f"reset_starts: cannot run: {override} is missing")
    module = module_of(override)
    names = [f for f in files if os.path.isfile(f) and module_of(f) == module]
    if module is None or len(names) != 1:
        sys.exit(f"reset_starts: cannot run: no design file holds module {module} of {override}")
    print(f"override {override} for {names[0]}")
    files[files.index(names[0])] = override
models = [f"sim/{macro}.v" for macro in design["macros"]]
for path in models + files + design["bench"]["files"]:
    if not os.path.isfile(path):
        sys.exit(f"reset_starts: cannot run: {path} is missing")
print("top", design["bench"]["top"])
print("timescale", design["bench"].get("timescale", "1ns/1ps"))
print("period", design["clocks"][0]["period_ns"])
print("models", " ".join(models))
print("sources", " ".join(files + design["bench"]["files"]))
print("defines", " ".join(f"-D{name}={value}" for name, value in defines.items()))
EOF
}

design_lines=$(read_design "${overrides[@]}") || exit 2
bench_top=$(sed -n 's/^top //p' <<< "$design_lines")
timescale=$(sed -n 's/^timescale //p' <<< "$design_lines")
period=$(sed -n 's/^period //p' <<< "$design_lines")
read -r -a models <<< "$(sed -n 's/^models //p' <<< "$design_lines")"
read -r -a sources <<< "$(sed -n 's/^sources //p' <<< "$design_lines")"
read -r -a defines <<< "$(sed -n 's/^defines //p' <<< "$design_lines")"
echo "reset_starts: design $design, defines: ${defines[*]:-none}"

while read -r line; do
  echo "reset_starts: ${line#override }"
done < <(grep '^override ' <<< "$design_lines")

rm -rf "$folder/obj" "$folder/runs"
mkdir -p "$folder/runs"

# Model the kit's clock gate term by term from its Liberty function, as sign-off's
# generated model does
cat > "$folder/cells.sv" <<'EOF'
`timescale 1ns/1ps

module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable;

  always_latch begin
    if (~CLK & ~ENA & ~SE) enable = 1'b0;
    else if (~CLK & ~ENA & SE) enable = 1'b1;
    else if (~CLK & ENA & ~SE) enable = 1'b1;
    else if (~CLK & ENA & SE) enable = 1'b1;
    else if (CLK) ;
  end

  assign GCLK = CLK & enable;

endmodule
EOF

# Build the bench as sign-off does, with unknown start values left to the run
echo "reset_starts: building $bench_top in $folder"
if ! verilator --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$folder/obj" --cc --main --exe --prefix Vbench --top-module "$bench_top" -o bench \
    --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
    -Itb -Irtl "${defines[@]}" "${models[@]}" "$folder/cells.sv" "${sources[@]}" > "$folder/build.log" 2>&1; then
  tail -20 "$folder/build.log"
  echo "reset_starts: cannot run: Verilator failed, see $folder/build.log"
  exit 2
fi
if ! make -s -C "$folder/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    > "$folder/compile.log" 2>&1; then
  tail -20 "$folder/compile.log"
  echo "reset_starts: cannot run: the C++ build failed, see $folder/compile.log"
  exit 2
fi

# Run one start and leave its verdict beside its log
run_start() {
  local seed=$1
  local log=$folder/runs/start_$seed.log
  local verdict
  timeout 60 "$folder/obj/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +test=power_up +period_ns="$period" > "$log" 2>&1
  if grep -q '^BENCH FAIL' "$log"; then
    verdict=FAIL
  elif [ "$(grep '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q '^ERROR ' "$log"; then
    verdict=PASS
  else
    verdict=NONE
  fi
  echo "$verdict" > "$folder/runs/start_$seed.verdict"
  if [ "$verdict" = FAIL ]; then
    echo "reset_starts: start $seed FAIL: $(grep -m1 '^ERROR ' "$log")"
  elif [ "$verdict" = NONE ]; then
    echo "reset_starts: start $seed gave no result: $(tail -1 "$log")"
  fi
}

# Run every start, a few at a time
echo "reset_starts: $starts starts of +test=power_up, seeds 1 to $starts, $threads at a time"
running=0
for seed in $(seq 1 $starts); do
  run_start "$seed" &
  running=$((running + 1))
  if [ $running -ge $threads ]; then
    wait -n
    running=$((running - 1))
  fi
  if [ $((seed % 50)) -eq 0 ]; then
    echo "reset_starts: $seed of $starts started"
  fi
done
wait

# Count the verdicts
passed=0
failed=0
silent=0
failed_seeds=""
for seed in $(seq 1 $starts); do
  verdict=$(cat "$folder/runs/start_$seed.verdict" 2> /dev/null || echo NONE)
  case $verdict in
    PASS) passed=$((passed + 1)) ;;
    FAIL)
      failed=$((failed + 1))
      failed_seeds="$failed_seeds $seed"
      ;;
    *) silent=$((silent + 1)) ;;
  esac
done
echo "reset_starts: $starts starts, $passed passed, $failed failed, $silent without a result"
if [ $failed -gt 0 ]; then
  echo "reset_starts: failing seeds:$failed_seeds"
fi

if [ $failed -gt 0 ] || [ $silent -gt 0 ] || [ $passed -ne $starts ]; then
  echo "reset_starts: FAIL: $failed of $starts starts failed, $silent gave no result"
  exit 1
fi
echo "reset_starts: PASS: hreadyout high and hresp low through the fabric reset from all $starts starts"
