# ---------------------------------------------------------------
# power_modes.mk  Simulator and timer commands of the mode power
# ---------------------------------------------------------------
# Included by scripts/power_modes.mk.  scripts/power_modes.py fills in
# {files}, {top}, {seed}, {activity}, {start} and {stop} (femtoseconds)
# and {args} (plusargs).  The netlist runs with the kit's cell models,
# their specify blocks off, from a random start state.  The bench ends
# the run with $finish at the end of the window, so the time-out past it
# only ends a run that hangs.

export POWER_MODES_SIM = $(SIM_RUN) --timescale 1ns/1fs --threads $(POWER_MODES_THREADS) --build-threads $(POWER_MODES_THREADS) -nospecify \
    -initreg random:{seed} -f {files} --top {top} --seed {seed} --activity {activity} \
    --activity-from {start} -timeout {stop} {args}

# scripts/power_share.tcl reads its power report with tcllib's json
# package, which laypnr does not find (its auto_path is empty), so
# OpenROAD runs it, as it does for power-share.
POWER_MODES_TIMER = $(VIEWER) -no_init -no_splash -exit -threads $(POWER_MODES_THREADS)
