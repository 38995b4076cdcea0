#!/bin/bash
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real build folder
# with its inputs one folder below. The layout's netlist is proved against the synthesized one, and that one against
# the RTL, because the synthesis stages guide the second proof only for the netlist that they describe.
set -eu
root=$(pwd)
out=$(realpath -m "$EQUIV_OUT")
rm -rf "$out"
mkdir -p "$out/in"

# The scan outputs are rewired by the layout, so they leave every design that is compared.
strip_scan_out() {
    python3 - "$1" "$2" "$EQUIV_TOP" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(r'\bmodule\s+\\?' + re.escape(top) + r'\s*\(', text)
if not start:
    sys.exit(f'module {top} not found in {source}')
header_end = text.index(';', start.end())
header = re.sub(r'(,\s*)?\bscan_out\b(\s*,)?', lambda m: ',' if m.group(1) and m.group(2) else '', text[start.end():header_end])
body = text[header_end:]
output = re.compile(r'\boutput\s+(wire\s+)?(\[[^]]*\]\s*)?scan_out\s*;')
if not output.search(body):
    sys.exit(f'no output scan_out in {source}')
if re.search(r'\bwire\s+(\[[^]]*\]\s*)?scan_out\s*;', body):
    body = output.sub('', body, count=1)
else:
    body = output.sub(lambda m: 'wire ' + (m.group(2) or '') + 'scan_out;', body, count=1)
open(target, 'w').write(text[:start.end()] + header + body)
PY
}

quote_list() {
    local items=""
    for item in "$@"; do items+="'$item', "; done
    printf '[%s]' "${items%, }"
}

# run_job NAME: proves the job in NAME.yaml and prints its verdict.
run_job() {
    local status=0
    (cd "$out" && eqcheck --config "$1.yaml" > "$1.log" 2>&1) || status=$?
    echo "$1: $(grep -h 'Verdict' "$out/$1.log" || tail -3 "$out/$1.log")"
    return $status
}

libs=$(quote_list $EQUIV_LIBS)
clocks=$(quote_list $EQUIV_CLOCKS)

# REFERENCE
options=()
for lib in $EQUIV_LIBS; do options+=(--lib "$lib"); done
for box in $EQUIV_BLACKBOXES; do options+=(--blackbox "$box"); done
for define in ${EQUIV_DEFINES:-}; do options+=(-D "$define"); done
gatesyn ref --top "$EQUIV_TOP" "${options[@]}" --remove-port scan_out \
    --findings "$out/in/reference.findings" -o "$out/in/reference.v" $EQUIV_RTL > "$out/reference.log" 2>&1
touch "$out/in/reference.v.boxes"
strip_scan_out "$EQUIV_SYNTH" "$out/in/synth.v"

hints=""
if [ -d "$EQUIV_STAGES" ]; then
    cp -r "$EQUIV_STAGES" "$out/in/stages"
    hints="hints: ['in/stages']"
fi

# An x in the RTL may take any value where the reference says that the text leaves one open.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$out/in/reference.findings"; then golden_x=dont_care; fi

# RTL AGAINST THE SYNTHESIZED NETLIST
cat > "$out/rtl.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/synth.v', 'in/reference.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $libs
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
control_rule: off
constants: {scan_en: 0}
$hints
budget_wall_s: 3600
threads: $EQUIV_THREADS
report_json: 'rtl.json'
JOB
status=0
run_job rtl || status=$?

# SYNTHESIZED AGAINST THE LAYOUT'S NETLIST
if [ "$(realpath "$EQUIV_NETLIST")" != "$(realpath "$EQUIV_SYNTH")" ]; then
    strip_scan_out "$EQUIV_NETLIST" "$out/in/layout.v"
    cat > "$out/layout.yaml" <<JOB
input_paths:
  - ['in/synth.v', 'in/reference.v.boxes']
  - ['in/layout.v', 'in/reference.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $libs
mode: settled
crossings: best_effort
clock: $clocks
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 3600
threads: $EQUIV_THREADS
report_json: 'layout.json'
JOB
    run_job layout || status=$?
fi

cd "$root"
exit $status
