#!/bin/bash
# usage: SIMULATOR="COMMAND" tests/w32_review/run.sh [FOLDER]
# COMMAND compiles and runs SystemVerilog files at once, takes +define+NAME, --x-initial 0, --top NAME and
# plusargs, and exits nonzero on $fatal or $error
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/w32/review}")
passed=0
failed=0

if [ -z "${SIMULATOR:-}" ]; then
  echo "FAIL w32_review: SIMULATOR is not set"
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

defines="+define+TME_LOW_POWER +define+TME_W32"

# one bank of wrappers
bank_files="rtl/tme_clock_gate.sv rtl/tme_window_ram32.sv rtl/tme_bank_row.sv"

bank_run() {
  local name=$1 rtl=$2
  $SIMULATOR --x-initial 0 $defines $(for file in $bank_files; do echo "$rtl/$(basename "$file")"; done) \
    sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_256x32.sv tests/w32_review/tb_w32_bank.sv --top tb_w32_bank \
    > "$out/bank_$name.log" 2>&1
}

# the meeting of a read and a beat is made on purpose, so the wrappers' own assertion must fire in exactly the
# four macros that are written, the skipped one among them
bank_run rtl rtl
flagged=$(grep -o 'Scope: tb_w32_bank.g_ram\[[0-9]\]' "$out/bank_rtl.log" | grep -o '\[[0-9]\]' | tr -d '[]' | sort -u | tr -d '\n')
grep -q '^PASS w32_bank$' "$out/bank_rtl.log"
verdict $? "bank of eight wrappers: $(grep -m 1 '^w32_bank:' "$out/bank_rtl.log" || echo 'no summary')"
[ "$flagged" = 4567 ]
verdict $? "read and beat meeting on the bank: assertion in macros ${flagged:-none}, 4567 expected, the skipped macro 5 included"
grep '^meeting:' "$out/bank_rtl.log"

# bad copy: the macro gates' enable one cycle late
mkdir -p "$out/enable_late/rtl"
cp $bank_files "$out/enable_late/rtl/"
sed -i -f tests/clock_activity/enable_late.sed "$out/enable_late/rtl/tme_window_ram32.sv"
if cmp -s rtl/tme_window_ram32.sv "$out/enable_late/rtl/tme_window_ram32.sv"; then
  verdict 1 "bank rejects enable_late: the sed script leaves the RTL as it is"
else
  bank_run enable_late "$out/enable_late/rtl"
  grep -q '^FAIL w32_bank: macro clocks' "$out/bank_enable_late.log"
  verdict $? "bank rejects enable_late: $(grep -c '^FAIL w32_bank' "$out/bank_enable_late.log") failures"
fi

# the bench with the read monitor, and a macro model whose read data turns unknown 1.5 ns after the read
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design_w32.json"))["bench"]["files"]))')
tests=$(python3 -c 'import json; print(" ".join(",".join(test.split()) for test in json.load(open("design_w32.json"))["bench"]["plusargs"]))')
models="$(ls sim/*.sv | grep -v '/fakeram7_256x32\.sv$') tests/w32_review/fakeram7_256x32_short.sv"

monitor_run() {
  local log=$1 rtl=$2 plusargs=$3
  $SIMULATOR --x-initial 0 $defines $rtl/*.sv $models $bench tests/w32_review/tme_w32_read_monitor.sv \
    --top tb_triangle_me --top tme_w32_read_monitor $plusargs > "$log" 2>&1
}

[ -n "$tests" ]
verdict $? "design_w32.json lists $(echo $tests | wc -w) bench tests"
mkdir -p "$out/bench"
for test in $tests; do
  plusargs=$(echo "$test" | tr , ' ')
  name=$(echo "$test" | sed 's/+[a-z_]*=//g; s/,/_/g')
  monitor_run "$out/bench/$name.log" rtl "$plusargs"
  status=$?
  [ $status = 0 ] && grep -q '^BENCH PASS$' "$out/bench/$name.log" && grep -q '^PASS w32_read$' "$out/bench/$name.log"
  verdict $? "window reads, $name: $(grep -m 1 '^w32_read:' "$out/bench/$name.log" || echo 'no summary'), bench $(grep -m 1 -o '^BENCH [A-Z]*' "$out/bench/$name.log" || echo 'no verdict')"
done

# every shift of the first pixel at the left end and at the wrap of each window, over all tests
python3 - "$out"/bench/*.log > "$out/coverage.txt" <<'EOF'
import re, sys
bins = {}
for path in sys.argv[1:]:
    for line in open(path):
        match = re.match(r'coverage bank (\d) shift (\d): left (\d+) middle (\d+) wrap (\d+)', line)
        if match:
            bank, shift, left, middle, wrap = map(int, match.groups())
            total = bins.setdefault((bank, shift), [0, 0, 0])
            for place, count in enumerate((left, middle, wrap)):
                total[place] += count
empty = [f'{"td"[bank]}{shift}{place}' for (bank, shift), total in sorted(bins.items())
         for place, count in zip(('left', 'wrap'), (total[0], total[2])) if count == 0]
print(f'{len(bins)} of 16 bank and shift bins, {len(empty)} empty end bins {" ".join(empty)}'.strip())
sys.exit(0 if len(bins) == 16 and not empty else 1)
EOF
verdict $? "window reads, each shift at both ends of both windows: $(cat "$out/coverage.txt")"

# bad copy: the controller skips the word that holds the first pixel
folder=$out/skip_first
mkdir -p "$folder/rtl"
cp rtl/*.sv "$folder/rtl/"
sed -i 's/^  assign group_skip = .*;$/  assign group_skip = first_word;/' "$folder/rtl/tme_ctrl.sv"
if cmp -s rtl/tme_ctrl.sv "$folder/rtl/tme_ctrl.sv"; then
  verdict 1 "window reads reject skip_first: the sed script leaves the RTL as it is"
else
  monitor_run "$folder/workload.log" "$folder/rtl" +test=workload
  grep -q 'FAIL w32_read: reference pixels unknown' "$folder/workload.log" \
    && grep -q 'FAIL w32_read: bank . column .*: macro . read enable' "$folder/workload.log"
  verdict $? "window reads reject skip_first: $(grep -m 1 -o 'FAIL w32_read: [0-9]* failures' "$folder/workload.log" || echo 'no failure'), bench $(grep -m 1 -o '^BENCH [A-Z]*' "$folder/workload.log" || echo 'no verdict')"
fi

echo "$passed passed, $failed failed"
[ $failed = 0 ]
