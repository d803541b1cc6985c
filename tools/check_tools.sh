#!/usr/bin/env bash
# Fails unless every tool the build calls is installed; prints their versions.
set -u
status=0
for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad yosys python3; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1
echo "gatesyn: $(gatesyn --version 2>&1 | head -1)"
echo "laypnr: $(laypnr -version 2>&1 | head -1)"
echo "poppy: $(poppy --version 2>&1 | head -1)"
echo "eqcheck: $(eqcheck --version 2>&1 | head -1)"
echo "signoff: $(signoff --version 2>&1 | head -1)"
echo "verilator: $(verilator --version 2>&1 | head -1)"
