# ---------------------------------------------------------------
# verify.mk  Simulator command lines for the project's own checks
# ---------------------------------------------------------------
# Included by the Makefile after tools/tools.mk.  scripts/scan_shift_check
# and scripts/reset_check fill in {files} (a file list), {top} (the bench),
# {seed} and {args} (plusargs).  Netlists run from X in four states with
# the kit's cell models and their specify blocks off.

export VERIFY_SIM_RTL     = $(SIM_RUN) -f {files} --top {top} --seed {seed} {args}
export VERIFY_SIM_NETLIST = $(SIM_RUN) -nospecify -f {files} --top {top} --seed {seed} {args}
export VERIFY_SIM_TIMEOUT = 3600
export VERIFY_SIM_ACTIVITY = $(SIM_RUN) --timescale 1ns/1fs --threads $(THREADS) -nospecify -initreg random:1 -f {files} --top {top} --seed {seed} --activity {activity} --activity-from {start} -timeout {stop} {args}
