#!/bin/sh
# Summary of a gatesyn cell report: usage: synth_summary.sh CELLS.txt [SLVT_LIMIT_PCT]
# Fails on a line it can't read, on a total that doesn't add up and on SLVT at or over the limit.
set -eu
report=$1
limit=${2:-32}

awk -v limit="$limit" -v report="$report" '
    /^===/ || /^ *$/ || /ports$/ || /port bits$/ { next }
    /Chip area for module/ || /used for sequential elements/ { next }
    $3 == "cells" && NF == 3 { total = $1; next }
    NF == 3 && $1 ~ /^[0-9]+$/ {
        rows += $1
        if ($3 ~ /^fakeram/ || $3 == "dvu_slice") { macros += $1; next }
        if ($3 ~ /_ASAP7_75t_SL$/) { slvt += $1 }
        else if ($3 ~ /_ASAP7_75t_L$/) { lvt += $1 }
        else if ($3 ~ /_ASAP7_75t_R$/) { rvt += $1 }
        else { print report ": cell of no known threshold: " $0; bad = 1 }
        if ($3 ~ /^(DFF|SDF|DHL|DLL|ICG)/) { sequential += $1 }
        if ($3 ~ /^(BUF|HB|TIE)/) { buffers += $1 }
        next
    }
    { print report ": unparsed line: " $0; bad = 1 }
    END {
        if (bad) { exit 1 }
        if (total == "" || total != rows) { print report ": total " total " against " rows " in the rows"; exit 1 }
        cells = rvt + lvt + slvt
        if (cells == 0) { print report ": no standard cells"; exit 1 }
        printf "standard_cells %d\nmacros %d\nregisters_and_gates %d\nbuffers_and_ties %d\n", cells, macros, sequential, buffers
        printf "rvt_pct %.1f\nlvt_pct %.1f\nslvt_pct %.1f\n", 100 * rvt / cells, 100 * lvt / cells, 100 * slvt / cells
        if (100 * slvt / cells >= limit) { print report ": SLVT is " 100 * slvt / cells "% of cells, limit " limit "%"; exit 1 }
    }
' "$report"
