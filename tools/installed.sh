#!/bin/bash
# Fails unless every tool that the build and the checks call is on PATH
set -euo pipefail

missing=0
for tool in signoff gatesyn laypnr eqcheck openroad poppy klayout; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit $missing
