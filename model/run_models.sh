#!/bin/sh
# ============================================================================
# run_models.sh : check the tracker Murphi models with rumur
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
limit=300
threads=2
status=0

command -v rumur >/dev/null 2>&1 || { echo "FAIL rumur not found (apt package rumur)"; exit 1; }
command -v cc >/dev/null 2>&1 || { echo "FAIL cc not found"; exit 1; }
mkdir -p "$out" || exit 1

# With two entries the table is never full while W empties an entry, so the
# update pipeline is also checked with one entry to reach that cycle.
for name in tracker_messages update_pipeline update_pipeline_one_entry; do
  log="$out/$name.log"
  case "$name" in
    update_pipeline_one_entry)
      source="$out/$name.m"
      sed 's/^  ENTRIES  : 2;$/  ENTRIES  : 1;/' "$root/model/murphi/update_pipeline.m" > "$source"
      if ! grep -q '^  ENTRIES  : 1;$' "$source"; then
        echo "FAIL $name: ENTRIES not found in update_pipeline.m"
        status=1
        continue
      fi
      ;;
    *)
      source="$root/model/murphi/$name.m"
      ;;
  esac
  if [ ! -f "$source" ]; then
    echo "FAIL $name: $source missing"
    status=1
    continue
  fi

  # generate and compile
  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
         --output "$out/$name.c" "$source" > "$out/$name.gen.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the verifier"
    cat "$out/$name.gen.log"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
         > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: verifier did not compile"
    cat "$out/$name.cc.log"
    status=1
    continue
  fi

  # check
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
  if [ "$rc" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    status=1
  elif [ "$rc" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL $name: see $log"
    sed -n '/error trace for/,/^Startstate/p' "$log" | head -n 5
    status=1
  else
    echo "PASS $name: ${states:-state count missing}, $seconds s"
  fi
done

exit $status
