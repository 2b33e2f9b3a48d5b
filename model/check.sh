#!/bin/bash
# Protocol model check

set -u
name=$1
source=$2
shift 2
out=${MODEL_DIR:-build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

# set the constants of this run
cp "$source" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : " "$out/$name.m"; then
    echo "$name: $source has no constant $constant"
    exit 2
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$out/$name.m"
done
echo "$name: $source $*"

# generate and compile the verifier
rumur --threads "$threads" --output "$out/$name.c" "$out/$name.m" || exit 2
${CC:-cc} -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 2

# check, printing every millionth state
echo "$name: checking with $threads threads"
start=$(date +%s)
"$out/$name" 2>&1 | tee "$out/$name.log" \
  | awk '/states explored/ && $3 % 1000000 == 0 { sub(/,$/, "", $7); print "'"$name"': " $3 " states, " $7; fflush() }'
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# report
sed -n '/error trace for the error/{n;n;p}' "$out/$name.log" | head -1 | sed "s/^[[:space:]]*/$name: error: /"
grep 'not hit' "$out/$name.log" | sed "s/^[[:space:]]*/$name: /"
explored=$(sed -En 's/^[[:space:]]*([0-9]+) states, .*/\1 states/p' "$out/$name.log")
if [ "$status" -eq 0 ]; then
  echo "$name: PASS, $explored ($seconds s)"
else
  echo "$name: FAIL, $explored ($seconds s), trace in $out/$name.log"
fi
exit "$status"
