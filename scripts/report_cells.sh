#!/usr/bin/env bash
# Cell counts of a netlist
set -euo pipefail
netlist=$1

awk '
  /^ *[A-Za-z0-9]+_ASAP7_75t_(L|SL|R) / {
    cells++
    if ($1 ~ /^(DFF|SDF)/) flops++
    if ($1 ~ /^ICG/) gates++
    if ($1 ~ /^TAPCELL/) taps++
    if ($1 ~ /_SL$/) slvt++
  }
  END {
    if (cells == 0) { print "no cells found in '"$netlist"'" > "/dev/stderr"; exit 1 }
    printf "cells %d, flops %d, clock gates %d, taps %d, SLVT %d (%.1f%%)\n", cells, flops, gates, taps, slvt, 100 * slvt / cells
  }' "$netlist"
