#!/usr/bin/env bash
# Mutant proof with its negative control
set -uo pipefail

if [ $# -lt 7 ]; then
  echo "usage: $0 NAME TOP JOB MUTATION VISIBLE FOLDER SOURCE..." >&2
  exit 2
fi
name=$1
top=$2
job=$3
mutation=$4
visible=$5
folder=$6
shift 6
: "${LIBERTY:?}" "${REFERENCE_CMD:?}" "${SYNTH_CMD:?}" "${EQUIV_CMD:?}"

say() { echo "mutant-proofs: $name: $*"; }
fail() { echo "mutant-proofs: FAIL  $name: $*"; exit 1; }

library_args=()
library_list=
for library in $LIBERTY; do
  library_args+=(--lib "$library")
  library_list+="${library_list:+, }'$library'"
done
[ ${#library_args[@]} -gt 0 ] || fail "no Liberty files"

# Copy the sources
rm -rf "$folder"
mkdir -p "$folder/golden" "$folder/reference"
sources=()
for source in "$@"; do
  cp "$source" "$folder/golden/" || fail "cannot copy $source"
  sources+=("$(basename "$source")")
done
say "${#sources[@]} sources copied to $folder/golden"

# Mutate two copies. Patches must apply without fuzz, so that a moved line
# is an error and not a mutation in another place.
for copy in mutant:$mutation negative:$visible; do
  copy_name=${copy%%:*}
  patch_file=${copy#*:}
  cp -r "$folder/golden" "$folder/$copy_name"
  patch -s -t -p2 -F0 --no-backup-if-mismatch -d "$folder/$copy_name" < "$patch_file" \
    || fail "$patch_file does not apply"
  ! diff -rq "$folder/golden" "$folder/$copy_name" > /dev/null || fail "$patch_file changes nothing"
  say "$copy_name copy: $(head -n 1 "$patch_file")"
done

# Write the reference of the unmutated sources
say "reference of the unmutated sources"
$REFERENCE_CMD --top "$top" "${library_args[@]}" -o "$folder/reference/ref.v" \
  --findings "$folder/reference/ref.found" "${sources[@]/#/$folder/golden/}" > "$folder/reference/ref.log" 2>&1 \
  || { tail -n 5 "$folder/reference/ref.log"; fail "reference not written"; }

# Stop on findings that the job does not handle, such as x or undriven nets
[ -s "$folder/reference/ref.found" ] || fail "the reference wrote no findings"
unhandled=$(grep -vE '^(wire|memory|module|file|box) ' "$folder/reference/ref.found")
[ -z "$unhandled" ] || fail "reference findings that the job does not handle: $(echo $unhandled | cut -c 1-200)"

# Synthesize both mutated copies
for copy_name in mutant negative; do
  log=$folder/$copy_name.synth.log
  $SYNTH_CMD --top "$top" "${library_args[@]}" -o "$folder/$copy_name.v" \
    "${sources[@]/#/$folder/$copy_name/}" > "$log" 2>&1 \
    || { tail -n 5 "$log"; fail "synthesis of the $copy_name copy"; }
  say "$copy_name copy synthesized: $(grep -oE '[0-9]+ cells, [0-9]+ of them registers' "$log")"
done

# Run one check in its own folder. The checker refuses a path through a
# link and inputs in its working folder, so it runs in the real folder
# with its inputs one level below.
check() {
  local netlist=$1 folder_name=$2
  local check_folder=$folder/$folder_name
  mkdir -p "$check_folder/in"
  cp "$folder/reference/ref.v" "$folder/reference/ref.v.boxes" "$check_folder/in/"
  cp "$folder/$netlist.v" "$check_folder/in/net.v"
  sed "s|@LIBERTY@|$library_list|" "$job" > "$check_folder/job.yaml"
  local start=$SECONDS
  (cd "$(realpath "$check_folder")" && $EQUIV_CMD job.yaml) > "$check_folder/run.log" 2>&1
  exit_code=$?
  case $(grep -oE 'Verdict: [A-Z-]+' "$check_folder/eqcheck.log" 2>/dev/null | tail -n 1) in
    "Verdict: EQUIVALENT") verdict=equivalent ;;
    "Verdict: NOT-EQUIVALENT") verdict="not equivalent" ;;
    *) verdict="no verdict" ;;
  esac
  say "$folder_name: $verdict, exit $exit_code, $((SECONDS - start)) s"
}

status=0

# Prove the mutant equal, and expect the negative control to differ
check mutant proof
if [ "$exit_code" -ne 0 ] || [ "$verdict" != equivalent ]; then
  echo "mutant-proofs: FAIL  $name: the mutant is not proved equivalent ($verdict, exit $exit_code)"
  status=1
fi

check negative control
if [ "$exit_code" -ne 1 ] || [ "$verdict" != "not equivalent" ]; then
  echo "mutant-proofs: FAIL  $name: the negative control is not found different ($verdict, exit $exit_code)"
  status=1
else
  difference=$(grep -oE 'Found difference for PO: [^ ]+' "$folder/control/eqcheck.log" | head -n 1)
  say "control: first difference at ${difference##* }"
fi

[ $status -eq 0 ] && say "pass"
exit $status
