#!/usr/bin/env bash
# ---------------------------------------------------------------
# b0_module_proof.sh  Proof of one B0 module against A1's
# ---------------------------------------------------------------
# Usage: tools/b0_module_proof.sh CASE WORK_DIR
# Reads A1_SOURCE and B0_SOURCE (the patched copies), LIB_SLOW,
# MACRO_LIB, PROOF_THREADS, PROOF_CPUS and PROOF_WALL_S from the
# environment.
# Exit 0: proved, 1: not equivalent, 2: no answer, 5: the proof
# could not be set up. WORK_DIR/result gets one line: the case, its
# outcome, the proof's wall time against its budget and the case's.
set -euo pipefail

case_name=$1
root=$(pwd)
case_started=$(date +%s)

# The checker refuses paths through symbolic links and inputs in its
# working folder, so it runs in the real folder with inputs below it.
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.json "$work"/*.log "$work"/*.out "$work"/*.vcd "$work/result"
a1_source=$(realpath -m "${A1_SOURCE:-build/eco1/src}")
b0_source=$(realpath -m "${B0_SOURCE:-build/b0/src}")
threads=${PROOF_THREADS:-3}
[ "$threads" -gt 3 ] && threads=3
cpus=${PROOF_CPUS:-0-$((threads - 1))}

setup_failed() {
    echo "b0_module_proof.sh: $case_name: $1" >&2
    echo "b0_module_proof.sh: $case_name: result: undecided, the proof could not be set up"
    printf '%-22s %-30s %6s %6s %6s\n' "$case_name" "undecided, not set up" - "${wall:--}" \
        "$(( $(date +%s) - case_started ))" > "$work/result"
    exit 5
}

# ---------------------------------------------------------------
# Cases
# ---------------------------------------------------------------
# Each case names the top, the unit files, its own wall budget and,
# for a control or a mutant, the B0 text that it changes (exactly
# once) or the planted fault that it applies. A module case proves
# B0's module against A1's, a mutant case the mutated B0 against B0.
# The budgets of the main proofs add up to 60 minutes, so that every
# case and control fits in about 70 minutes on 3 threads.
common="rtl/rpu_pkg.sv rtl/rpu_clock_gate.sv"
harness=yes
golden_source=$a1_source
golden_define=""
case_define=""
fault=""
edit_file=""
boxes=""
clocks="['clk']"
reset="{rst: 1}"
top_job=""

case $case_name in
    sram | sram-write-only)
        top=rpu_b0_proof_sram
        units="rtl/rpu_sram.sv"
        wall=60
        ;;
    bank_select)
        top=rpu_b0_proof_bank_select
        units="rtl/rpu_bank_select.sv"
        wall=60
        ;;
    reciprocal)
        top=rpu_b0_proof_reciprocal
        units="rtl/rpu_reciprocal.sv"
        wall=180
        ;;
    accumulator_lane | lane-strobe-only)
        top=rpu_b0_proof_lane
        units="rtl/rpu_accumulator_lane.sv"
        wall=180
        ;;
    accumulator_lane_last)
        top=rpu_b0_proof_lane
        units="rtl/rpu_accumulator_lane.sv"
        case_define=PROOF_LAST_LANE
        wall=180
        ;;
    accumulator)
        top=rpu_b0_proof_accumulator
        units="rtl/rpu_accumulator_lane.sv rtl/rpu_accumulator.sv"
        boxes="rpu_accumulator_lane"
        wall=180
        ;;
    frame_store)
        top=rpu_b0_proof_frame_store
        units="rtl/rpu_sram.sv rtl/rpu_bank_select.sv rtl/rpu_frame_store.sv"
        wall=240
        ;;
    jacobian)
        top=rpu_b0_proof_jacobian
        units="rtl/rpu_jacobian.sv"
        wall=240
        ;;
    sampler | corner-first-valid)
        top=rpu_b0_proof_sampler
        units="rtl/rpu_sampler.sv"
        wall=240
        ;;
    ingest)
        top=rpu_b0_proof_ingest
        units="rtl/rpu_ingest.sv"
        wall=180
        ;;
    warp)
        top=rpu_b0_proof_warp
        units="rtl/rpu_reciprocal.sv rtl/rpu_warp.sv"
        wall=360
        ;;
    top)
        # Every unit below the top is a box, so only the top's own
        # logic and the pins of its units are compared.
        top=rpu
        units=all
        harness=no
        boxes="rpu_input_fifo rpu_ingest rpu_sequencer rpu_warp rpu_frame_store rpu_sampler rpu_jacobian
               rpu_accumulator rpu_solver rpu_parallax rpu_egress"
        top_job=yes
        wall=180
        ;;
    mutant-93 | mutant-93-control)
        top=rpu
        units=all
        harness=no
        golden_source=$b0_source
        golden_define=B0_STEPPING
        top_job=yes
        wall=480
        ;;
    *)
        setup_failed "no case named $case_name"
        ;;
esac

# Planted faults and mutants
case $case_name in
    sram-write-only)
        fault=b0/faults/sram_write_only.patch
        ;;
    lane-strobe-only)
        fault=b0/faults/lane_strobe_only.patch
        ;;
    corner-first-valid)
        fault=b0/faults/stage_first_valid.patch
        ;;
    mutant-93)
        # The core reset stuck at 0 in the pin gate enable of bank 1 alone
        edit_file=rtl/rpu_frame_store.sv
        before="      .enable      (access | rst),"
        after="      .enable      (access | (rst && p != 1)),"
        ;;
    mutant-93-control)
        # The same kind of mutant on the egress gate, whose registers
        # reach the ports
        wall=360
        edit_file=rtl/rpu_egress.sv
        before="    .enable      (gate_open || busy || frame_dropped || rst),"
        after="    .enable      (gate_open || busy || frame_dropped),"
        ;;
esac
wall=${PROOF_WALL_S:-$wall}

for source in "$golden_source" "$b0_source"; do
    [ -f "$source/design.json" ] || setup_failed "no patched copy in $source"
done

# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------
mkdir -p "$work/in"
cd "$work"

candidate_source=$b0_source
if [ -n "$fault$edit_file" ]; then
    mkdir -p in/candidate
    cp -r "$b0_source/rtl" "$b0_source/design.json" in/candidate/
    candidate_source=$work/in/candidate
fi
if [ -n "$fault" ]; then
    patch -s -p4 -d in/candidate < "$root/$fault" || setup_failed "$fault does not apply"
fi
if [ -n "$edit_file" ]; then
    python3 - "in/candidate/$edit_file" "$before" "$after" <<'PY' || setup_failed "the edit of $edit_file failed"
import sys
path, before, after = sys.argv[1:4]
text = open(path).read()
if text.count(before) != 1:
    sys.exit("b0_module_proof.sh: the edited text is not found exactly once in " + path)
open(path, "w").write(text.replace(before, after))
PY
fi

files_of() {
    if [ "$units" = all ]; then
        python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1/design.json" \
            || setup_failed "no file list in $1/design.json"
    else
        echo "$common $units"
    fi
}

# ---------------------------------------------------------------
# References
# ---------------------------------------------------------------
# The macro stays a box of its Liberty model on both sides.
libs=()
for library in $LIB_SLOW $MACRO_LIB; do
    libs+=(--lib "$library")
done

flags=()
[ "$top_job" = yes ] && flags+=(--remove-port scan_out)
for module in $boxes; do
    flags+=(--blackbox "$module")
done

write_reference() {
    local name=$1
    local source=$2
    local define=$3
    local sources=()
    for file in $(files_of "$source"); do
        sources+=("$source/$file")
    done
    [ "$harness" = yes ] && sources+=("$root/tools/b0_module_units.sv")
    local defines=()
    [ -n "$define" ] && defines+=(-D "$define")
    [ -n "$case_define" ] && defines+=(-D "$case_define")
    gatesyn ref --top "$top" "${libs[@]}" "${flags[@]}" "${defines[@]}" --findings "in/${name}_rtl.findings" \
        -o "in/${name}_rtl.v" "${sources[@]}" > "ref_$name.log" 2>&1 \
        || setup_failed "the reference of $name failed, see $work/ref_$name.log"
    if grep -Eq '^stop ' "in/${name}_rtl.findings"; then
        setup_failed "no reference of $name was written, see $work/in/${name}_rtl.findings"
    fi
}

write_reference golden "$golden_source" "$golden_define"
write_reference candidate "$candidate_source" B0_STEPPING

# ---------------------------------------------------------------
# New pins of the boxes
# ---------------------------------------------------------------
# The checker pairs a box only with a box of the same pins. A pin that
# only B0's unit has must be an input that B0's top drives from
# scan_en, which the job holds at 0, and it is taken off the instance.
if [ -n "$boxes" ]; then
    python3 - in/golden_rtl.v.boxes in/candidate_rtl.v.boxes in/candidate_rtl.v <<'PY' \
        || setup_failed "the new pins of the boxes are not driven by scan_en alone"
import re
import sys

golden_boxes, candidate_boxes, reference = sys.argv[1:4]
module_pattern = re.compile(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", re.S)


def pins_of(path):
    pins = {}
    for name, _, body in module_pattern.findall(open(path).read()):
        pins[name] = dict((pin, direction) for direction, pin in
                          re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M))
    return pins


golden = pins_of(golden_boxes)
candidate = pins_of(candidate_boxes)
if set(golden) != set(candidate):
    sys.exit("b0_module_proof.sh: the boxes differ: " + " ".join(sorted(set(golden) ^ set(candidate))))

text = open(reference).read()
taken = 0
for module in sorted(candidate):
    extra = set(candidate[module]) - set(golden[module])
    if set(golden[module]) - set(candidate[module]):
        sys.exit("b0_module_proof.sh: box " + module + " lost pins")
    for pin in sorted(extra):
        if candidate[module][pin] != "input":
            sys.exit("b0_module_proof.sh: new pin " + module + "." + pin + " is not an input")
        instance_pattern = re.compile(r"(\n\s*" + module + r"\s+\S+\s*\()(.*?)(\n\s*\);)", re.S)
        for match in list(instance_pattern.finditer(text)):
            body = match.group(2)
            connection = re.search(r"\n\s*\." + pin + r"\((.*?)\),?", body)
            if connection is None or connection.group(1).strip() != "scan_en":
                sys.exit("b0_module_proof.sh: new pin " + module + "." + pin + " is not driven by scan_en")
            body = body.replace(connection.group(0), "", 1).rstrip().rstrip(",")
            text = text.replace(match.group(0), match.group(1) + body + match.group(3), 1)
            taken += 1
            print("b0_module_proof.sh: new pin %s.%s, driven by scan_en, taken off" % (module, pin))
open(reference, "w").write(text)
PY
    cp in/golden_rtl.v.boxes in/candidate_rtl.v.boxes
fi

# ---------------------------------------------------------------
# Clock gates as load enables
# ---------------------------------------------------------------
if [ "$top_job" = yes ]; then
    roots="clk_core clk_pix"
else
    roots="clk"
fi
for name in golden candidate; do
    python3 "$root/tools/gate_model.py" "in/${name}_rtl.v" "in/$name.v" $roots \
        || setup_failed "the gate model of $name failed"
    cp "in/${name}_rtl.v.boxes" "in/$name.v.boxes"
done

# ---------------------------------------------------------------
# The candidate's model as a netlist
# ---------------------------------------------------------------
# The checker takes word-level cells only in the golden, so the
# candidate's model is synthesized, and the first proof below covers
# that step.
yosys -q -p "read_liberty -lib $MACRO_LIB; read_verilog -lib in/candidate.v.boxes; read_verilog -icells in/candidate.v; hierarchy -top $top; write_rtlil in/candidate.il" \
    > rtlil.log 2>&1 || setup_failed "the RTLIL copy of the candidate's model failed, see $work/rtlil.log"
gatesyn --top "$top" "${libs[@]}" --threads "$threads" --same-polarity --stages in/stages \
    -o in/candidate_net.v in/candidate.il > synthesis.log 2>&1 \
    || setup_failed "synthesis of the candidate's model failed, see $work/synthesis.log"

# ---------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------
# The netlist is proved equal to the candidate's model as synthesis is
# checked, and then against the golden's model from a common reset. A
# unit's reset lasts 4 cycles, the least that the interface
# specification allows. Registers that no reset sets keep the
# checker's strict default, not chosen_after_reset. The checker
# starts more workers than its threads key, so it runs on the cores of
# PROOF_CPUS alone.
liberty=$(printf "'%s', " $LIB_SLOW $MACRO_LIB)

golden_x() {
    if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$@"; then
        echo dont_care
    else
        echo free
    fi
}

write_job() {
    cat > "$1.yaml" <<YAML
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/candidate_net.v', 'in/$3.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
golden_x: $(golden_x "in/$2_rtl.findings")
coarse_cells: true
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
report_json: $1.json
log_file: $1.log
YAML
    if [ "$top_job" = yes ]; then
        printf "clock: ['clk_core', 'clk_pix']\ncontrol_rule: off\n" >> "$1.yaml"
    else
        printf 'clock: %s\n' "$clocks" >> "$1.yaml"
    fi
}

write_job model candidate candidate
printf 'mode: replace\nbudget_wall_s: 600\n' >> model.yaml
write_job equiv golden candidate
# A top holds the reset for one tick of both clocks, because the checker
# refuses to count each clock apart beside a golden with x. The reset
# synchronizers keep the inner resets for two ticks more.
if [ "$top_job" = yes ]; then
    printf 'mode: reset\nreset: {rst_core_n: 0, rst_pix_n: 0}\nreset_cycles: 1\nsettle_on: two_clocks\n' >> equiv.yaml
else
    printf 'mode: reset\nreset: %s\nreset_cycles: 4\n' "$reset" >> equiv.yaml
fi
printf 'budget_wall_s: %s\ntrace_vcd: equiv.vcd\n' "$wall" >> equiv.yaml

for name in golden candidate; do
    if [ "$(golden_x "in/${name}_rtl.findings")" = dont_care ]; then
        echo "b0_module_proof.sh: $case_name: unknown values in the $name, compared as don't-care:"
        grep -E '^(x|undriven|full_case|parallel_case) ' "in/${name}_rtl.findings"
    fi
done

status=0
taskset -c "$cpus" eqcheck --config model.yaml > model.out 2>&1 || status=$?
if [ $status -ne 0 ]; then
    setup_failed "the netlist is not proved equal to the candidate's model (exit $status), see $work/model.out"
fi

started=$(date +%s)
taskset -c "$cpus" eqcheck --config equiv.yaml > equiv.out 2>&1 || status=$?
elapsed=$(( $(date +%s) - started ))

# ---------------------------------------------------------------
# Result
# ---------------------------------------------------------------
verdict=$(grep -h 'Verdict:' equiv.out | sed 's/^.*Verdict: *//' | cut -d: -f1 || true)
budget=$(python3 - equiv.json <<'PY' || true
import json
import sys
report = json.load(open(sys.argv[1]))
print("b0_module_proof.sh: end %s, %s" % (report.get("end"), report.get("why") or "no reason given"), file=sys.stderr)
for difference in report.get("comparison", {}).get("differences", [])[:4]:
    print("b0_module_proof.sh: difference at %s in frame %s" % (difference.get("golden"), difference.get("frames")),
          file=sys.stderr)
print(report.get("budget") or "")
PY
)
case $status in
    0) outcome=proved ;;
    1) outcome=disproved ;;
    2)
        case $budget in
            wall) outcome="undecided, time-out" ;;
            rss*) outcome="undecided, memory" ;;
            *) outcome="undecided, no answer" ;;
        esac
        ;;
    *) outcome="undecided, the checker did not run the job (exit $status)" ;;
esac
case_elapsed=$(( $(date +%s) - case_started ))
printf '%-22s %-30s %6s %6s %6s\n' "$case_name" "$outcome" "$elapsed" "$wall" "$case_elapsed" > result
echo "b0_module_proof.sh: $case_name: verdict: ${verdict:-none}"
echo "b0_module_proof.sh: $case_name: result: $outcome, $elapsed s of $wall s, see $work/equiv.out"
case $status in
    0 | 1 | 2) exit $status ;;
    *) exit 5 ;;
esac
