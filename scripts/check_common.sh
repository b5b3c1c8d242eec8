# ----------------------------------------------------------------------
# check_common.sh    common steps of the project's check scripts
# ----------------------------------------------------------------------

# Sourced by the check scripts, which set CHECK_NAME first. Anything
# that stops a check from running fails it.

CHECK_THREADS=${CHECK_THREADS:-3}
CHECK_TIMEOUT=${CHECK_TIMEOUT:-900}

# Core clock period of the project's benches, 8.0 ns for the 125 MHz grade
CHECK_CORE_PERIOD=${CHECK_CORE_PERIOD:-8.695}

# ======================================================================
# Verdicts
# ======================================================================

# Printed on stderr, so that a failure inside $(...) is still seen
check_fail() {
  echo "$CHECK_NAME: FAIL: $*" >&2
  exit 1
}

need_tool() {
  local tool
  for tool in "$@"; do
    command -v "$tool" >/dev/null 2>&1 || check_fail "tool $tool not found"
  done
}

need_file() {
  local file
  for file in "$@"; do
    [ -f "$file" ] || check_fail "file $file not found"
  done
}

# Runs a command under the time-out, with its output in a log. A
# time-out or an exit status other than 0 fails the check.
run_logged() {
  local log=$1
  shift
  local status=0
  timeout "$CHECK_TIMEOUT" "$@" >"$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    check_fail "timed out after $CHECK_TIMEOUT s: $* (log $log)"
  fi
  if [ "$status" -ne 0 ]; then
    tail -20 "$log" >&2
    check_fail "exit status $status: $1 (log $log)"
  fi
}

# ======================================================================
# Sources
# ======================================================================

[ -n "${PDK_ROOT:-}" ] || check_fail "PDK_ROOT is not set"

# The design file whose RTL and testbench the checks run, release 1.0's
# unless CHECK_DESIGN names release 1.1's
CHECK_DESIGN=${CHECK_DESIGN:-design.json}

# RTL files of the top, in the design file's order
design_files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$CHECK_DESIGN" \
    || check_fail "$CHECK_DESIGN cannot be read"
}

# Behavioural models of the two macros, selected by FUNCTIONAL
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sram_models() {
  echo "$SRAM_MODELS/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
       "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
       "$SRAM_MODELS/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
       "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
}

# Cell models written by Yosys from the kit's Liberty functions. Yosys
# leaves out the clock gate, whose function is a statetable, so callers
# add the project's own model of it from tests/models.
CELL_LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

liberty_models() {
  local out=$1
  need_tool yosys
  need_file "$CELL_LIBERTY"
  mkdir -p "$(dirname "$out")"
  run_logged "$out.log" yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $CELL_LIBERTY; write_verilog -noattr $out"
  grep -q '^module sg13g2_sdfrbpq_1' "$out" || check_fail "no scan flip-flop model in $out"
}

# Verilator build of a bench from the sources given after dir and top
verilator_build() {
  local dir=$1
  local top=$2
  shift 2
  need_tool verilator
  mkdir -p "$dir"
  run_logged "$dir/build.log" verilator --binary --timing -j "$CHECK_THREADS" \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module "$top" -Mdir "$dir/obj" -o sim "$@"
  [ -x "$dir/obj/sim" ] || check_fail "no simulator built in $dir/obj"
}

# ======================================================================
# Final netlists
# ======================================================================

# Netlist of one level into dir: a Verilog file is used as it is, and a
# database is written out with write_netlist.tcl unless an earlier
# netlist is newer than it.
level_netlist() {
  local given=$1
  local dir=$2
  local level=$3
  need_file "$given"
  case $given in
    *.odb)
      if [ ! "$dir/$level.v" -nt "$given" ]; then
        need_tool openroad
        mkdir -p "$dir"
        rm -f "$dir/$level.v"
        export JPM_DB=$given
        export JPM_NETLIST=$dir/$level.v
        run_logged "$dir/$level.netlist.log" openroad -no_init -exit scripts/write_netlist.tcl
      fi
      need_file "$dir/$level.v"
      echo "$dir/$level.v"
      ;;
    *)
      echo "$given"
      ;;
  esac
}

# The top's netlist holds jpm_bank as a black box with four instances,
# and the bank's netlist supplies the module.
check_chip_netlists() {
  local top=$1
  local bank=$2
  local instances
  need_file "$top" "$bank"
  grep -q '^module jpm_bank ' "$bank" || check_fail "$bank holds no module jpm_bank"
  grep -q '^module jpm_top ' "$top"   || check_fail "$top holds no module jpm_top"
  if grep -q '^module jpm_bank ' "$top"; then
    check_fail "$top defines jpm_bank itself, so the bank's netlist would not be used"
  fi
  instances=$(grep -cE '^ *jpm_bank ' "$top" || true)
  [ "$instances" -eq 4 ] || check_fail "$top has $instances bank instances, not 4"
}

# Cell models of a netlist simulation: Yosys models from the Liberty
# and the project's clock gate model
netlist_cell_models() {
  local dir=$1
  liberty_models "$dir/sg13g2_cells.v"
  need_file tests/models/sg13g2_slgcp_1.v
  echo "$dir/sg13g2_cells.v tests/models/sg13g2_slgcp_1.v"
}

# Testbench files of the sign-off run, in the design file's order
bench_files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$CHECK_DESIGN" \
    || check_fail "$CHECK_DESIGN cannot be read"
}
