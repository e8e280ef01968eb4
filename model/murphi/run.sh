#!/usr/bin/env bash
# Murphi models of the swap handshake and the frame drain

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/murphi"
limit=300
passed=0
failed=0

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (apt-get install rumur gcc coreutils)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$work"

# Generate, compile and run one model, which must pass or fail with the given message
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local base="$work/$name"
  local started rc seconds states

  echo "model: $name: generating"
  if ! rumur "$@" "$model" -o "$base.c" > "$base.rumur.log" 2>&1; then
    echo "model: $name: FAIL, rumur stopped, see $base.rumur.log"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.cc.log" 2>&1; then
    echo "model: $name: FAIL, compile stopped, see $base.cc.log"
    failed=$((failed + 1))
    return
  fi

  echo "model: $name: checking"
  started=$(date +%s)
  timeout "$limit" "$base" > "$base.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - started ))
  states=$(grep -oE '[0-9]+ states' "$base.log" | tail -1)

  if [ "$rc" -eq 124 ]; then
    echo "model: $name: FAIL, no result within $limit s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ "$rc" -eq 0 ] && grep -q 'No error found' "$base.log"; then
      echo "model: $name: pass, $states (${seconds} s)"
      passed=$((passed + 1))
    else
      echo "model: $name: FAIL, see $base.log"
      grep -E 'failed|violated|deadlock|not hit' "$base.log" | head -5 | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  else
    if [ "$rc" -ne 0 ] && grep -qF "$expect" "$base.log"; then
      echo "model: $name: fails as expected ($expect), $states (${seconds} s)"
      passed=$((passed + 1))
    else
      echo "model: $name: FAIL, expected \"$expect\", see $base.log"
      failed=$((failed + 1))
    fi
  fi
}

# Check a copy of a model with constants replaced, each given as NAME=VALUE
check_variant() {
  local name=$1 source=$2 expect=$3 settings=$4
  shift 4
  local target="$work/$name.m"
  local setting constant value

  cp "$source" "$target"
  for setting in $settings; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$target"; then
      echo "model: $name: FAIL, constant $constant not found in $source"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$target"
  done
  check "$name" "$target" "$expect" "$@"
}

handshake="$here/swap_handshake.m"
drain="$here/frame_drain.m"

# Check both models as written
check swap_handshake "$handshake" pass
check frame_drain "$drain" pass

# Prove progress on the handshake without frames, because rumur's liveness pass is slow
check_variant swap_handshake_progress "$handshake" pass \
  "FRAMES_IN_FLIGHT=0 PROGRESS_CHECK=true"

# Break one rule at a time, or check the first wording of the specification.
# Each model must then fail for the stated reason. One thread keeps the
# search breadth-first, so the shortest trace and its message come out
# every time.
check_variant swap_handshake_no_hold "$handshake" \
  "swap acknowledged without exactly one sequence" \
  "FRAMES_IN_FLIGHT=0 HOLD_FOR_EARLIER_ACK=false" --threads 1

check_variant swap_handshake_short_fabric_reset "$handshake" \
  "liveness property" \
  "FRAMES_IN_FLIGHT=0 PROGRESS_CHECK=true FABRIC_RESET_SEEN=false" \
  --deadlock-detection off --threads 1

check_variant swap_handshake_reset_end "$handshake" \
  "request raised after the reset answered as stale" \
  "FRAMES_IN_FLIGHT=0 RESET_ENDS_AT_READY=false" --threads 1

check_variant swap_handshake_pending_swap "$handshake" \
  "swap pending at a fabric reset acknowledged without an error" \
  "FRAMES_IN_FLIGHT=0 PENDING_SWAP_ALWAYS_FAILS=true" --threads 1

check_variant swap_handshake_short_drain "$handshake" \
  "frames accepted before the swap write still in the pipeline at the check" \
  "DRAIN_EDGES=2" --threads 1

check_variant frame_drain_ready_high "$drain" \
  "frame accepted while the ingest is held in reset" \
  "READY_RESETS_LOW=false" --threads 1

check_variant frame_drain_same_edge "$drain" \
  "frame written on the edge the request rises" \
  "WRITTEN_BEFORE_REQUEST=true" --threads 1

check_variant frame_drain_short_drain "$drain" \
  "frame accepted before the swap write not written when the request rises" \
  "DRAIN_EDGES=2" --threads 1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
