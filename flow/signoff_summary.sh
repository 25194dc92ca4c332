#!/bin/bash
# ----------------------------------------------------------------------
# signoff_summary.sh  Steps of make signoff against the pending list
# ----------------------------------------------------------------------
# Usage: flow/signoff_summary.sh STEPS KEY...
# STEPS holds a file for each key REVISION/STEP, with pass, fail or, for
# a sign-off run, the signoff command's exit status, and its log as
# KEY.log.

steps=$1
shift
pending=signoff/pending
misses=0
open=0
declare -A passed checks_passed

# The project's own rows: a key without a colon, then the reason
listed() {
  [ -f "$pending" ] && awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' "$pending"
}

judge() {
  local key=$1 ok=$2 text=$3
  if [ "$ok" = 1 ]; then
    echo "PASS  $key"
    passed[$key]=1
  elif listed "$key"; then
    echo "OPEN  $key  $text"
    open=$((open + 1))
  else
    echo "MISS  $key  $text"
    misses=$((misses + 1))
  fi
}

for key in "$@"; do
  file=$steps/$key
  if [ ! -f "$file" ]; then
    judge "$key" 0 "not run, since a step that it needs failed"
    continue
  fi
  result=$(cat "$file")
  case $key in
    */signoff)
      # The command has judged its own pending rows: exit 0 is PASS or OPEN.
      verdict=$(grep '^SIGNOFF ' "$file.log" 2>/dev/null | tail -1)
      if [ "$result" != 0 ]; then
        echo "MISS  $key  ${verdict:-exit status $result}, log $file.log"
        misses=$((misses + 1))
      elif [[ $verdict == "SIGNOFF PASS"* ]]; then
        echo "PASS  $key  $verdict"
      else
        echo "OPEN  $key  ${verdict:-no verdict line}, log $file.log"
        open=$((open + 1))
      fi
      ;;
    */checks)
      revision=${key%/checks}
      if [ "$result" = pass ]; then
        judge "$key" 1
        checks_passed[$revision]=1
        continue
      fi
      failed=$(sed -n 's/^checks: failed://p' "$file.log" | tail -1)
      if [ -z "$failed" ]; then
        judge "$key" 0 "failed with no list of checks, log $file.log"
      fi
      for check in $failed; do
        judge "$revision/$check" 0 "failed, log $file.log"
      done
      ;;
    *)
      judge "$key" "$([ "$result" = pass ] && echo 1 || echo 0)" "failed, log $file.log"
      ;;
  esac
done

# A row under which nothing failed must go.
if [ -f "$pending" ]; then
  while read -r key _; do
    [[ -z $key || $key == \#* || $key == *:* ]] && continue
    revision=${key%%/*}
    if [[ -n ${passed[$key]} || ( $key == */check-* && $key != */check-eco-changes && -n ${checks_passed[$revision]} ) ]]; then
      echo "MISS  $key  listed in $pending, but nothing under it failed"
      misses=$((misses + 1))
    fi
  done < "$pending"
fi

if [ $misses -ne 0 ]; then
  echo "signoff: $misses misses (MISS above)"
  exit 1
fi
if [ $open -ne 0 ]; then
  echo "signoff: not signed off, $open open items, each listed in $pending"
else
  echo "signoff: every step passed"
fi
