#!/bin/bash
set -u

name=$1
table=murphi/runs.tsv
out=${MODEL_DIR:-build/model}
limit=${MODEL_TIME_LIMIT:-300}

lookup() {
  awk -F'\t' -v key="$1" -v field="$2" '!/^#/ && $1 == key { print $field; found = 1 } END { exit !found }' "$table"
}

if ! command -v rumur > /dev/null; then
  echo "$name: FAIL, rumur is not installed (apt-get install rumur)"
  exit 1
fi
if ! model=$(lookup "$name" 2); then
  echo "$name: FAIL, no such run in $table"
  exit 1
fi
base=$(lookup "$name" 3)
expect=$(lookup "$name" 4)
edit=$(lookup "$name" 5)
mkdir -p "$out"

# Configuration edits of the base run come first, then this run's own.
cp "murphi/$model" "$out/$name.m"
if [ "$base" != "-" ] && [ "$(lookup "$base" 5)" != "-" ]; then
  sed -i -e "$(lookup "$base" 5)" "$out/$name.m"
fi
if [ "$edit" != "-" ]; then
  cp "$out/$name.m" "$out/$name.before.m"
  sed -i -e "$edit" "$out/$name.m"
  if cmp -s "$out/$name.m" "$out/$name.before.m"; then
    echo "$name: FAIL, the edit changed nothing"
    exit 1
  fi
  rm -f "$out/$name.before.m"
fi

# A fault runs on one thread so that the first error found is always the same one.
if [ "$expect" = pass ]; then threads=2; else threads=1; fi
if grep -q '^rule "idle"' "$out/$name.m"; then deadlock=stuttering; else deadlock=stuck; fi

if ! rumur --threads $threads --deadlock-detection $deadlock --pack-state off --colour off \
       --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
  echo "$name: FAIL, rumur could not read the model (see $out/$name.rumur.log)"
  exit 1
fi
if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
  echo "$name: FAIL, the verifier did not compile (see $out/$name.cc.log)"
  exit 1
fi

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)
found=$(sed -n '/error trace for the error:/{n;n;s/^[[:space:]]*//;p;q}' "$out/$name.log")

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no verdict within $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, ${found:-no verdict} (see $out/$name.log)"
  exit 1
fi
if [ -n "$found" ] && [[ "$found" == *"$expect"* ]]; then
  echo "$name: fails as expected, $found, $states states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected '$expect' but got '${found:-no error}' (see $out/$name.log)"
exit 1
