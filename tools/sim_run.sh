#!/bin/sh
# Four-state simulation of one bench: sim_run.sh TOP FILELIST LOG rtl|gates VERDICT
# Passes only when the simulator exits 0 within SIM_TIMEOUT seconds, no line says
# "VERDICT FAIL" or "BENCH FAIL", and the last line that starts with VERDICT is
# "VERDICT PASS". Gate netlists run without the cells' timing.
top=$1
list=$2
log=$3
verdict=$5
case $4 in
  rtl) timing= ;;
  gates) timing=-nospecify ;;
  *) echo "sim_run.sh: say rtl or gates, not '$4'" >&2; exit 2 ;;
esac
if [ -z "$verdict" ]; then
  echo "sim_run.sh: no verdict word given" >&2
  exit 2
fi

timeout "${SIM_TIMEOUT:-5400}" poppy sim -f "$list" --top "$top" --seed 1 \
  --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" $timing > "$log" 2>&1
status=$?
cat "$log"

if [ $status -eq 124 ]; then
  echo "sim_run.sh: $top FAIL, time-out after ${SIM_TIMEOUT:-5400} s" >&2
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "sim_run.sh: $top FAIL, simulator exit status $status" >&2
  exit 1
fi
if grep -q -e "^$verdict FAIL" -e "BENCH FAIL" "$log"; then
  echo "sim_run.sh: $top FAIL, the bench reported a failure" >&2
  exit 1
fi
last=$(grep "^$verdict " "$log" | tail -n 1)
if [ "$last" != "$verdict PASS" ]; then
  echo "sim_run.sh: $top FAIL, no final '$verdict PASS' line" >&2
  exit 1
fi
echo "sim_run.sh: $top PASS"
