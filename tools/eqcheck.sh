#!/bin/sh
# Equivalence of a placed netlist against the RTL
set -e

# The checker refuses linked paths and inputs in its own folder, so it runs
# in the real folder with the inputs one folder below.
mkdir -p "$EQ_DIR/inputs"
cd "$(realpath "$EQ_DIR")"
rm -f report.json

# reference without the scan outputs, which the RTL ties low
parameters=""
for setting in $EQ_PARAMETERS; do
  parameters="$parameters -G $setting"
done
libs=""
for lib in $EQ_LIBS $EQ_MACRO_LIBS; do
  libs="$libs --lib $lib"
done
echo "eqcheck: writing the reference of $EQ_TOP"
cd "$OLDPWD"
$GATESYN ref --top "$EQ_TOP" $libs $parameters --remove-port scan_out \
  --findings "$EQ_DIR/inputs/findings.txt" -o "$EQ_DIR/inputs/reference.v" $EQ_RTL
cd "$(realpath "$EQ_DIR")"

# netlist copy with scan_out turned into an inner wire
echo "eqcheck: copying the netlist without scan_out"
python3 - "$OLDPWD/$EQ_NETLIST" inputs/netlist.v <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header, rest = text.split(");", 1)
ports = [port.strip() for port in header.split("(", 1)[1].split(",")]
header = header.split("(", 1)[0] + "(" + ",\n    ".join(port for port in ports if port != "scan_out")
rest = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(header + ");" + rest)
PYTHON
if grep -q "output.*scan_out" inputs/netlist.v; then
  echo "eqcheck: scan_out is still a port of the netlist copy" >&2
  exit 1
fi

# synthesis stages guide the search
rm -rf inputs/stages
cp -r "$OLDPWD/$EQ_STAGES" inputs/stages

# job
liberty=""
for lib in $EQ_LIBS $EQ_MACRO_LIBS; do
  liberty="$liberty'$lib', "
done
cat > job.yaml <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {$EQ_RESET: 0}
reset_cycles: 2
hints: ['inputs/stages']
threads: $EQ_THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "eqcheck: proving $EQ_TOP"
set +e
$EQCHECK --config job.yaml
status=$?
set -e
echo "eqcheck: exit code $status"
if [ $status -ne 0 ]; then
  mv report.json report-failed.json 2>/dev/null || true
  exit $status
fi
