#!/bin/bash
# ----------------------------------------------------------------------
# check_flat_timing.sh  Flat timing of a level and the slices below it
# ----------------------------------------------------------------------
# Usage: scripts/check_flat_timing.sh, with DESIGN, CHECK_CORNERS,
# CHECK_ESTIMATE, CHECK_OUT, SLICE_MACROS and TOP_BLOCK_VIEWS in the
# environment beside the flow's VT_LIST. Each level's final.v and
# final.spef are used, or NETLIST_<level> and SPEF_<level> where given.
# Without them, with CHECK_ESTIMATE=1 only, its latest checkpoint is
# written out and extracted or estimated here.

failures=0
declare -A netlist spef
mkdir -p "$CHECK_OUT/flat"

case $DESIGN in
  tdu_slice) levels="tdu_slice" ;;
  lusk_tdu)  levels="tdu_slice lusk_tdu" ;;
  *) echo "FAIL flat/setup: unknown level $DESIGN"; echo "CHECK FAIL: cannot run"; exit 1 ;;
esac

for level in $levels; do
  dir=build/$level
  given_netlist=NETLIST_$level
  given_spef=SPEF_$level
  if [ -n "${!given_netlist}" ]; then
    netlist[$level]=${!given_netlist}
    spef[$level]=${!given_spef}
    echo "NOTE inputs/$level: given, ${netlist[$level]} and ${spef[$level]}"
    continue
  fi
  if [ -f "$dir/final.v" ] && [ -f "$dir/final.spef" ]; then
    netlist[$level]=$dir/final.v
    spef[$level]=$dir/final.spef
    echo "PASS inputs/$level: final layout, $dir/final.v and $dir/final.spef"
    continue
  fi
  source_db=""
  for stage in 7_final 6_route 5_cts 4_place; do
    [ -f "$dir/$stage.odb" ] && { source_db=$dir/$stage.odb; break; }
  done
  if [ -z "$source_db" ]; then
    echo "FAIL inputs/$level: no final netlist and no checkpoint in $dir"
    failures=$((failures + 1))
    continue
  fi
  if [ "$level" = tdu_slice ]; then
    level_env=(MACROS="$SLICE_MACROS" BLOCKS= BLOCK_VIEWS=)
  else
    level_env=(MACROS= BLOCKS=tdu_slice BLOCK_VIEWS="$TOP_BLOCK_VIEWS")
  fi
  log=$CHECK_OUT/flat/${level}_inputs.log
  env DESIGN=$level OUT=$CHECK_OUT/flat "${level_env[@]}" CORNERS=SS SDC=constraints/${level}_func.sdc \
    SOURCE_DB=$source_db FLAT_NETLIST=$CHECK_OUT/flat/$level.v FLAT_SPEF=$CHECK_OUT/flat/$level.spef \
    timeout 3600 openroad -no_init -threads 2 -exit scripts/flat_timing_inputs.tcl > "$log" 2>&1
  kind=$(grep -o 'flat_timing_inputs: [a-z]*' "$log" | cut -d' ' -f2)
  if [ -z "$kind" ]; then
    echo "FAIL inputs/$level: could not write out $source_db, log $log"
    failures=$((failures + 1))
    continue
  fi
  netlist[$level]=$CHECK_OUT/flat/$level.v
  spef[$level]=$CHECK_OUT/flat/$level.spef
  text="not the final layout: $source_db, netlist written out, SPEF $kind"
  if [ "$CHECK_ESTIMATE" = 1 ]; then
    echo "NOTE inputs/$level: $text"
  else
    echo "FAIL inputs/$level: $text"
    failures=$((failures + 1))
  fi
done
[ ${#netlist[@]} -eq $(wc -w <<< "$levels") ] || { echo "CHECK FAIL: $failures items, inputs missing"; exit 1; }

if [ "$DESIGN" = lusk_tdu ]; then
  netlists="${netlist[tdu_slice]} ${netlist[lusk_tdu]}"
  block_spef=${spef[tdu_slice]}
else
  netlists=${netlist[tdu_slice]}
  block_spef=""
fi

for corner in $CHECK_CORNERS; do
  log=$CHECK_OUT/flat_timing_$corner.log
  env FLAT_TOP=$DESIGN FLAT_NETLISTS="$netlists" FLAT_SPEF=${spef[$DESIGN]} FLAT_BLOCK_SPEF="$block_spef" \
    FLAT_BLOCK=tdu_slice FLAT_SDC=constraints/${CHECK_SDC_STEM:-$DESIGN}_func.sdc FLAT_CORNER=$corner MACROS="$SLICE_MACROS" \
    timeout 3600 sta -no_init -threads 2 -exit scripts/check_flat_timing.tcl > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|NOTE)' "$log"
  if ! grep -q '^SESSION' "$log"; then
    echo "FAIL session/$corner: sta stopped (status $status), log $log"
    status=1
  fi
  [ $status -ne 0 ] && failures=$((failures + 1))
done

if [ $failures -ne 0 ]; then
  echo "CHECK FAIL: $failures items or sessions"
  exit 1
fi
echo "CHECK PASS"
