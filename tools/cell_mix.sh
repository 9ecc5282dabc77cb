#!/bin/sh
# Cells, flops, area and the SLVT share of a synthesis cell report
awk '
  $3 == "cells" && !area { area = $2 }
  $3 ~ /_ASAP7_75t_/ {
    cells += $1
    if ($3 ~ /_SL$/) slvt += $1
    if ($3 ~ /^(DFF|SDF)/) flops += $1
  }
  $3 ~ /^fake/ { macros += $1 }
  END {
    printf "cells %d  flops %d  macros %d  area %.1f um2  slvt %.1f%%\n", cells + macros, flops, macros, area, 100.0 * slvt / cells
  }' "$1"
