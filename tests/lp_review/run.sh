#!/bin/bash
# usage: SIMULATOR="COMMAND" tests/lp_review/run.sh [FOLDER]
# COMMAND compiles and runs SystemVerilog files at once, takes +define+NAME, --top NAME and plusargs, and exits
# nonzero on $fatal or $error
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/lp_review}")
passed=0
failed=0

if [ -z "${SIMULATOR:-}" ]; then
  echo "FAIL lp_review: SIMULATOR is not set"
  echo "0 passed, 1 failed"
  exit 1
fi

cd "$root"
rm -rf "$out"
mkdir -p "$out"

verdict() {
  if [ "$1" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# memory wrappers
ram_files="rtl/tme_clock_gate.sv rtl/tme_window_ram.sv rtl/tme_block_ram.sv"

ram_run() {
  local name=$1 rtl=$2 defines=$3
  $SIMULATOR $defines $(for file in $ram_files; do echo "$rtl/$(basename "$file")"; done) sim/*.sv \
    tests/lp_review/tb_lp_ram.sv --top tb_lp_ram > "$out/ram_$name.log" 2>&1
}

ram_run base rtl ""
status=$?
grep -q '^PASS lp_ram base' "$out/ram_base.log" && [ $status = 0 ]
verdict $? "memory accesses on the base RTL: $(grep -m 1 -E '^(PASS|FAIL) lp_ram' "$out/ram_base.log" || echo 'no verdict')"

ram_run gated rtl +define+TME_LOW_POWER
status=$?
grep -q '^PASS lp_ram gated' "$out/ram_gated.log" && [ $status = 0 ]
verdict $? "memory accesses on the low-power RTL: $(grep -m 1 -E '^(PASS|FAIL) lp_ram' "$out/ram_gated.log" || echo 'no verdict')"
grep -m 1 '^power-up' "$out/ram_gated.log"

# bad copies: the gate enable one cycle late, and the gate's test enable tied low
for copy in enable_late:tests/clock_activity/enable_late.sed:'macro clock pulses' \
    test_enable_low:tests/lp_review/test_enable_low.sed:'with scan_en high'; do
  name=${copy%%:*}
  rest=${copy#*:}
  script=${rest%%:*}
  reason=${rest#*:}
  mkdir -p "$out/$name/rtl"
  cp $ram_files "$out/$name/rtl/"
  sed -i -f "$script" "$out/$name/rtl/tme_window_ram.sv" "$out/$name/rtl/tme_block_ram.sv"
  if cmp -s rtl/tme_window_ram.sv "$out/$name/rtl/tme_window_ram.sv"; then
    verdict 1 "memory accesses reject $name: $script leaves the RTL as it is"
    continue
  fi
  ram_run "$name" "$out/$name/rtl" +define+TME_LOW_POWER
  status=$?
  [ $status != 0 ] && grep -q "FAIL .*$reason" "$out/ram_$name.log"
  verdict $? "memory accesses reject $name: $(grep -c '^ERROR\|FAIL ' "$out/ram_$name.log") lines, such as $(grep -m 1 -o "FAIL .*$reason.*" "$out/ram_$name.log" || echo 'none for its fault')"
done

# read data outside a read: the base with unknown data after an edge without chip enable, and the base with a
# random word there, must give the same outputs in every cycle
mkdir -p "$out/random_word/sim"
cp sim/*.sv "$out/random_word/sim/"
sed -i "s/^      rd_out <= 'x;$/      rd_out <= {\$urandom, \$urandom};/" "$out"/random_word/sim/fakeram*.sv
if cmp -s sim/fakeram_256x64.sv "$out/random_word/sim/fakeram_256x64.sv" \
    || cmp -s sim/fakeram7_128x64.sv "$out/random_word/sim/fakeram7_128x64.sv"; then
  verdict 1 "read data outside a read: the macro models were not changed"
else
  bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
  tests=$(python3 -c 'import json; print(" ".join(",".join(test.split()) for test in json.load(open("design.json"))["bench"]["plusargs"]))')

  trace_run() {
    local folder=$1 run=$2 rtl=$3 models=$4 plusargs=$5
    $SIMULATOR --x-initial 0 $rtl/*.sv $models/*.sv $bench tests/port_trace/tme_port_trace.sv \
      --top tb_triangle_me --top tme_port_trace $plusargs +port_trace=$folder/$run.trace > "$folder/$run.log" 2>&1
    local status=$?
    [ $status = 0 ] && grep -q '^BENCH PASS$' "$folder/$run.log"
  }

  [ -n "$tests" ]
  verdict $? "read data outside a read: design.json lists $(echo $tests | wc -w) bench tests"
  for test in $tests; do
    plusargs=$(echo "$test" | tr , ' ')
    name=$(echo "$test" | sed 's/+[a-z_]*=//g; s/,/_/g')
    folder=$out/traces/$name
    mkdir -p "$folder"
    trace_run "$folder" unknown rtl sim "$plusargs"
    unknown=$?
    trace_run "$folder" random rtl "$out/random_word/sim" "$plusargs"
    random=$?
    python3 tests/port_trace/compare.py "$folder/unknown.trace" "$folder/random.trace" --names unknown,random \
      --label "$name" --ports-from rtl/triangle_me.sv > "$folder/compare.log"
    compare=$?
    [ $unknown = 0 ] && [ $random = 0 ] && [ $compare = 0 ]
    verdict $? "read data outside a read, $name: $(cat "$folder/compare.log"), bench $([ $unknown = 0 ] && echo passes || echo fails) with unknown data, $([ $random = 0 ] && echo passes || echo fails) with random words"
    [ $compare = 0 ] && rm -f "$folder"/*.trace
  done

  # bad copy: block read data taken one cycle late, where a random word must reach the result port
  folder=$out/read_late
  mkdir -p "$folder/rtl"
  cp rtl/*.sv "$folder/rtl/"
  sed -i -f tests/port_trace/read_late.sed "$folder/rtl/tme_block_ram.sv"
  trace_run "$folder" unknown "$folder/rtl" sim +test=workload
  trace_run "$folder" random "$folder/rtl" "$out/random_word/sim" +test=workload
  python3 tests/port_trace/compare.py "$folder/unknown.trace" "$folder/random.trace" --names unknown,random \
    --label read_late --ports-from rtl/triangle_me.sv > "$folder/compare.log"
  grep -q '^FAIL read_late: first difference at ' "$folder/compare.log"
  verdict $? "read data outside a read rejects read_late: $(cut -c 1-200 "$folder/compare.log")"
fi

echo "$passed passed, $failed failed"
[ $failed = 0 ]
