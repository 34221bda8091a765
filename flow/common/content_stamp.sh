#!/bin/bash
set -euo pipefail
stamp=$1
shift
sums=$(sha256sum -- "$@")

# The stamp is rewritten only when a sum changed, so make reruns a stage on
# new content and never on a new date.
if [[ ! -f $stamp ]] || [[ "$(cat -- "$stamp")" != "$sums" ]]; then
    printf '%s\n' "$sums" > "$stamp"
fi
