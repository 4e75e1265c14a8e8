#!/usr/bin/env bash
# =============================================================================
# equivalence.sh
# Placed or routed netlist against the RTL
# =============================================================================
#
# Environment: EQUIV_TOP, EQUIV_RTL (files), EQUIV_NETLIST, EQUIV_HINTS (the
# synthesis stages), EQUIV_DIR, EQUIV_CLOCKS, EQUIV_LIB. Scan outputs leave
# both designs and scan_en is held low, so the proof is of the function.
#
# Optional: EQUIV_BLACKBOXES (modules compared at their pins only),
# EQUIV_MACRO_LIBS (Liberty of macros, read after the cells) and
# EQUIV_GLITCH_CHECK (on by default; off writes control_rule: off).
set -euo pipefail

# Libraries, the cells first since they set the units
libraries=("$EQUIV_LIB")
for library in ${EQUIV_MACRO_LIBS:-}; do
    libraries+=("$(realpath "$library")")
done
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
box_options=()
for box in ${EQUIV_BLACKBOXES:-}; do
    box_options+=(--blackbox "$box")
done

# The checker refuses paths through symbolic links and inputs in its own folder
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Reference from the RTL
gatesyn ref --top "$EQUIV_TOP" "${library_options[@]}" "${box_options[@]}" --remove-port scan_out \
    --findings in/ref.findings -o in/ref.v $EQUIV_RTL

# Netlist without its scan outputs
python3 - "$EQUIV_NETLIST" in/net.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*scan_out,", "\n", text)
text = re.sub(r",\s*\n\s*scan_out\);", ");", text)
text = re.sub(r"output\s+\[(\d+):0\]\s+scan_out;", r"wire [\1:0] scan_out;", text)
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$EQUIV_HINTS" in/stages

clocks=$(echo $EQUIV_CLOCKS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")
liberty=$(printf "'%s', " "${libraries[@]}")

# With several clocks the golden's root gates and clock muxes count as one
# clock each, and the checker gives no answer while control_rule is on.
# Turned off, glitches on clocks and clears and the clock crossings are no
# longer checked, so a pass then says nothing about them.
control_rule=${EQUIV_GLITCH_CHECK:-on}
case "$control_rule" in
    on | off) ;;
    *) echo "equivalence.sh: EQUIV_GLITCH_CHECK must be on or off, not '$control_rule'" >&2; exit 4 ;;
esac

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: $control_rule
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL:-1800}
report_json: report.json
log_file: eqcheck.log
JOB

# Only exit 0 is a proof
eqcheck --config job.yaml
