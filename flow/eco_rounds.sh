#!/usr/bin/env bash
# the ECO stage's rounds on the routed database (mk/flow.mk): each round times the database before it one
# corner and one mode a session (flow/eco_find.tcl), then mends what those sessions list in one fix session
# (flow/eco_fix.tcl); round 1 reads ECO_IN, each later round the one before it, and the last writes ECO_OUT;
# the clock pins listed in flow/eco_clock_twins.txt get twins of their drivers (flow/eco_twins.tcl) in a step
# of their own after round ECO_TWIN_ROUND, which the next round reads; round N's hold margin is the Nth word of
# ECO_HOLD_MARGINS; a fix session that meets DRT-1231 ends, and the next starts again from the round's input
# with that cell's nets rerouted too, up to five sessions a round
# env: ECO_IN ECO_OUT ECO_SDC ECO_ROUNDS ECO_HOLD_MARGINS ECO_TWIN_ROUND ECO_SESSIONS RESULTS REPORTS LOGS
# ECO_ROUTE_DRC FIND_OPENROAD
# FIX_OPENROAD and the ECO_* settings that the two scripts read
set -u
input=$ECO_IN
# clock pins that sign-off found over the slew bar get twins in a step of their own
if [ ! -f flow/eco_clock_twins.txt ]; then
  echo "eco: no flow/eco_clock_twins.txt"
  exit 1
fi
twin_pins=$(grep -v '^#' flow/eco_clock_twins.txt | grep -c .)
if [ "$(echo $ECO_HOLD_MARGINS | wc -w)" -ne "$ECO_ROUNDS" ]; then
  echo "eco: ECO_HOLD_MARGINS ($ECO_HOLD_MARGINS) needs one margin for each of the $ECO_ROUNDS rounds"
  exit 1
fi
if [ "$twin_pins" -gt 0 ] && { [ "$ECO_TWIN_ROUND" -lt 1 ] || [ "$ECO_TWIN_ROUND" -gt "$ECO_ROUNDS" ]; }; then
  echo "eco: ECO_TWIN_ROUND ($ECO_TWIN_ROUND) is not one of the $ECO_ROUNDS rounds"
  exit 1
fi

# the twin step after round ECO_TWIN_ROUND: reads $1, writes $2
twins() {
  echo "eco: clock twins for $twin_pins pins on $(basename "$1")"
  local free=$RESULTS/5_4_eco_twins_free.txt
  rm -f "$free"
  for attempt in 1 2 3 4 5; do
    if ECO_IN=$1 ECO_OUT=$2 ECO_FREE=$free ECO_TWIN_LIST=flow/eco_clock_twins.txt \
        $FIX_OPENROAD flow/eco_twins.tcl > "$LOGS/5_4_eco_twins.log" 2>&1; then
      break
    fi
    cp "$LOGS/5_4_eco_twins.log" "$LOGS/5_4_eco_twins_$attempt.log"
    if ! grep -q "FLW-0999" "$LOGS/5_4_eco_twins.log" || [ $attempt -eq 5 ]; then
      tail -n 20 "$LOGS/5_4_eco_twins.log"
      exit 1
    fi
    grep "FLW-0999" "$LOGS/5_4_eco_twins.log"
  done
  grep "FLW-0984\|FLW-0993" "$LOGS/5_4_eco_twins.log"
}
for round in $(seq 1 "$ECO_ROUNDS"); do
  prefix=$RESULTS/5_4_eco_r$round
  twin_after=0
  if [ "$twin_pins" -gt 0 ] && [ "$round" -eq "$ECO_TWIN_ROUND" ]; then twin_after=1; fi
  if [ "$round" -eq "$ECO_ROUNDS" ] && [ $twin_after -eq 0 ]; then output=$ECO_OUT; else output=$prefix.odb; fi
  # restart after a failed round: the rounds before ECO_FROM_ROUND are taken from their saved databases,
  # which only a run of the same inputs may have left
  if [ "$round" -lt "${ECO_FROM_ROUND:-1}" ]; then
    if [ ! -f "$output" ]; then
      echo "eco: round $round has no saved database $output to restart from"
      exit 1
    fi
    echo "eco: round $round taken from $(basename "$output")"
    input=$output
    if [ $twin_after -eq 1 ]; then
      twinned=$RESULTS/5_4_eco_twins.odb
      if [ "$round" -eq "$ECO_ROUNDS" ]; then twinned=$ECO_OUT; fi
      if [ ! -f "$twinned" ]; then
        echo "eco: the twin step after round $round has no saved database $twinned to restart from"
        exit 1
      fi
      echo "eco: twin step taken from $(basename "$twinned")"
      input=$twinned
    fi
    continue
  fi
  echo "eco: round $round of $ECO_ROUNDS on $(basename "$input")"
  rm -f "${prefix}_crossing.txt" "${prefix}_crossing.txt.buffers"
  # a hold-only round's margin covers what its own route changes, since no later round may time them
  margin=$(echo $ECO_HOLD_MARGINS | cut -d' ' -f"$round")
  pids=()
  for session in $ECO_SESSIONS; do
    ECO_CORNER=${session%-*} ECO_MODE=${session#*-} ECO_IN=$input ECO_LIST=${prefix}_$session.txt ECO_HOLD_MARGIN=$margin \
      ECO_SPEF=${prefix}_$session.spef ECO_CLOCK_LIST=${prefix}_${session}_clock.txt \
      ECO_SLEW_LIST=${prefix}_${session}_slew.txt ECO_CROSSING_LIST=${prefix}_crossing.txt \
      $FIND_OPENROAD flow/eco_find.tcl > "$LOGS/5_4_eco_r${round}_find_$session.log" 2>&1 &
    pids+=($!)
  done
  status=0
  for pid in "${pids[@]}"; do wait "$pid" || status=1; done
  if [ $status -ne 0 ]; then
    tail -n 5 "$LOGS"/5_4_eco_r${round}_find_*.log
    exit 1
  fi
  grep -h "FLW-0985\|worst slack\|tns min\|FLW-098[6-9]" "$LOGS"/5_4_eco_r${round}_find_*.log
  lists=""; slews=""; clocks=""
  for session in $ECO_SESSIONS; do
    lists="$lists ${prefix}_$session.txt"
    slews="$slews ${prefix}_${session}_slew.txt"
    case $session in typical-*|slow-func) clocks="$clocks ${prefix}_${session}_clock.txt" ;; esac
  done
  rm -f "${prefix}_free.txt"
  # the first round frees the cells that earlier runs' first rounds met DRT-1231 on (flow/eco_free_cells.txt);
  # each later round starts from the list that the round before it ended with, since a register met in one
  # round can lose its access point again in the next (run 22: u_frontend.ready_slot[36][0] in both rounds)
  if [ "$round" -eq 1 ]; then
    grep -v '^#' flow/eco_free_cells.txt > "${prefix}_free.txt"
  else
    earlier=$RESULTS/5_4_eco_r$((round - 1))_free.txt
    if [ ! -f "$earlier" ]; then
      echo "eco: round $round has no free list $earlier from the round before"
      exit 1
    fi
    sort -u "$earlier" > "${prefix}_free.txt"
  fi
  # the nets of the violations that the route before this round left (the detailed route's report for round
  # 1, the round before's otherwise) are routed again as well
  if [ "$round" -eq 1 ]; then previous_drc=$ECO_ROUTE_DRC; else previous_drc=$REPORTS/5_4_eco_r$((round - 1))_drc.rpt; fi
  if [ ! -f "$previous_drc" ]; then
    echo "eco: round $round has no report $previous_drc of the route before it"
    exit 1
  fi
  for attempt in 1 2 3 4 5; do
    if ECO_ROUND=$round ECO_IN=$input ECO_OUT=$output ECO_FREE=${prefix}_free.txt \
        ECO_SPEF_SLOW=${prefix}_slow-func.spef ECO_SPEF_FAST=${prefix}_fast-func.spef ECO_HOLD_MARGIN=$margin \
        ECO_LISTS="$lists" ECO_SLEW_LISTS="$slews" ECO_CLOCK_LISTS="$clocks" ECO_CROSSING_LIST=${prefix}_crossing.txt \
        ECO_PREVIOUS_DRC=$previous_drc \
        $FIX_OPENROAD flow/eco_fix.tcl > "$LOGS/5_4_eco_r${round}_fix.log" 2>&1; then
      break
    fi
    cp "$LOGS/5_4_eco_r${round}_fix.log" "$LOGS/5_4_eco_r${round}_fix_$attempt.log"
    if ! grep -q "FLW-0999" "$LOGS/5_4_eco_r${round}_fix.log"; then
      tail -n 20 "$LOGS/5_4_eco_r${round}_fix.log"
      exit 1
    fi
    grep "FLW-0999" "$LOGS/5_4_eco_r${round}_fix.log"
    if [ $attempt -eq 5 ]; then
      echo "eco: round $round found no access point in five attempts"
      exit 1
    fi
  done
  grep "FLW-09[789]\|FLW-0936" "$LOGS/5_4_eco_r${round}_fix.log"
  input=$output
  if [ $twin_after -eq 1 ]; then
    twinned=$RESULTS/5_4_eco_twins.odb
    if [ "$round" -eq "$ECO_ROUNDS" ]; then twinned=$ECO_OUT; fi
    twins "$input" "$twinned"
    input=$twinned
  fi
done
