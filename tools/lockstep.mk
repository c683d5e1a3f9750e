# ---------------------------------------------------------------
# lockstep.mk  Simulator command line of the lockstep check
# ---------------------------------------------------------------
# Included by the Makefile after tools/tools.mk.  scripts/lockstep_check
# fills in {files}, {top} (the bench), {seed} and {args} (the run's
# plusargs), and runs two such simulations at a time at most.

# The bench's edges lie on a quarter picosecond, so every file without
# a timescale of its own takes femtoseconds.
export LOCKSTEP_SIM_RUN     = $(SIM_RUN) --timescale 1ns/1fs --threads 1 --build-threads 1 -f {files} --top {top} --seed {seed} {args}
export LOCKSTEP_SIM_TIMEOUT = 1800
