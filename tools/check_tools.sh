#!/usr/bin/env bash
# The programs that the flow needs; a missing one fails
status=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing: $tool"
    status=1
  fi
done
exit $status
