#!/usr/bin/env bash
# Barred cells in a netlist
set -euo pipefail
netlist=$1
patterns=$2
kept=${3:-}

if [ ! -s "$netlist" ]; then
  echo "FAIL  no netlist at $netlist"
  exit 1
fi

# List the masters that the netlist instantiates
masters=$(awk '/^ *[A-Za-z0-9]+_ASAP7_75t_(L|SL|R) / { print $1 }' "$netlist" | sort | uniq -c)
if [ -z "$masters" ]; then
  echo "FAIL  no cells found in $netlist"
  exit 1
fi

# Count the instances of every barred master. The masters that the source
# instantiates by name (the clock gates) are kept, as the list only bars
# the tools from choosing them.
set -f
barred=0
while read -r count master; do
  for name in $kept; do
    [[ $master == "$name" ]] && continue 2
  done
  for pattern in $patterns; do
    # shellcheck disable=SC2053
    if [[ $master == $pattern ]]; then
      echo "barred  $master  $count instances ($pattern)"
      barred=$((barred + count))
      break
    fi
  done
done <<< "$masters"

cells=$(awk '{ sum += $1 } END { print sum }' <<< "$masters")
if [ "$barred" -gt 0 ]; then
  echo "FAIL  $barred of $cells cells in $netlist are barred"
  exit 1
fi
echo "PASS  none of $cells cells in $netlist is barred"
