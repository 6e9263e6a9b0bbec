#!/usr/bin/env bash
# Equivalence of one unit with its earlier release

set -euo pipefail

usage="usage: equiv_unit.sh UNIT OLD_RTL_DIR NEW_RTL_DIR WORK_DIR"
[ $# -eq 4 ] || { echo "$usage" >&2; exit 1; }
unit=$1
old_dir=$2
new_dir=$3
work_dir=$4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
tools_dir=$(cd "$(dirname "$0")" && pwd)
for dir in "$old_dir" "$new_dir"; do
    [ -f "$dir/$unit.v" ] || { echo "equiv_unit: no $unit.v in $dir" >&2; exit 1; }
done
old_sources=("$old_dir"/*.v)
new_sources=("$new_dir"/*.v)

# Work below the real build folder
# The checker refuses paths through a link and inputs in its own folder, so
# the work folder has to be the resolved one, with the files one level down.
root=$(cd "$tools_dir/../build" && pwd -P)
case $work_dir in
    "$root"/*) ;;
    *) echo "equiv_unit: $work_dir must lie inside $root" >&2; exit 1 ;;
esac
work_dir=$(realpath -m "$work_dir")
case $work_dir in
    "$root"/*) ;;
    *) echo "equiv_unit: $work_dir leaves $root" >&2; exit 1 ;;
esac
rm -rf "$work_dir/$unit"
files=$work_dir/$unit
mkdir -p "$files"
start=$SECONDS

# Synthesize the new unit
echo "equiv_unit: synthesizing $unit from $new_dir"
gatesyn "$tools_dir/synth_unit.tcl" "$files" "$unit" 6.25 "${new_sources[@]}" \
    > "$files/synth.log" 2>&1 \
    || { grep -E 'ERROR|Error' "$files/synth.log" >&2; echo "equiv_unit: synthesis failed" >&2; exit 1; }
echo "equiv_unit: $(grep -c 'sg13g2_slgcp_1' "$files/net.v") clock gate cells in the netlist"

# Give the earlier unit the test inputs that only the new one has
# The checker refuses a port of one design alone, so the earlier unit is
# renamed and wrapped in a module with the new unit's ports, which leaves the
# added inputs unread. They are then held at 0 like the others.
ref_sources=("${old_sources[@]}")
new_ports=$(sed -n "/^module /,/;/p" "$files/net.v" | tr -c 'A-Za-z0-9_\n' '\n')
old_ports=$(sed -n "/^module $unit\b/,/;/p" "$old_dir/$unit.v" | tr -c 'A-Za-z0-9_\n' '\n')
added=()
for name in scan_en test_mode; do
    grep -qx "$name" <<< "$new_ports" && ! grep -qx "$name" <<< "$old_ports" && added+=("$name")
done
if [ ${#added[@]} -gt 0 ]; then
    echo "equiv_unit: the earlier unit lacks ${added[*]}, so its reference leaves them unread"
    wrapped=$files/wrapped
    mkdir -p "$wrapped"
    ref_sources=()
    for source in "${old_sources[@]}"; do
        if [ "$(basename "$source")" = "$unit.v" ]; then
            sed "s/^module $unit\b/module ${unit}_before/" "$source" > "$wrapped/${unit}_before.v"
            ref_sources+=("$wrapped/${unit}_before.v")
        else
            ref_sources+=("$source")
        fi
    done
    {
        awk '/^module / { open = 1 } open { print } open && /\);/ { exit }' "$files/net.v"
        sed -n '/^module /,/^ *wire /p' "$files/net.v" | grep -E '^ *(input|output|inout) '
        echo "  ${unit}_before earlier ("
        sed -n '/^module /,/^ *wire /p' "$files/net.v" | grep -E '^ *(input|output|inout) ' \
            | sed -E 's/.* ([A-Za-z0-9_]+);$/\1/' | grep -vxF "$(printf '%s\n' "${added[@]}")" \
            | sed -E 's/.*/    .& (&)/' | sed '$!s/$/,/'
        echo "  );"
        echo "endmodule"
    } > "$wrapped/$unit.v"
    ref_sources+=("$wrapped/$unit.v")
fi

# Write the reference of the earlier unit
echo "equiv_unit: reference of $unit from $old_dir"
gatesyn ref --top "$unit" \
    --lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    --lib "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
    --findings "$files/ref.found" -o "$files/ref.v" "${ref_sources[@]}" 2> "$files/ref.log" \
    || { cat "$files/ref.log" >&2; exit 1; }

# Let an x of the earlier unit take any value
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$files/ref.found"; then
    golden_x=dont_care
    echo "equiv_unit: the RTL leaves these values open, so its x may take any value:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$files/ref.found" | sed 's/^/    /'
fi

# List the unit's clocks and test inputs
# Both clocks of the block are listed where the unit has them, and the test
# inputs are held at 0 as in the block's own check.
ports=$(sed -n "/^module /,/;/p" "$files/ref.v" | tr -c 'A-Za-z0-9_\n' '\n')
clocks=()
constants=()
for name in clk clk_core cfg_clk; do
    grep -qx "$name" <<< "$ports" && clocks+=("'$name'")
done
for name in scan_en test_mode; do
    grep -qx "$name" <<< "$ports" && constants+=("$name: 0")
done
[ ${#clocks[@]} -gt 0 ] || { echo "equiv_unit: $unit has no clock port" >&2; exit 1; }
echo "equiv_unit: clocks ${clocks[*]}, held ${constants[*]:-nothing}"

# Write the job
# The checker reads each clock gate as its cell, latch included, and proves it
# against the earlier unit's load enable without clock_gates: as_enables.
clock_list=$(IFS=,; echo "${clocks[*]}")
constant_map=$(IFS=,; echo "${constants[*]:-}")
cat > "$files/job.yaml" <<EOF
input_paths:
  - ['$unit/ref.v', '$unit/ref.v.boxes']
  - ['$unit/net.v', '$unit/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: ['$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
control_rule: off
constants: {$constant_map}
hints: ['$unit/stages']
threads: 4
budget_wall_s: 1800
report_json: '$unit/report.json'
log_file: '$unit/equiv.log'
EOF

# Prove the units equal
echo "equiv_unit: proving $unit"
status=0
(cd "$work_dir" && eqcheck --config "$unit/job.yaml") > "$files/run.log" 2>&1 || status=$?
grep -E 'Verdict|diagnosis' "$files/run.log" || tail -5 "$files/run.log"
echo "equiv_unit: $unit took $((SECONDS - start)) s, exit $status, log in $files/run.log"
if [ "$status" -ne 0 ]; then
    echo "equiv_unit: FAIL $unit"
    exit 1
fi
echo "equiv_unit: PASS $unit"
