# ----------------------------------------------------------------------
# bench.mk    testbench runs with checks on internal nets
# ----------------------------------------------------------------------

# Runs that reach the checks of jpm_tb_internal.sv: the flushes of
# both resets, the idle window and every scoreboard position. The last
# three slow the core clock to 1 us and pass on the RTL. They run only
# here, since sign-off takes twelve runs at most.
BENCH_INTERNAL_RUNS ?= workload reset_core reset_fabric status chase flush flush_slow \
                       flush_both flush_core_slow

.PHONY: bench_internal

bench_internal: ## testbench on the RTL with its checks on internal nets
	CHECK_THREADS=$(CHECK_THREADS) CHECK_TIMEOUT=$(CHECK_TIMEOUT) \
	  BENCH_INTERNAL_OUT=$(or $(BENCH_INTERNAL_OUT),build/checks/bench_internal) \
	  CHECK_DESIGN=$(CHECK_DESIGN) \
	  BENCH_INTERNAL_RUNS="$(BENCH_INTERNAL_RUNS)" scripts/bench_internal.sh
