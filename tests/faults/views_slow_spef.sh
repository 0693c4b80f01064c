#!/bin/bash
# deliberate test bug: the views folder's slow SPEF is replaced by the fast
# one, which the view check must refuse.
set -euo pipefail
views=${1:-build/echo_canceller/views}
cp --remove-destination "$views/echo_canceller_fast.spef" "$views/echo_canceller_slow.spef"
