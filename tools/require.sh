#!/bin/sh
# Fails unless the team's four tools are on PATH
status=0
for command in gatesyn laypnr poppy eqcheck; do
    if ! command -v "$command" > /dev/null 2>&1; then
        echo "require: $command is not installed" >&2
        status=1
    fi
done
exit $status
