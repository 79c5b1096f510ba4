# =============================================================================
# gate_common.sh : steps common to both netlist simulations
# =============================================================================
# Sourced by scan_shift.sh and netlist_latency.sh, which set CHECK, WORK and
# GATE_DB first.

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

gate_fail() {
  echo "$CHECK: $*" >&2
  echo "${CHECK^^} FAIL"
  exit 1
}

# Tools, database and a clean work folder
gate_start() {
  for tool in openroad yosys verilator timeout; do
    command -v "$tool" > /dev/null || gate_fail "$tool not found"
  done
  [ -f "$GATE_DB" ] || gate_fail "no database $GATE_DB"
  rm -rf "$WORK"
  mkdir -p "$WORK"
}

# Netlist from the database, after the edit scripts given
gate_netlist() {
  GATE_DB="$GATE_DB" GATE_NETLIST="$WORK/netlist.v" GATE_EDITS="$*" \
    timeout 900 openroad -no_init -no_splash -exit scripts/gate_netlist.tcl > "$WORK/netlist.log" 2>&1 ||
    { tail -n 20 "$WORK/netlist.log" >&2; gate_fail "netlist step failed on $GATE_DB"; }
}

# Cell models from the typical Liberty files of the kit
gate_models() {
  local reads=""
  for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_TT_nldm_*.lib*; do
    [ -f "$lib" ] || gate_fail "no Liberty file $lib"
    reads+="read_liberty -ignore_miss_func $lib; "
  done
  timeout 600 yosys -q -p "$reads write_verilog -noattr $WORK/cells.v" > "$WORK/models.log" 2>&1 ||
    gate_fail "cell models failed, see $WORK/models.log"
}

# Verilator build of the netlist under a testbench. The C++ is compiled
# without optimization, which cuts its compile to a third and leaves the run
# at seconds. Verilator has two states, so unknown values are not seen here.
gate_build() {
  local top=$1
  shift
  timeout 1800 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$WORK/obj" -o "$top" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$@" "$WORK/netlist.v" "$WORK/cells.v" tests/gate_level/asap7_icg.v rtl/models/*.v \
    > "$WORK/build.log" 2>&1 ||
    { grep -m 20 '%Error' "$WORK/build.log" >&2; gate_fail "Verilator build failed, see $WORK/build.log"; }
}

# Simulation with a time limit, its log kept
gate_run() {
  timeout 900 "$WORK/obj/$1" "${@:2}" | tee "$WORK/sim.log" ||
    gate_fail "simulation stopped or timed out"
  grep -q "^${CHECK^^} PASS\$" "$WORK/sim.log" || exit 1
}
