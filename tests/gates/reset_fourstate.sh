#!/usr/bin/env bash
set -u

folder=$1
source_netlist=$2
# with a port given, the register behind that output loses its reset
break_port=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
limit=${GATES_TIMEOUT:-600}
after=${RESET_AFTER:-512}

fail() {
  echo "$1"
  echo "RESET FOURSTATE FAIL"
  exit 1
}

mkdir -p "$folder"
rm -f "$folder"/sim_*.log "$folder"/reset.vvp
[ -f "$source_netlist" ] || fail "no netlist $source_netlist"

# a copy, since the flow rewrites its results in place
cp "$source_netlist" "$folder/netlist.v" || fail "netlist not copied"
netlist=$folder/netlist.v

python3 "$here/kit_cells.py" --out "$folder/kit_cells.v" $(for family in AO INVBUF OA SEQ SIMPLE; do
  echo --kit "$(ls "$kit"/asap7sc7p5t_${family}_RVT_TT_*.v)"; done) "$netlist" || fail "kit cell models incomplete"
python3 "$here/reset_netlist.py" --dividers "$folder/dividers.vh" "$netlist" || fail "divider registers not found"
if [ -n "$break_port" ]; then
  python3 "$here/reset_netlist.py" --break-port "$break_port" --out "$folder/broken.v" "$netlist" \
    || fail "no register found behind $break_port"
  netlist=$folder/broken.v
fi

# icarus takes an include from the working folder first, so it compiles inside the run's own folder
(cd "$folder" && timeout "$limit" iverilog -g2012 -o reset.vvp -I . "$root/tests/gates/reset_fourstate_tb.sv" \
  kit_cells.v "$root/views/fakeregfile_64x64.sv" "$(basename "$netlist")") > "$folder/compile.log" 2>&1
code=$?
[ $code -eq 0 ] && [ -f "$folder/reset.vvp" ] || { tail -n 20 "$folder/compile.log"; fail "compile failed with code $code"; }

# one run from each power-up state of the dividers
status=0
for divider in 0 1 2 3; do
  log=$folder/sim_$divider.log
  (cd "$folder" && timeout "$limit" vvp -n reset.vvp +divider=$divider +after=$after) > "$log" 2>&1
  code=$?
  verdict=$(grep -E '^RESET FOURSTATE (PASS|FAIL)$' "$log" | tail -n 1)
  if [ $code -ne 0 ] || [ -z "$verdict" ]; then
    tail -n 5 "$log"
    echo "divider start $divider: simulation ended with code $code (124 is the time-out) and no verdict"
    status=1
    continue
  fi
  if [ "$divider" = 0 ] || [ "$verdict" != "RESET FOURSTATE PASS" ]; then
    grep '^FAIL' "$log" | head -n 10
    awk '/^output /{table = 1} /^rst_n rose/{table = 0} table' "$log"
  fi
  echo "divider start $divider: $(grep '^rst_n rose' "$log" | sed 's/, divider start.*//'): ${verdict#RESET FOURSTATE }"
  [ "$verdict" = "RESET FOURSTATE PASS" ] || status=1
done

if [ $status -ne 0 ]; then
  echo "RESET FOURSTATE FAIL"
  exit 1
fi
echo "RESET FOURSTATE PASS"
