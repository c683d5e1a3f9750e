#!/usr/bin/env bash
# ---------------------------------------------------------------
# eqcheck.sh  Equivalence of a netlist of rpu with its RTL
# ---------------------------------------------------------------
# Usage: tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR
# Reads DESIGN, RTL_FILES, LIB_SLOW, MACRO_LIB, THREADS and
# EQCHECK_WALL_S from the environment (tools/tools.mk exports them).
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
root=$(pwd)

# The checker refuses paths through symbolic links and inputs in its
# working folder, so it runs in the real folder with inputs below it.
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

libs=()
for library in $LIB_SLOW $MACRO_LIB; do
    libs+=(--lib "$library")
done
sources=()
for file in $RTL_FILES; do
    sources+=("$root/$file")
done

# Reference without the scan outputs, which the RTL ties low
(cd "$work" && gatesyn ref --top "$DESIGN" "${libs[@]}" --remove-port scan_out \
    --findings in/ref.findings -o in/ref.v "${sources[@]}")
if grep -Eq '^stop ' "$work/in/ref.findings"; then
    echo "eqcheck.sh: no reference was written, see $work/in/ref.findings" >&2
    exit 1
fi

# An x of the RTL may take any value in the netlist, as in the
# sign-off's own comparison.  The places are listed in the log.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "eqcheck.sh: unknown values in the reference, compared as don't-care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"
fi

# Netlist copy with scan_out turned into an inner wire, and without
# the taps, fill and decaps, which have no timing view
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(.*?\);\n', '', text, flags=re.M | re.S)
header = re.search(r'\bmodule\s+rpu\s*\((.*?)\);', text, re.S)
if header is None:
    sys.exit("eqcheck.sh: no module rpu in " + sys.argv[1])
ports = [p.strip() for p in header.group(1).split(',') if p.strip() != 'scan_out']
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, count = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', text)
if count != 1:
    sys.exit("eqcheck.sh: scan_out declaration not found once in " + sys.argv[1])
open(sys.argv[2], 'w').write(text)
PY

liberty=$(printf "'%s', " $LIB_SLOW $MACRO_LIB)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_pix']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQCHECK_WALL_S
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
eqcheck --config job.yaml
