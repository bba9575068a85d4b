#!/usr/bin/env bash
# ======================================================================
# pad_ring_crash.sh    The pad ring DRC when a deck crashes
# ======================================================================
#
# Run as: tests/cases/pad_ring_crash.sh CELLS OUT KILLS
#   (make check_pad_ring_crash runs it with KILLS 1 and 2)
#
# Runs scripts/check_pad_ring_drc.py on the ring of CELLS (the swapped ring
# of make check_pad_ring_cases) and ends its main deck on the reference
# with SIGSEGV, 40 s into each run, KILLS times. KLayout's signal handler
# then prints its backtrace and exits with code 11.
#   KILLS 1: the deck must run once more, and the check must end on the
#            ring's Cnt.b markers as without the crash.
#   KILLS 2: the check must fail on the deck's second crash.
# It takes about six minutes and four cores, so CI leaves it out.
set -uo pipefail
cells=$1 out=$2 kills=$3
rm -rf "$out"
mkdir -p "$out"
log=$out.log
"${PYTHON_EXE:?}" scripts/check_pad_ring_drc.py --cells "$cells" --out "$out" --threads 1 >"$log" 2>&1 &
check=$!
last=""
for _ in $(seq "$kills"); do
    deck=""
    for _ in $(seq 300); do
        deck=$(pgrep -f "klayout.bin -b -r .*report=$(realpath "$out")/reference_main.lyrdb" | head -n 1)
        [ -n "$deck" ] && [ "$deck" != "$last" ] && break
        deck=""
        sleep 1
    done
    [ -n "$deck" ] || { echo "FAIL  pad_ring_crash: no main deck on the reference to end"; kill "$check"; exit 1; }
    sleep 40
    kill -SEGV "$deck"
    echo "pad_ring_crash: ended process $deck by SIGSEGV"
    last=$deck
done
wait "$check"
status=$?
grep -v "^FAIL  'Cnt.b' at\|^MISS\|^  '" "$log"
echo "pad_ring_crash: the check ended with code $status"
rerun="^RERUN pad_ring_drc: the main deck on the reference crashed (code 11); it runs once more from the start$"
case $kills in
    1) grep -q "$rerun" "$log" && [ "$status" -eq 1 ] &&
       grep -q "^FAIL  pad_ring_drc: [0-9]* markers from the ring ('Cnt.b' [0-9]*);" "$log" ;;
    2) grep -q "$rerun" "$log" && [ "$status" -eq 1 ] &&
       grep -q "^FAIL  pad_ring_drc: the main deck on the reference ended with code 11" "$log" ;;
    *) false ;;
esac || { echo "FAIL  pad_ring_crash: the check did not end as it should after $kills crash(es) of the deck"; exit 1; }
[ "$kills" -eq 1 ] && times="one crash" || times="$kills crashes"
echo "PASS  pad_ring_crash: the check ended as it should after $times of the deck"
