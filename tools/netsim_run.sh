#!/bin/sh
# ============================================================================
# netsim_run.sh  One corner of the routed netlist run in poppy
# ============================================================================

set -u

out=$NETSIM_OUT
seed=${NETSIM_SEED:-1}
threads=${NETSIM_THREADS:-3}
limit=${NETSIM_TIMEOUT:-1800}
mtm=max
[ "$NETSIM_CORNER" = fast ] && mtm=min

# The bench holds the nets on the clock pins at 0 until its clocks start,
# by a list written here for this netlist
python3 "$(dirname "$NETSIM_BENCH")/clock_nets.py" --netlist "$NETSIM_NETLIST" \
  --out "$out/clock_nets.svh" > "$out/clock_nets.log" 2>&1 || { cat "$out/clock_nets.log"; exit 2; }

# Registers start random, since four-state X from power-up never clears in
# the netlist. Timing checks only report, and the verdict reads the report.
# Output port wires are annotated too, which poppy leaves out by default,
# and a precision of 100 fs keeps wire delays under 0.5 ps from rounding
# to nothing. The slow corner takes the SDF's maximum delays, the fast one
# its minimum.
start=$(date +%s)
timeout "$limit" poppy sim -f "$NETSIM_CELL_LIST" "$NETSIM_NETLIST" -F "$NETSIM_BENCH" +incdir+"$out" \
  --top netlist_tb --seed "$seed" --threads "$threads" -initreg "random:$seed" \
  --timescale-override 1ns/100fs -sdf "$mtm:netlist_tb.dut=$out/$NETSIM_DESIGN.sdf" -sdf_mtm "$mtm" \
  -sdf_port_wires -tchk_report "$out/tchk.tsv" "+seed=$seed" ${NETSIM_EXTRA:-} \
  > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

python3 "$(dirname "$0")/netsim_check.py" --corner "$NETSIM_CORNER" --log "$out/sim.log" \
  --report "$out/tchk.tsv" --waivers "$NETSIM_WAIVERS" --netlist "$NETSIM_NETLIST" \
  --status "$status" --seconds "$seconds" > "$out/verdict.txt"
verdict=$?
grep -E '^(FIGURE [a-z]+ (run|annotation|timing|clock |flits|scoreboard|rate)|ERROR|NETLIST)' "$out/verdict.txt"
exit $verdict
