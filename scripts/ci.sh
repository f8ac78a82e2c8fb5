#!/usr/bin/env bash
set -uo pipefail

budget=15
log_dir=build/ci

# a check of a placed design runs with its placement marked as built (make -o), because two makes that examine one
# content stamp at once can both rewrite it, and then one fails or rebuilds the stage under the other. where a
# sub-make examines the stamp, which -o can't reach, the steps wait for each other instead.
#
# name                   threads  after                 make target
table="
function                 4        -                     function
lp-function              4        -                     lp-function
w32-function             4        -                     w32-function
synth                    2        -                     synth
place                    2        synth                 place
equiv                    2        place                 equiv-placed -o place
check-floorplan          1        place                 check-floorplan -o place
early                    4        place                 early -o place
own-checks               4        place                 own-checks
compact-place            2        place                 compact-place
compact-equiv            2        compact-place         compact-equiv -o compact-place
compact-check-floorplan  1        compact-place         compact-check-floorplan -o compact-place
compact-early            4        compact-place         compact-early -o compact-place
1g2-place                2        -                     1g2-place
1g2-equiv                2        1g2-place             1g2-equiv -o 1g2-place
1g2-check-floorplan      1        1g2-place             1g2-check-floorplan -o 1g2-place
1g2-early                4        1g2-place             1g2-early -o 1g2-place
lp-place                 2        -                     lp-place
lp-equiv                 2        lp-place              lp-equiv -o lp-place
lp-check-floorplan       1        lp-place              lp-check-floorplan -o lp-place
lp-early                 4        lp-place              lp-early -o lp-place
lp-clock-activity        4        lp-place              lp-clock-activity
lp-port-trace            4        -                     lp-port-trace
lp-review-tests          4        -                     lp-review-tests
w32-place                2        -                     w32-place
w32-equiv                2        w32-place             w32-equiv -o w32-place
w32-check-floorplan      1        w32-place             w32-check-floorplan -o w32-place
w32-early                4        w32-place             w32-early -o w32-place
w32-clock-activity       4        w32-place             w32-clock-activity
w32-port-trace           4        -                     w32-port-trace
w32-review-tests         4        -                     w32-review-tests
w32-mutants              4        -                     w32-mutants
eco-bench                2        -                     eco-bench
metal-bench              2        -                     metal-bench
"

steps=()
declare -A threads after target state pid seconds

while read -r name count prerequisites make_target; do
  [ -n "$name" ] || continue
  steps+=("$name")
  threads[$name]=$count
  after[$name]=${prerequisites//,/ }
  [ "$prerequisites" != - ] || after[$name]=
  target[$name]=$make_target
  state[$name]=waiting
done <<< "$table"

for name in "${steps[@]}"; do
  if [ "${threads[$name]}" -gt "$budget" ]; then
    echo "ci.sh: $name asks for ${threads[$name]} threads, more than $budget"
    exit 2
  fi
  for prerequisite in ${after[$name]}; do
    if [ -z "${state[$prerequisite]:-}" ]; then
      echo "ci.sh: $name waits for $prerequisite, which is not a step"
      exit 2
    fi
  done
done

rm -rf "$log_dir"
mkdir -p "$log_dir"
free=$budget
running=0

clock() {
  printf '%2d:%02d' $((SECONDS / 60)) $((SECONDS % 60))
}

# every thread setting of the step's make gets its count. the simulator of the own checks and of the revisions'
# RTL checks runs at 4 threads, and the testbench steps at -j 4, whatever is passed.
launch() {
  local name=$1
  local count=${threads[$name]}
  local command="make --no-print-directory ${target[$name]}"
  command+=" SYNTH_THREADS=$count FLOW_THREADS=$count EQUIV_THREADS=$count SIGNOFF_THREADS=$count"
  state[$name]=running
  free=$((free - count))
  running=$((running + 1))
  echo "$(clock) start $name, $count thread$([ "$count" = 1 ] || echo s)"
  (
    start=$SECONDS
    echo "$command" > "$log_dir/$name.log"
    $command >> "$log_dir/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$log_dir/$name.status.new"
    mv "$log_dir/$name.status.new" "$log_dir/$name.status"
  ) &
  pid[$name]=$!
}

verdict() {
  local name=$1 status=$2 reason=$3
  if [ "$status" = 0 ]; then
    state[$name]=passed
    echo "$(clock) PASS $name, $reason"
  else
    state[$name]=failed
    echo "$(clock) FAIL $name, $reason"
  fi
}

while true; do

  # start what is ready and fits, in the order of the table
  changed=1
  while [ "$changed" = 1 ]; do
    changed=0
    for name in "${steps[@]}"; do
      [ "${state[$name]}" = waiting ] || continue
      ready=1
      for prerequisite in ${after[$name]}; do
        case ${state[$prerequisite]} in
          passed) ;;
          failed)
            ready=0
            seconds[$name]=0
            verdict "$name" 1 "not run, because $prerequisite failed"
            changed=1
            break
            ;;
          *) ready=0 ;;
        esac
      done
      if [ "$ready" = 1 ] && [ "${threads[$name]}" -le "$free" ]; then
        launch "$name"
      fi
    done
  done

  [ "$running" -gt 0 ] || break
  wait -n

  # verdicts of the steps that have ended
  for name in "${steps[@]}"; do
    [ "${state[$name]}" = running ] || continue
    if [ -f "$log_dir/$name.status" ]; then
      read -r status seconds[$name] < "$log_dir/$name.status"
      verdict "$name" "$status" "${seconds[$name]} s"
      if [ "$status" != 0 ]; then
        echo "    the end of $log_dir/$name.log:"
        tail -n 40 "$log_dir/$name.log" | sed 's/^/    /'
      fi
    elif ! kill -0 "${pid[$name]}" 2> /dev/null; then
      seconds[$name]=0
      verdict "$name" 1 "ended without a verdict"
    else
      continue
    fi
    free=$((free + threads[$name]))
    running=$((running - 1))
  done
done
wait

# a step still waiting has a prerequisite that never ended
for name in "${steps[@]}"; do
  if [ "${state[$name]}" = waiting ]; then
    seconds[$name]=0
    verdict "$name" 1 "never ready"
  fi
done

echo
printf '%-6s%-26s%8s%9s\n' "" step threads seconds
passed=0
failed=0
for name in "${steps[@]}"; do
  if [ "${state[$name]}" = passed ]; then
    passed=$((passed + 1))
    mark=PASS
  else
    failed=$((failed + 1))
    mark=FAIL
  fi
  printf '%-6s%-26s%8d%9d\n' $mark "$name" "${threads[$name]}" "${seconds[$name]}"
done
for name in "${steps[@]}"; do
  [ "${state[$name]}" = passed ] || echo "failed: $name"
done
echo "CI took $SECONDS s"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
