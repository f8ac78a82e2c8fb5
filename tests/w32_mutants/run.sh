#!/bin/bash
# usage: SIMULATOR="COMMAND" tests/w32_mutants/run.sh [FOLDER [LIST]]
# COMMAND compiles and runs SystemVerilog files at once, takes +define+NAME, --top NAME and plusargs, and exits
# nonzero on $fatal or $error. each line of LIST is NAME FILE CHECK EXPECT SED: the sed script makes the mutant
# from rtl/FILE, CHECK is trace:TEST, activity:TEST, map:TEST (the window writes with beats at even columns) or ram,
# and EXPECT is kill or miss
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/w32/mutants}")
list=$(realpath -m "${2:-$root/tests/w32_mutants/mutants.txt}")
passed=0
failed=0
killed=0
missed=0

if [ -z "${SIMULATOR:-}" ]; then
  echo "FAIL w32_mutants: SIMULATOR is not set"
  echo "0 passed, 1 failed"
  exit 1
fi

cd "$root"
rm -rf "$out"
mkdir -p "$out/base"
start=$(date +%s)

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
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design_w32.json"))["bench"]["files"]))')
if [ -z "$defines" ] || [ -z "$bench" ] || [ ! -s "$list" ]; then
  verdict 1 "mutants: no defines or bench in design_w32.json, or no list in $list"
  echo "$passed passed, $failed failed"
  exit 1
fi

# bench test by the name that the port traces use, such as random_1 for +test=random +seed=1
plusargs_of() {
  python3 - "$1" <<'EOF'
import json, re, sys
for test in json.load(open("design.json"))["bench"]["plusargs"]:
    if re.sub(r"\+[a-z_]*=", "", test).replace(" ", "_") == sys.argv[1]:
        print(test)
        sys.exit(0)
sys.exit(1)
EOF
}

# a mutant that does not compile or run proves nothing, so a run without the bench's verdict cannot be judged
ran() {
  grep -q -E '^BENCH (PASS|FAIL)' "$1/sim.log" && return 0
  echo "no verdict of the bench, so it did not run: $(grep -m 1 -i 'error' "$1/sim.log")" | cut -c 1-200 > "$1/reason"
  return 1
}

# run_check CHECK RTL FOLDER: 0 where the check passes. the first line of FOLDER/reason tells why it failed
run_check() {
  local check=$1 rtl=$2 folder=$3 test plusargs status
  mkdir -p "$folder"
  : > "$folder/reason"
  case $check in
    trace:*|activity:*|map:*)
      test=${check#*:}
      plusargs=$(plusargs_of "$test") || { echo "no bench test $test in design.json" > "$folder/reason"; return 2; }
      ;;
  esac
  case $check in
    trace:*)
      if [ ! -f "$out/base/$test.trace" ]; then
        $SIMULATOR --x-initial 0 rtl/*.sv sim/*.sv $bench tests/port_trace/tme_port_trace.sv \
          --top tb_triangle_me --top tme_port_trace $plusargs +port_trace="$out/base/$test.trace" > "$out/base/$test.log" 2>&1
        if [ $? != 0 ] || ! grep -q '^BENCH PASS$' "$out/base/$test.log"; then
          echo "the base fails $test, see $out/base/$test.log" > "$folder/reason"
          rm -f "$out/base/$test.trace"
          return 2
        fi
      fi
      $SIMULATOR --x-initial 0 $defines $rtl/*.sv sim/*.sv $bench tests/port_trace/tme_port_trace.sv \
        --top tb_triangle_me --top tme_port_trace $plusargs +port_trace="$folder/w32.trace" > "$folder/sim.log" 2>&1
      status=$?
      ran "$folder" || return 2
      python3 tests/port_trace/compare.py "$out/base/$test.trace" "$folder/w32.trace" --names base,w32 \
        --label "$test" --ports-from rtl/triangle_me.sv > "$folder/compare.log"
      if [ $? = 0 ] && [ $status = 0 ] && grep -q '^BENCH PASS$' "$folder/sim.log"; then
        rm -f "$folder/w32.trace"
        return 0
      fi
      { sed 's/^FAIL [^:]*: //; s/;.*//' "$folder/compare.log" | grep -v '^PASS'; \
        grep -m 1 -E '^(BENCH FAIL|ERROR)' "$folder/sim.log"; } | head -1 | cut -c 1-160 > "$folder/reason"
      rm -f "$folder/w32.trace"
      return 1
      ;;
    activity:*)
      $SIMULATOR --x-initial 0 $defines $rtl/*.sv sim/*.sv $bench tests/clock_activity/tme_clock_counter.sv \
        tests/clock_activity/tme_clock_monitor.sv --top tb_triangle_me --top tme_clock_monitor $plusargs \
        > "$folder/sim.log" 2>&1
      ran "$folder" || return 2
      python3 tests/clock_activity/judge.py --window-macros 8 --label "$test" "$folder/sim.log" > "$folder/judge.log"
      [ $? = 0 ] && return 0
      grep -m 1 '^FAIL' "$folder/judge.log" | sed 's/^FAIL //' | cut -c 1-160 > "$folder/reason"
      return 1
      ;;
    map:*)
      $SIMULATOR --x-initial 0 $defines $rtl/*.sv sim/*.sv $bench tests/w32_ram/tme_w32_write_map.sv \
        --top tb_triangle_me --top tme_w32_write_map $plusargs +even_columns > "$folder/sim.log" 2>&1
      ran "$folder" || return 2
      grep -q '^PASS w32_map$' "$folder/sim.log" && return 0
      { grep -m 1 -o 'FAIL w32_map: .*' "$folder/sim.log" || echo "no verdict of the write map"; } | sed 's/^FAIL w32_map: //' | cut -c 1-160 > "$folder/reason"
      return 1
      ;;
    ram)
      $SIMULATOR $defines $rtl/tme_clock_gate.sv $rtl/tme_window_ram32.sv sim/*.sv tests/w32_ram/tb_w32_ram.sv \
        --top tb_w32_ram > "$folder/sim.log" 2>&1
      status=$?
      [ $status = 0 ] && grep -q '^PASS w32_ram' "$folder/sim.log" && return 0
      if ! grep -q 'FAIL ' "$folder/sim.log"; then
        echo "exit $status and no verdict of the wrapper tests, so they did not run: $(grep -m 1 -i 'error' "$folder/sim.log")" > "$folder/reason"
        return 2
      fi
      { grep -m 1 -o 'FAIL .*' "$folder/sim.log" || echo "exit $status, no verdict"; } | sed 's/^FAIL //' | cut -c 1-160 > "$folder/reason"
      return 1
      ;;
  esac
  echo "unknown check $check" > "$folder/reason"
  return 2
}

# every check of the list must pass on the derivative's own RTL, or a kill would mean nothing
checks=$(grep -v -E '^\s*(#|$)' "$list" | awk '{ print $3 }' | sort -u)
for check in $checks; do
  folder=$out/rtl/$(echo "$check" | tr ':' '_')
  run_check "$check" rtl "$folder"
  verdict $? "$check on the derivative's RTL$([ -s "$folder/reason" ] && echo ": $(head -1 "$folder/reason")")"
done

# mutants
total=0
while read -r name file check expect script; do
  case $name in ''|'#'*) continue ;; esac
  total=$((total + 1))
  folder=$out/$name
  mkdir -p "$folder/rtl"
  cp rtl/*.sv "$folder/rtl/"
  where=
  if ! sed -i "$script" "$folder/rtl/$file" || ! where=$(python3 tests/w32_mutants/new_lines.py "rtl/$file" "$folder/rtl/$file"); then
    verdict 1 "mutant $name: no mutant of the derivative's own lines of $file: ${where:-sed failed}"
    continue
  fi
  mutant_start=$(date +%s%N)
  run_check "$check" "$folder/rtl" "$folder/check"
  status=$?
  tenths=$(( ($(date +%s%N) - mutant_start) / 100000000 ))
  seconds="$(( tenths / 10 )).$(( tenths % 10 )) s"
  reason=$(head -1 "$folder/check/reason")
  case $status:$expect in
    1:kill)
      killed=$((killed + 1))
      verdict 0 "KILLED $name ($where) by $check in $seconds: $reason"
      rm -rf "$folder/rtl" ;;
    0:kill)
      missed=$((missed + 1))
      verdict 1 "MISS $name ($where) survives $check in $seconds" ;;
    0:miss)
      missed=$((missed + 1))
      echo "MISS $name ($where) survives $check in $seconds, as the list says" ;;
    1:miss)
      killed=$((killed + 1))
      verdict 1 "KILLED $name by $check, which the list takes for a miss: $reason" ;;
    *)
      verdict 1 "mutant $name: $check cannot run: $reason" ;;
  esac
done < "$list"

echo "mutants: $killed killed, $missed missed of $total in $(( $(date +%s) - start )) s"
[ $total -ge 12 ]
verdict $? "at least 12 mutants: $total in $list"
echo "$passed passed, $failed failed"
[ $failed = 0 ]
