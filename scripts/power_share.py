#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_share.py  Workload activity of the final netlist
# ---------------------------------------------------------------
# Usage: scripts/power_share.py NETLIST WORK [--from-ns N] [--to-ns N]
# [--design DESIGN_JSON]
# Takes the simulator command from VERIFY_SIM_ACTIVITY and writes
# WORK/activity.saif. Exits 2 when the activity cannot be made.

import argparse
import json
import os
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gn  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The bench's own precision is 1 fs, so simulator ticks are femtoseconds.
TICKS_PER_NS = 1_000_000


def give_up(message):
    print(f"power_share: cannot make the activity: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--from-ns", type=float, default=30000.0)
    parser.add_argument("--to-ns", type=float, default=130000.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--design", default="design.json")
    options = parser.parse_args()

    template = os.environ.get("VERIFY_SIM_ACTIVITY", "")
    if not template:
        give_up("VERIFY_SIM_ACTIVITY is not set (the simulator command comes from the tools include)")
    with open(os.path.join(ROOT, options.design)) as design_file:
        design = json.load(design_file)
    bench = design["bench"]
    workload = next((run for run in bench["plusargs"] if "test=workload" in run), None)
    if workload is None:
        give_up("the bench has no workload run")
    period_ns = design["clocks"][0]["period_ns"]

    # Cell models, SRAM model, netlist and bench
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    try:
        module = gn.read_netlist(options.netlist, design["top"])
        used = {cell for cell, *_ in module.instances.values()}
        cells = gn.read_lef_pins(gn.lef_files())
        models, defined = gn.write_cell_models(os.path.join(work, "models"), used, cells)
    except (gn.NetlistError, OSError) as error:
        give_up(str(error))
    missing = sorted(cell for cell in used if cell not in defined and not cells.get(cell, {}).get("class", "").startswith("BLOCK"))
    if missing:
        give_up("no simulation model for cells " + ", ".join(missing[:10]))
    file_list = os.path.join(work, "files.f")
    sources = models + [os.path.abspath(options.netlist)]
    sources += [os.path.join(ROOT, path) for path in bench["files"]]
    with open(file_list, "w") as out:
        out.write("\n".join(sources) + "\n")

    # Workload run with the activity window
    activity = os.path.join(work, "activity.saif")
    if os.path.exists(activity):
        os.remove(activity)
    # The run starts in the work folder, so the vectors are named from the
    # root and a relative +cases of the design's run is dropped.
    cases = os.path.join(ROOT, bench.get("data", ["tests/cases"])[0])
    workload = " ".join(arg for arg in workload.split() if not arg.startswith("+cases="))
    args = f"{workload} +cases={cases} +period_ns={period_ns}"
    command = template.format(files=file_list, top=bench["top"], dut=design["top"], seed=options.seed,
                              activity=activity, start=int(options.from_ns * TICKS_PER_NS),
                              stop=int(options.to_ns * TICKS_PER_NS), args=args)
    print(f"simulating: {command}")
    log_path = os.path.join(work, "simulation.log")
    timeout = int(os.environ.get("VERIFY_SIM_TIMEOUT", "3600"))
    with open(log_path, "w") as log:
        try:
            subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, cwd=work, timeout=timeout)
        except subprocess.TimeoutExpired:
            give_up(f"simulation timed out after {timeout} s, see {log_path}")
        except OSError as error:
            give_up(f"simulator did not start: {error}")

    # The run is cut at the window's end, so it passes when it got there
    # without a failure of the bench.
    with open(log_path) as log:
        text = log.read()
    if "BENCH FAIL" in text or " ns ERROR " in text:
        give_up(f"the workload run failed, see {log_path}")
    if "BENCH PASS" in text:
        give_up(f"the workload run ended before {options.to_ns:.0f} ns, see {log_path}")
    if not os.path.isfile(activity):
        give_up(f"no activity written, see {log_path}")
    with open(activity) as saif:
        head = saif.read(4096)
    if "(DURATION" not in head:
        give_up(f"{activity} has no DURATION")
    print(f"power_share: activity of {options.from_ns:.0f} to {options.to_ns:.0f} ns in {activity}")


if __name__ == "__main__":
    main()
