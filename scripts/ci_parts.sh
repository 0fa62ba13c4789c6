#!/usr/bin/env bash
# scripts/ci_parts.sh LOGDIR NAME AFTER COMMAND [NAME AFTER COMMAND...]
# Runs the parts of CI side by side, each with its log in LOGDIR/NAME.log. A part starts once every part
# named in its AFTER list has passed, and does not run when one of them failed. Every log is printed in
# the order of the arguments once all have ended, and the run fails if any part failed or did not run.
set -u

folder=${1:?usage: scripts/ci_parts.sh LOGDIR NAME AFTER COMMAND...}
shift
if [ $(($# % 3)) -ne 0 ] || [ $# -eq 0 ]; then
  echo "ci parts: give each part a name, the parts it waits for and a command" >&2
  exit 2
fi
mkdir -p "$folder"

names=()
declare -A after=() command=() state=() began=() seconds=()
while [ $# -gt 0 ]; do
  names+=("$1")
  after[$1]=$2
  command[$1]=$3
  state[$1]=waiting
  shift 3
done
for name in "${names[@]}"; do
  for wanted in ${after[$name]}; do
    if [ -z "${state[$wanted]:-}" ]; then
      echo "ci parts: $name waits for $wanted, which is not a part" >&2
      exit 2
    fi
  done
done

declare -A part_of=()
running=0
start=$(date +%s)

while :; do
  # start what can start; skip what waits for a failed part
  changed=true
  while $changed; do
    changed=false
    for name in "${names[@]}"; do
      [ "${state[$name]}" = waiting ] || continue
      go=true
      for wanted in ${after[$name]}; do
        case ${state[$wanted]} in
          passed) ;;
          failed|skipped)
            state[$name]=skipped
            echo "ci: $name not run, because $wanted did not pass" > "$folder/$name.log"
            echo "ci: $name not run ($wanted did not pass)"
            changed=true
            go=false
            break
            ;;
          *) go=false ;;
        esac
      done
      if $go; then
        echo "ci: $name started at $(($(date +%s) - start)) s"
        began[$name]=$(date +%s)
        bash -c "${command[$name]}" > "$folder/$name.log" 2>&1 < /dev/null &
        part_of[$!]=$name
        state[$name]=running
        running=$((running + 1))
        changed=true
      fi
    done
  done
  [ $running -gt 0 ] || break

  wait -n -p pid
  status=$?
  name=${part_of[$pid]}
  running=$((running - 1))
  seconds[$name]=$(($(date +%s) - ${began[$name]}))
  if [ $status -eq 0 ]; then
    state[$name]=passed
  else
    state[$name]=failed
  fi
  echo "ci: $name ${state[$name]} after ${seconds[$name]} s (status $status)"
done

passed=0
failed=0
for name in "${names[@]}"; do
  echo
  echo "ci: log of $name (${state[$name]})"
  cat "$folder/$name.log"
done
echo
for name in "${names[@]}"; do
  if [ "${state[$name]}" = passed ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in ${seconds[$name]} s"
  else
    failed=$((failed + 1))
    echo "ci: $name ${state[$name]}${seconds[$name]:+ in ${seconds[$name]} s}"
  fi
done
echo "ci: $(($(date +%s) - start)) s in all"
echo "ci parts: $passed passed, $failed failed"
[ $failed -eq 0 ]
