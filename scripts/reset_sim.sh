#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_sim.sh  Four-state reset simulation of the RTL
# ----------------------------------------------------------------------------
#
# scripts/reset_sim.sh [--rtl DIR]
# --rtl reads the RTL files of design.json from DIR in place of rtl/.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "FAIL reset-sim: $*"
    exit 1
}

rtl_dir=rtl
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl_dir=$2; shift 2 ;;
        *)     fail "unknown argument $1" ;;
    esac
done

work=${RESET_WORK:-build/checks/reset_sim}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Inputs
# ============================================================================

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
for model in "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/fakeram_256x64.v"; do
    [ -f "$model" ] || fail "kit model $model is missing"
done

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "design.json cannot be read"
sources=""
for file in $rtl_files; do
    source_file="$rtl_dir/${file#rtl/}"
    [ -f "$source_file" ] || fail "$source_file is missing"
    sources+="$source_file "
done
[ -f "$rtl_dir/models/fakeregfile_64x64.sv" ] || fail "$rtl_dir/models/fakeregfile_64x64.sv is missing"

# ============================================================================
# Kit models
# ============================================================================

# Icarus cannot parse the kit's specify blocks, and the delayed copies of
# the pins are driven only by the timing checks inside them. The blocks are
# dropped and each delayed net is tied to its pin. The synchronizer flops get
# 10 ps from clock to QN, so the flops they reset sample the value from
# before the edge and not a zero-delay race winner.
python3 - "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$work/seq_cells.v" \
          "$kit/fakeram_256x64.v" "$work/fakeram_256x64.v" <<'EOF' || fail "kit models could not be prepared"
import re
import sys

pairs = list(zip(sys.argv[1::2], sys.argv[2::2]))
for source, target in pairs:
    text = open(source).read()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    def tie(match):
        names = [name.strip() for name in match.group(1).split(",")]
        pins = [name for name in names if "__" not in name]
        ties = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in pins)
        return match.group(0) + "\n" + ties

    text = re.sub(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", tie, text, flags=re.M)
    text = re.sub(r"(module DFFASRHQN\w+.*?)buf \(QN,", r"\1buf #0.01 (QN,", text, flags=re.S)
    open(target, "w").write(text)
EOF

# ============================================================================
# Simulation
# ============================================================================

iverilog -g2012 -o "$work/reset_sim.vvp" -s reset_sim_tb \
    scripts/reset_sim_tb.sv $sources "$rtl_dir/models/fakeregfile_64x64.sv" \
    "$work/fakeram_256x64.v" "$work/seq_cells.v" \
    > "$work/build.log" 2>&1 || { cat "$work/build.log"; fail "iverilog could not build the RTL"; }

failed=""
for reset in core l2 both; do
    vvp -n "$work/reset_sim.vvp" +reset=$reset > "$work/$reset.log" 2>&1
    grep -E 'unknown|^RESET' "$work/$reset.log"
    grep -q "^RESET PASS $reset" "$work/$reset.log" || failed+="$reset "
done

[ -z "$failed" ] || fail "control outputs unknown after reset (${failed% })"
echo "PASS reset-sim"
