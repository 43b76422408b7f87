#!/bin/sh
# Settles a check's exit status against its row in signoff/pending
key="$1"
status="$2"
row=$(grep "^$key " signoff/pending 2>/dev/null)

if [ "$status" -eq 0 ]; then
    if [ -n "$row" ]; then
        echo "$key: the check passes, so its row in signoff/pending must be removed"
        exit 1
    fi
    echo "$key: pass"
    exit 0
fi

if [ -n "$row" ]; then
    echo "$key: listed miss: $row"
    exit 0
fi
echo "$key: FAIL, and signoff/pending has no row for it"
exit 1
