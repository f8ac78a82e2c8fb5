#!/bin/bash
# usage: SIMULATOR="COMMAND" tests/w32_ram/run.sh [FOLDER]
# COMMAND compiles and runs SystemVerilog files at once, takes +define+NAME, --top NAME and plusargs, and exits
# nonzero on $fatal or $error
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/w32/ram}")
passed=0
failed=0

if [ -z "${SIMULATOR:-}" ]; then
  echo "FAIL w32_ram: SIMULATOR is not set"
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

defines=$(python3 -c 'import json; print(" ".join("+define+" + name for name in json.load(open("design_w32.json")).get("defines") or []))')
if ! echo "$defines" | grep -q 'TME_W32' || ! echo "$defines" | grep -q 'TME_LOW_POWER'; then
  verdict 1 "design_w32.json defines TME_W32 and TME_LOW_POWER: it gives '${defines}'"
  echo "$passed passed, $failed failed"
  exit 1
fi

# two banks of eight wrappers against the 256x32 macro model
ram_files="rtl/tme_clock_gate.sv rtl/tme_window_ram32.sv"

ram_run() {
  local name=$1 rtl=$2
  $SIMULATOR $defines $(for file in $ram_files; do echo "$rtl/$(basename "$file")"; done) sim/*.sv \
    tests/w32_ram/tb_w32_ram.sv --top tb_w32_ram > "$out/ram_$name.log" 2>&1
}

ram_run w32 rtl
status=$?
grep -q '^PASS w32_ram' "$out/ram_w32.log" && [ $status = 0 ]
verdict $? "window wrappers of the derivative: $(grep -m 1 -E '^(PASS|FAIL) w32_ram' "$out/ram_w32.log" || echo 'no verdict')"
grep -m 1 '^power-up' "$out/ram_w32.log"

# bad copies: the gate enable one cycle late, the gate's test enable tied low, and the halves of the beat swapped
for copy in enable_late:tests/clock_activity/enable_late.sed:'macro clock pulses, [0-9]+ expected' \
    test_enable_low:tests/lp_review/test_enable_low.sed:'with scan_en high' \
    write_swap:tests/w32_ram/write_swap.sed:'read of [0-9]+ gave'; do
  name=${copy%%:*}
  rest=${copy#*:}
  script=${rest%%:*}
  reason=${rest#*:}
  mkdir -p "$out/$name/rtl"
  cp $ram_files "$out/$name/rtl/"
  sed -i -f "$script" "$out/$name/rtl/tme_window_ram32.sv"
  if cmp -s rtl/tme_window_ram32.sv "$out/$name/rtl/tme_window_ram32.sv"; then
    verdict 1 "window wrappers reject $name: $script leaves the RTL as it is"
    continue
  fi
  ram_run "$name" "$out/$name/rtl"
  status=$?
  [ $status != 0 ] && grep -q -E "FAIL .*($reason)" "$out/ram_$name.log"
  verdict $? "window wrappers reject $name: $(grep -c '^ERROR\|FAIL ' "$out/ram_$name.log") lines, such as $(grep -m 1 -o -E "FAIL .*($reason).*" "$out/ram_$name.log" || echo 'none for its fault')"
done

# window writes of the bench's workload at the macro pins against the window map, then with every beat moved to an
# even base word column, which writes the words that the loader never writes, and a copy whose macro 0 takes the
# wrong word of the beat's low half, which only the moved beats show
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design_w32.json"))["bench"]["files"]))')

map_run() {
  local name=$1 rtl=$2
  shift 2
  $SIMULATOR --x-initial 0 $defines $rtl/*.sv sim/*.sv $bench tests/w32_ram/tme_w32_write_map.sv \
    --top tb_triangle_me --top tme_w32_write_map +test=workload "$@" > "$out/map_$name.log" 2>&1
}

map_run workload rtl
status=$?
[ $status = 0 ] && grep -q '^BENCH PASS$' "$out/map_workload.log" && grep -q '^PASS w32_map$' "$out/map_workload.log"
verdict $? "window writes of the workload: $(grep -m 1 '^w32_map:' "$out/map_workload.log" || echo 'no summary'), bench $(grep -m 1 -o '^BENCH [A-Z]*' "$out/map_workload.log" || echo 'gave no verdict')"

map_run even rtl +even_columns
grep -q '^PASS w32_map$' "$out/map_even.log" && grep -q 'w32_map: .* [1-9][0-9]* at even columns' "$out/map_even.log"
verdict $? "window writes at even columns: $(grep -m 1 '^w32_map:' "$out/map_even.log" || echo 'no summary')"

mkdir -p "$out/low_word/rtl"
cp rtl/*.sv "$out/low_word/rtl/"
sed -i -f tests/w32_ram/low_word.sed "$out/low_word/rtl/triangle_me.sv"
if cmp -s rtl/triangle_me.sv "$out/low_word/rtl/triangle_me.sv"; then
  verdict 1 "window writes reject low_word: tests/w32_ram/low_word.sed leaves the RTL as it is"
else
  map_run low_word "$out/low_word/rtl" +even_columns
  grep -q '^FAIL w32_map: temporal macro 0: .* expected' "$out/map_low_word.log"
  verdict $? "window writes at even columns reject low_word: $(grep -m 1 -o 'FAIL w32_map: [0-9]* failures' "$out/map_low_word.log" || echo 'no failure'), such as $(grep -m 1 '^FAIL w32_map: temporal macro 0' "$out/map_low_word.log" | sed 's/^FAIL w32_map: //' | cut -c 1-120)"
fi

echo "$passed passed, $failed failed"
[ $failed = 0 ]
