#!/usr/bin/env bash
# ---------------------------------------------------------------
# mutant_proof.sh  Equivalence proof of one surviving mutant
# ---------------------------------------------------------------
# Usage: tools/mutant_proof.sh NUMBER WORK_DIR
# Reads LIB_SLOW, THREADS and EQCHECK_WALL_S from the environment
# (tools/tools.mk exports them).  Exit 0: proved, 1: not equivalent,
# 2: no answer, 5: the proof could not be set up.
set -euo pipefail

number=$1
root=$(pwd)
threads=${THREADS:-4}
[ "$threads" -gt 4 ] && threads=4
wall=${EQCHECK_WALL_S:-900}

# ---------------------------------------------------------------
# Mutants
# ---------------------------------------------------------------
# Each entry names the harness, the unit file, the text that the
# mutant changes (exactly once) and what it becomes.
common="rtl/rpu_pkg.sv rtl/rpu_reset_sync.sv rtl/rpu_clock_gate.sv"
reset="{rst_n: 0}"
constants="{}"
case $number in
    21)
        top=rpu_proof_solver
        sources="$common rtl/rpu_solver_shift.sv rtl/rpu_solver.sv tb/rpu_proof_units.sv"
        unit=rtl/rpu_solver.sv
        before="      scale_result_write <= 1'b0;"
        after="      scale_result_write <= scale_write;"
        constants="{scan_en: 0}"
        ;;
    21-unsynced)
        # Control: the same mutant on the bare solver, whose rst is free
        # after the first reset
        top=rpu_solver
        sources="$common rtl/rpu_solver_shift.sv rtl/rpu_solver.sv"
        unit=rtl/rpu_solver.sv
        before="      scale_result_write <= 1'b0;"
        after="      scale_result_write <= scale_write;"
        reset="{rst: 1}"
        constants="{scan_en: 0}"
        ;;
    97)
        top=rpu_proof_sequencer
        sources="$common rtl/rpu_sequencer.sv tb/rpu_proof_units.sv"
        unit=rtl/rpu_sequencer.sv
        before="    end else if (state == LOAD) begin
      no_template <= cfg_no_template;"
        after="    end else if (state == IDLE) begin
      no_template <= cfg_no_template;"
        ;;
    97-visible)
        # Control: the sequencer harness must show an inverted flag
        top=rpu_proof_sequencer
        sources="$common rtl/rpu_sequencer.sv tb/rpu_proof_units.sv"
        unit=rtl/rpu_sequencer.sv
        before="      no_template <= cfg_no_template;"
        after="      no_template <= !cfg_no_template;"
        ;;
    103)
        top=rpu_proof_sequencer
        sources="$common rtl/rpu_sequencer.sv tb/rpu_proof_units.sv"
        unit=rtl/rpu_sequencer.sv
        before="if (rst || state == LOAD) begin"
        after="if (rst || state == IDLE) begin"
        ;;
    *)
        echo "mutant_proof.sh: no proof set up for mutant $number" >&2
        exit 5
        ;;
esac

# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------
# The checker refuses paths through symbolic links and inputs in its
# working folder, so it runs in the real folder with inputs below it.
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.json "$work"/*.log "$work"/*.out
mkdir -p "$work/in/mutated"

python3 - "$root/$unit" "$work/in/mutated/$(basename "$unit")" "$before" "$after" <<'PY'
import sys
text = open(sys.argv[1]).read()
if text.count(sys.argv[3]) != 1:
    print("mutant_proof.sh: the mutated text is not found exactly once in " + sys.argv[1], file=sys.stderr)
    sys.exit(5)
open(sys.argv[2], "w").write(text.replace(sys.argv[3], sys.argv[4]))
PY

golden=()
mutated=()
for file in $sources; do
    golden+=("$root/$file")
    if [ "$file" = "$unit" ]; then
        mutated+=("$work/in/mutated/$(basename "$unit")")
    else
        mutated+=("$root/$file")
    fi
done

libs=()
for library in $LIB_SLOW; do
    libs+=(--lib "$library")
done

# ---------------------------------------------------------------
# References and the mutated netlist
# ---------------------------------------------------------------
cd "$work"
setup_failed() {
    echo "mutant_proof.sh: mutant $number: $1 failed, see $work/$2" >&2
    exit 5
}

gatesyn ref --top "$top" "${libs[@]}" --findings in/golden.findings -o in/golden.v "${golden[@]}" \
    > ref_golden.log 2>&1 || setup_failed "the reference" ref_golden.log
gatesyn ref --top "$top" "${libs[@]}" --findings in/mutated.findings -o in/mutated.v "${mutated[@]}" \
    > ref_mutated.log 2>&1 || setup_failed "the mutated reference" ref_mutated.log
gatesyn --top "$top" "${libs[@]}" --threads "$threads" --same-polarity --stages in/stages \
    -o in/mutated_net.v "${mutated[@]}" > synth.log 2>&1 || setup_failed "synthesis" synth.log
for findings in in/golden.findings in/mutated.findings; do
    if grep -Eq '^stop ' "$findings"; then
        echo "mutant_proof.sh: no reference was written, see $work/$findings" >&2
        exit 5
    fi
done

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' in/golden.findings in/mutated.findings; then
    golden_x=dont_care
    echo "mutant_proof.sh: unknown values in a reference, compared as don't-care:"
    grep -hE '^(x|undriven|full_case|parallel_case) ' in/golden.findings in/mutated.findings
fi

# ---------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------
# The netlist of the mutated unit is proved against its own RTL as
# synthesis is checked, and then against the unmutated RTL from a reset
# of 4 clock ticks, with free registers.
liberty=$(printf "'%s', " $LIB_SLOW)

write_job() {
    cat > "$1.yaml" <<YAML
input_paths:
  - ['$2', 'in/golden.v.boxes']
  - ['in/mutated_net.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: $constants
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: $1.json
log_file: $1.log
YAML
}

write_job netlist in/mutated.v
echo "mode: replace" >> netlist.yaml
write_job mutant in/golden.v
printf 'mode: reset\nreset: %s\nreset_cycles: 4\n' "$reset" >> mutant.yaml

status=0
eqcheck --config netlist.yaml > netlist.out 2>&1 || status=$?
if [ $status -ne 0 ]; then
    echo "mutant_proof.sh: mutant $number: the mutated netlist is not proved equal to its RTL (exit $status)" >&2
    exit 5
fi
eqcheck --config mutant.yaml > mutant.out 2>&1 || status=$?
if [ $status -ne 0 ]; then
    echo "mutant_proof.sh: mutant $number: not proved equal to the RTL (exit $status), see $work/mutant.json" >&2
    exit $status
fi
echo "mutant_proof.sh: mutant $number proved equal to the RTL from reset"
