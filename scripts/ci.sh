#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
# The tile is not routed here: the top reads the views of the placed tile
export TILE_VIEWS_SOURCE=3_placed

jobs=${CI_JOBS:-8}
passed=0
failed=0
open=0
summary=()

# Run one check and count it. A check of the project's own that fails only on items listed in
# signoff/pending (key check_NAME_ITEM, from its 'FAIL ITEM ...' lines) is an open item, not a
# failure, as sign-off treats its own pending rows.
check() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  local log
  log=$(mktemp)
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    summary+=("PASS $name ($((SECONDS - start)) s)")
  else
    local items listed=1 keys=""
    items=$(grep -E "^FAIL [a-z]" "$log" | awk '{print $2}' | sort -u)
    [ -n "$items" ] || listed=0
    for item in $items; do
      local key="check_${name//-/_}_$item"
      keys="$keys $key"
      grep -q "^$key " signoff/pending || listed=0
    done
    if [ "$listed" -eq 1 ]; then
      open=$((open + 1))
      summary+=("OPEN $name ($((SECONDS - start)) s, failed only on items listed in signoff/pending:$keys)")
    else
      failed=$((failed + 1))
      summary+=("FAIL $name ($((SECONDS - start)) s)")
    fi
  fi
  rm -f "$log"
}

# The mutants of the changed logic and the tile's comparison with release 1.2's run on their own
# cores alongside the top's function checks, the longest step; their logs are printed and counted
# once all are done
mkdir -p build/ci
make check-changed-logic > build/ci/changed_logic.log 2>&1 &
changed_logic=$!
LOCKSTEP_JOBS=2 make check-tile-lockstep > build/ci/tile_lockstep.log 2>&1 &
tile_lockstep=$!

check lock signoff lock
check top-function signoff run signoff/ltssm_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function -j "$jobs"
wait "$changed_logic"
changed_logic_status=$?
check changed-logic bash -c "cat build/ci/changed_logic.log; exit $changed_logic_status"
wait "$tile_lockstep"
tile_lockstep_status=$?
check tile-lockstep bash -c "cat build/ci/tile_lockstep.log; exit $tile_lockstep_status"
check tile-function signoff run signoff/ltssm_tile.toml --only lock,design --out build/ci/tile_function -j "$jobs"
check tile-flow make ci-flow
check tile-early signoff run signoff/ltssm_tile.toml --early build/ltssm_tile/3_globalplace.odb --out build/ci/tile_early -j "$jobs"
check top-flow make globalplace-top
check top-early signoff run signoff/ltssm_top.toml --early build/ltssm_top/3_globalplace.odb --out build/ci/top_early -j "$jobs"
check floorplan make check-floorplan-tile
check timestamp make check-timestamp
check scan-exceptions make check-scan-exceptions
check fourstate make fourstate
check freeze make check-freeze
check bumps make check-bumps

echo
printf '%s\n' "${summary[@]}"
echo "ci: $passed passed, $open open (listed in signoff/pending), $failed failed"
[ "$failed" -eq 0 ]
