#!/bin/bash
# the tools that the flow, the checks and sign-off call, each of which must be on PATH
missing=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
test -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" || { echo "missing the ASAP7 platform of the layout flow"; missing=1; }
exit $missing
