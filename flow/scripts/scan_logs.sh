#!/bin/sh
# Fails when a flow log shows an SDC name that matched nothing. Liberty's own
# 'timing group not found' warnings (STA-1111) carry no quoted name.
# Usage: scan_logs.sh LOG_DIR
set -eu

hits=$(grep -H -E "\[WARNING STA-[0-9]+\] .*'[^']*' not found" "$1"/*.log || true)
if [ -n "$hits" ]; then
    echo "$hits"
    echo "CI FAIL: the constraints name objects that do not exist"
    exit 1
fi
echo "CI PASS: no unmatched names in $(ls "$1"/*.log | wc -l) logs"
