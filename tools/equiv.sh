#!/bin/sh
# Equivalence of a placed netlist with the RTL
#
# tools/equiv.sh TOP FILELIST NETLIST STAGES WORKDIR CLOCK...
# Scan is held off (scan_en 0) and the scan outputs are taken off both designs. The checker refuses paths
# through symbolic links and inputs in its own folder, so it runs in the real folder with inputs below it.
set -eu

top=$1
list=$2
netlist=$3
stages=$4
work=$(realpath -m "$5")
shift 5
clocks=$(printf "'%s', " "$@" | sed 's/, $//')

lib=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in 512x32 512x64 256x48; do
    libs="$libs $lib/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib"
done

rm -rf "$work"
mkdir -p "$work/ref" "$work/net" "$work/hints"

echo "equiv: writing the reference of $top"
lib_flags=$(for l in $libs; do printf -- '--lib %s ' "$l"; done)
gatesyn ref --top "$top" $lib_flags --remove-port scan_out --findings "$work/ref/findings.txt" \
    -o "$work/ref/ref.v" $(grep -v '^\s*#' "$list") > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

echo "equiv: taking scan_out off a copy of the netlist"
python3 - "$netlist" "$work/net/net.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in head.group(1).split(',') if p.strip() not in ('scan_out', '\\scan_out')]
text = text[:head.start(1)] + ',\n    '.join(ports) + text[head.end(1):]
text = re.sub(r'\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', text)
open(target, 'w').write(text)
PY
cp -r "$stages"/. "$work/hints/"

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
hints: ['hints']
budget_wall_s: 1200
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'equiv.log'
YAML
if [ $# -gt 1 ]; then echo "control_rule: off" >> "$work/job.yaml"; fi

echo "equiv: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equiv: exit $status"
exit $status
