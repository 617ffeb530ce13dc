#!/bin/bash
# both levels to gds, the sign-off command at each, then the project's own scripts; every step runs, and the
# run fails at the end if any step failed
set -uo pipefail
cd "$(dirname "$0")/.."

failed=()
step() {
  echo "== $*"
  "$@" || failed+=("$*")
}

step make LEVEL=sched_channel route-chunks
step make LEVEL=sched_channel final
step make LEVEL=sched_channel eco
step make LEVEL=sched_channel abstract ABSTRACT_SOURCE=6_final FLOW_VARIANT=eco
step signoff run signoff/sched_channel.toml
step make LEVEL=bafoussam_sched final
step make LEVEL=bafoussam_sched eco
step make LEVEL=bafoussam_sched abstract ABSTRACT_SOURCE=6_final FLOW_VARIANT=eco
step signoff run signoff/bafoussam_sched.toml
step make signoff-scripts

if [ ${#failed[@]} -gt 0 ]; then
  printf 'signoff: failed: %s\n' "${failed[@]}"
  exit 1
fi
echo "signoff: every step passed"
