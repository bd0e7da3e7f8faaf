#!/usr/bin/env bash
# Tools of the build and its checks

tools=(make python3 verilator openroad signoff gatesyn laypnr poppy eqcheck)

if [ "${1:-}" = "--list" ]; then
  printf '%s\n' "${tools[@]}"
  exit 0
fi

missing=0
for tool in "${tools[@]}"; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "tools: missing $tool"
    missing=1
  fi
done

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "tools: FLOW_HOME (${FLOW_HOME:-unset}) does not hold the asap7 platform"
  missing=1
fi

if [ "$missing" -ne 0 ]; then
  exit 1
fi
echo "tools: ${#tools[@]} found, asap7 platform in $FLOW_HOME"
