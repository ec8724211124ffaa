#!/usr/bin/env bash
# ============================================================================
# stage_log_check.sh : fail a layout stage on unmatched constraints
# ============================================================================
# An SDC name that matches nothing is only a warning to the timer, so the
# stage log is read for it here and the stage fails.
set -euo pipefail

log="$1"
if [ ! -f "$log" ]; then
    echo "stage_log_check.sh: no log $log" >&2
    exit 1
fi

if grep -E '\[WARNING STA-(0366|0367|0368|0471)\]|not found\.$' "$log"; then
    echo "stage_log_check.sh: a constraint in $log matches nothing" >&2
    exit 1
fi
