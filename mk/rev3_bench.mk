# ----------------------------------------------------------------------
# rev3_bench.mk    release 1.2 testbench on its bad inputs
# ----------------------------------------------------------------------

# Each file of tests/cases/rev3_bench is a copy of release 1.2's sources
# with one fault, or release 1.1's RTL under release 1.2's testbench.
# Sign-off's bench runs on each copy through its own design file, and
# must fail with the messages that the file lists. REV3_FAULT_CLEAN=1
# builds every copy without its fault, and the target must then fail.
REV3_FAULT_CLEAN ?= 0
REV3_FAULT_OUT   ?= build/rev3_bench_faults

.PHONY: rev3_bench_faults

rev3_bench_faults: rev2_sources rev3_sources ## release 1.2's testbench must fail on each bad input of tests/cases/rev3_bench
	REV3_FAULT_CLEAN=$(REV3_FAULT_CLEAN) REV3_FAULT_OUT=$(REV3_FAULT_OUT) scripts/rev3_bench_faults.sh
