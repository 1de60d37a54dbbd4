#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 4 ]]; then
  echo "usage: $0 TOP GOLDEN_COMMIT CANDIDATE_COMMIT FOLDER [FILE:PERL_EDIT]" >&2
  exit 2
fi
top=$1
golden_commit=$2
candidate_commit=$3
folder=$4
mutation=${5:-}

THREADS=${THREADS:-4}
EQUIVALENCE_WALL_S=${EQUIVALENCE_WALL_S:-1800}
EQUIVALENCE_RESET=${EQUIVALENCE_RESET:-}
GOLDEN_EDITS=${GOLDEN_EDITS:-}
EQUIVALENCE_CLOCK=${EQUIVALENCE_CLOCK:-clk}
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
repository=$(git rev-parse --show-toplevel)

# LIBRARIES
lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in LVT SLVT RVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_256x32.lib")
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
lib_list=$(printf "'%s', " "${libs[@]}")
lib_list="[${lib_list%, }]"

# SOURCES
rm -rf "$folder"
mkdir -p "$folder/golden" "$folder/candidate" "$folder/check/in"
folder=$(realpath "$folder")
git -C "$repository" archive "$golden_commit" rtl | tar -x -C "$folder/golden"
git -C "$repository" archive "$candidate_commit" rtl | tar -x -C "$folder/candidate"
git -C "$repository" show "$candidate_commit:tools/synth.tcl" > "$folder/synth.tcl"

# The top is left out because it needs the tile's views.
sources() {
  echo "$1/rtl/attn_pkg.sv" "$1"/rtl/lib/*.sv
  ls "$1"/rtl/top/*.sv | grep -v '/colmar_attn\.sv$'
}

# EDITS
# $1 side, $2 FILE:PERL_EDIT. An edit that changes nothing stops the run, so that a
# stale pattern can't pass for a tested one.
edit_source() {
  local file=$folder/$1/rtl/${2%%:*}
  cp "$file" "$folder/edit.orig"
  perl -pi -e "${2#*:}" "$file"
  if cmp -s "$file" "$folder/edit.orig"; then
    echo "edit left $1 ${2%%:*} unchanged: ${2#*:}" >&2
    exit 1
  fi
  diff "$folder/edit.orig" "$file" >> "$folder/$1.diff" || true
  rm "$folder/edit.orig"
}

# Golden edits are separated by a line feed. They take a change that the checker
# can't prove, such as a narrowed register, into the golden, so that the rest of
# the unit is still proved.
while IFS= read -r golden_edit; do
  if [[ -n $golden_edit ]]; then
    edit_source golden "$golden_edit"
  fi
done <<< "$GOLDEN_EDITS"

if [[ -n $mutation ]]; then
  edit_source candidate "$mutation"
fi

# GOLDEN PORTS
# The changes add test enables to the units. The golden gets each new input as an
# unread port, since the checker pairs ports by name and holds the test enables at 0.
gatesyn ports --top "$top" -o "$folder/golden.ports.json" $(sources "$folder/golden") > "$folder/ports.log" 2>&1
gatesyn ports --top "$top" -o "$folder/candidate.ports.json" $(sources "$folder/candidate") >> "$folder/ports.log" 2>&1
new_inputs=$(python3 - "$top" "$folder/golden.ports.json" "$folder/candidate.ports.json" <<'EOF'
import json, sys

top = sys.argv[1]
golden, candidate = (json.load(open(path))["modules"][top]["ports"] for path in sys.argv[2:4])
for name, port in candidate.items():
    if name not in golden:
        if port["direction"] != "input" or len(port["bits"]) != 1:
            sys.exit(f"candidate port {name} is no one-bit input and the golden lacks it")
        print(name)
for name in golden:
    if name not in candidate:
        sys.exit(f"golden port {name} is missing from the candidate")
EOF
)
golden_file=$(grep -lE "^\s*module\s+$top\b" $(sources "$folder/golden"))
for name in $new_inputs; do
  perl -0pi -e "s/(^\\s*module\\s+$top\\b.*?\\n)(\\s*input\\b)/\$1  input logic $name,\\n\$2/ms" "$golden_file"
done

test_enables=()
for name in scan_en test_enable; do
  if grep -q "\"$name\"" "$folder/candidate.ports.json"; then
    test_enables+=("$name: 0")
  fi
done
constants=$(IFS=,; echo "{${test_enables[*]}}" | sed 's/,/, /g')

if ! grep -q "\"$EQUIVALENCE_CLOCK\"" "$folder/candidate.ports.json"; then
  echo "$top has no clock port $EQUIVALENCE_CLOCK" >&2
  exit 1
fi

# SYNTHESIS
echo "create_clock -name $EQUIVALENCE_CLOCK -period 740.7 [get_ports $EQUIVALENCE_CLOCK]" > "$folder/unit.sdc"
DESIGN=$top RTL_FILES="$(sources "$folder/candidate" | tr '\n' ' ')" SDC_FILE=$folder/unit.sdc \
  LIB_FILES="${libs[*]}" BLACKBOXES="" REPORT_DIR=$folder/synth STAGES_DIR=$folder/check/in/stages \
  NETLIST=$folder/check/in/net.v THREADS=$THREADS \
  gatesyn --run-record "$folder/synth.json" "$folder/synth.tcl" > "$folder/synth.log" 2>&1 || {
    tail -n 20 "$folder/synth.log"
    exit 1
  }
grep -h 'FLOW-040' "$folder/synth.log" || true

# REFERENCES
for side in golden candidate; do
  gatesyn ref --top "$top" "${lib_options[@]}" -o "$folder/check/in/$side.v" \
    --findings "$folder/check/in/$side.found" $(sources "$folder/$side") > "$folder/$side.ref.log" 2>&1 || {
      tail -n 20 "$folder/$side.ref.log"
      exit 1
    }
done

# JOBS
# gates: the golden commit's RTL against the netlist, each clock gate read as the enable
# of the flops it clocks. own: the candidate commit's RTL against the same netlist.
write_job() {
  local side=$1 name=$2 golden_x=free
  if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$folder/check/in/$side.found"; then
    golden_x=dont_care
  fi
  {
    echo "input_paths:"
    echo "  - ['in/$side.v', 'in/$side.v.boxes']"
    echo "  - ['in/net.v', 'in/$side.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $lib_list"
    # A unit whose golden differs only from states that its reset excludes is
    # compared from the reset on, with the reset held low for two clocks.
    if [[ -n $EQUIVALENCE_RESET ]]; then
      echo "mode: reset"
      echo "reset: {$EQUIVALENCE_RESET: 0}"
      echo "reset_cycles: 2"
    else
      echo "mode: replace"
    fi
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['$EQUIVALENCE_CLOCK']"
    if [[ $name == gates ]]; then
      echo "clock_gates: as_enables"
    fi
    if [[ -n ${test_enables[*]} ]]; then
      echo "constants: $constants"
    fi
    echo "hints: ['in/stages']"
    echo "report_json: '$name.json'"
    echo "trace_vcd: '$name.vcd'"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIVALENCE_WALL_S"
  } > "$folder/check/$name.yaml"
}
write_job golden gates
write_job candidate own

# CHECKS
status=0
cd "$folder/check"
for name in own gates; do
  result=0
  eqcheck --config "$name.yaml" > "$name.log" 2>&1 || result=$?
  echo "$name $top $golden_commit${GOLDEN_EDITS:+ edited} $candidate_commit${mutation:+ mutated} exit $result: $(grep -ho 'Verdict: .*' "$name.log" | head -n 1)"
  if [[ $result -ne 0 ]]; then
    status=1
  fi
done
exit $status
