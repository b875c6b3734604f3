#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh
# Four-state reset simulation of chest under Icarus
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=$root
flow_home=${FLOW_HOME:-/opt/orfs/flow}
build=$root/build/xcheck
run_seconds=120

fail() {
    echo "xcheck: $*"
    echo "XCHECK FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

# --rtl-root DIR reads the RTL files of design.json below DIR, so that a
# patched copy of the RTL can be checked
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl-root)
            [ $# -ge 2 ] || fail "--rtl-root needs a folder"
            rtl_root=$(cd "$2" 2>/dev/null && pwd) || fail "no folder $2"
            shift 2
            ;;
        *)
            fail "unknown argument $1"
            ;;
    esac
done

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout awk sed; do
    command -v "$tool" >/dev/null || fail "missing tool: $tool"
done

kit=$flow_home/platforms/asap7/verilog
sram_64=$kit/fakeram_256x64.v
sram_128=$kit/fakeram_256x128.v
cells=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=$root/tb/reset_xcheck_tb.sv

for file in "$sram_64" "$sram_128" "$cells" "$bench" "$root/design.json"; do
    [ -r "$file" ] || fail "cannot read $file"
done

# RTL files in the order of design.json
rtl_list=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
' "$root/design.json") || fail "cannot read the file list of design.json"

rtl_files=()
while read -r name; do
    [ -r "$rtl_root/$name" ] || fail "cannot read $rtl_root/$name"
    rtl_files+=("$rtl_root/$name")
done <<< "$rtl_list"
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no RTL file"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Icarus rejects the edge-sensitive path statements in the kit's specify
# blocks, which it would ignore anyway, so the SRAM models are read without
# their specify blocks. The cell file is cut to the clock gate and its latch
# primitive for the same reason; the gate keeps its specify block, because
# its timing checks drive the gate's delayed inputs.
sram_filter='/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d'

clock_gate_model() {
    awk '/^primitive altos_latch /{found = 1} found {print} found && /^endprimitive/{exit}' "$cells"
    sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$cells"
}

# Tie cells of the metal revision, as plain models
tie_cell_models() {
    cat <<'EOF'
module TIEHIx1_ASAP7_75t_R (output H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (output L);
  assign L = 1'b0;
endmodule
EOF
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$build" || fail "cannot create $build"
rm -f "$build/reset_xcheck.vvp" "$build/compile.log" "$build/run.log"

echo "xcheck: RTL from $rtl_root"
iverilog -g2012 -s reset_xcheck_tb -o "$build/reset_xcheck.vvp" \
    "${rtl_files[@]}" \
    <(sed "$sram_filter" "$sram_64") \
    <(sed "$sram_filter" "$sram_128") \
    <(clock_gate_model) \
    <(tie_cell_models) \
    "$bench" > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$build/reset_xcheck.vvp" ]; then
    cat "$build/compile.log"
    fail "iverilog failed with status $status"
fi
echo "xcheck: built, $(wc -l < "$build/compile.log") compiler messages in $build/compile.log"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

cd "$root" || fail "cannot enter $root"
timeout "$run_seconds" vvp -n "$build/reset_xcheck.vvp" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"

[ $status -ne 124 ] || fail "simulation stopped after $run_seconds s"
[ $status -eq 0 ] || fail "vvp ended with status $status"

# An SRAM access with an unknown address or write enable corrupts the whole
# array in the kit model, which then says so
memory_warnings=$(grep -c 'in fakeram_' "$build/run.log")
[ "$memory_warnings" -eq 0 ] || fail "$memory_warnings SRAM accesses with an unknown address or write enable"

! grep -q -E '^(ERROR|FATAL)' "$build/run.log" || fail "the simulation reported an error"
! grep -q 'XCHECK FAIL' "$build/run.log" || fail "a check failed"
[ "$(grep -c '^XCHECK \(ok\|FAIL\)' "$build/run.log")" -gt 0 ] || fail "no check ran"
[ "$(tail -n 1 "$build/run.log")" = "XCHECK PASS" ] || fail "the bench did not end with XCHECK PASS"
