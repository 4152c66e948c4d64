#!/usr/bin/env bash
# every tool that the flow and its checks call must be on the path
status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
