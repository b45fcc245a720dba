#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation of the placed netlist
# ----------------------------------------------------------------------------
#
# scripts/scan_shift.sh [--netlist FILE] [DATABASE]
# DATABASE defaults to the flow's placed database. --netlist simulates FILE
# in place of the netlist written from DATABASE.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "FAIL scan-shift: $*"
    exit 1
}

netlist_override=""
database=build/flow/kallavesi_isu/3_2_place.odb
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist_override=$2; shift 2 ;;
        *)         database=$1; shift ;;
    esac
done

threads=${THREADS:-3}
work=${SCAN_WORK:-build/checks/scan_shift}
cells_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Inputs
# ============================================================================

for tool in openroad yosys verilator; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -f "$database" ] || fail "$database is missing"
[ -z "$netlist_override" ] || [ -f "$netlist_override" ] || fail "$netlist_override is missing"
[ -f "$cells_dir/verilog/fakeram_256x64.v" ] || fail "no fakeram_256x64 model in $cells_dir"

# ============================================================================
# Netlist and chain table
# ============================================================================

SCAN_ODB=$database SCAN_NETLIST=$work/netlist.v SCAN_CHAINS=$work/chains.txt \
    openroad -exit -no_init -no_splash -threads "$threads" scripts/write_netlist.tcl \
    > "$work/write_netlist.log" 2>&1 || fail "openroad could not write the netlist (see $work/write_netlist.log)"
grep -E '^(chain|scan flops)' "$work/write_netlist.log"

read -r _ flops on_chain < <(grep '^total' "$work/chains.txt")
[ "${flops:-0}" -gt 0 ] || fail "no scan flop in $database"
broken=$(awk '$1 != "total" && $4 != "ok" {print $1}' "$work/chains.txt" | tr '\n' ' ')
[ -z "$broken" ] || fail "chain ${broken% } not traced from scan_in to scan_out in the database"
[ "$flops" -eq "$on_chain" ] || fail "$((flops - on_chain)) of $flops scan flops on no chain"

{
    echo "localparam int CHAINS = 8;"
    echo "localparam int CHAIN_LENGTH [8] = '{$(awk '$1 != "total" {printf "%s%d", sep, $2; sep=", "}' "$work/chains.txt")};"
    echo "localparam int CHAIN_INVERT [8] = '{$(awk '$1 != "total" {printf "%s%d", sep, $3; sep=", "}' "$work/chains.txt")};"
} > "$work/chains.svh"

netlist=${netlist_override:-$work/netlist.v}

# ============================================================================
# Cell models
# ============================================================================

# Logic and flops come from the slow Liberty views of the three thresholds
read_libraries=""
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        library=$(ls "$cells_dir"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -1)
        [ -n "$library" ] || fail "no $group $vt Liberty view in $cells_dir"
        read_libraries+="read_liberty -ignore_miss_func $library; "
    done
done
yosys -q -p "$read_libraries write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || fail "yosys could not read the Liberty views (see $work/cells.log)"

# Liberty leaves out the clock gates' state table, so each gate used gets a
# latch model here.
for gate in $(grep -oE '^ *ICG[A-Za-z0-9_]+' "$netlist" | sort -u); do
    cat >> "$work/cells.v" <<EOF

module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done

# ============================================================================
# Simulation
# ============================================================================

verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --top-module scan_shift_tb -I"$work" \
    -CFLAGS -O1 -Mdir "$work/obj" -o scan_shift_tb \
    scripts/scan_shift_tb.sv "$netlist" "$work/cells.v" \
    "$cells_dir/verilog/fakeram_256x64.v" rtl/models/fakeregfile_64x64.sv \
    > "$work/build.log" 2>&1 || fail "verilator could not build the netlist (see $work/build.log)"

"$work/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$work/sim.log" 2>&1
status=$?
grep -E '^(chain|SCAN)' "$work/sim.log"
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | tail -1)
[ $status -eq 0 ] || fail "simulation stopped with status $status (see $work/sim.log)"
case $verdict in
    "SCAN PASS"*) echo "PASS scan-shift" ;;
    "SCAN FAIL"*) fail "${verdict#SCAN FAIL } did not shift the pattern through" ;;
    *)            fail "simulation gave no verdict (see $work/sim.log)" ;;
esac
