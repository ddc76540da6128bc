#!/bin/sh
# ====================================================================
# run_case.sh    rerun a model with one rule switched off
# ====================================================================
# usage: run_case.sh MODEL.m SWITCH "expected error" OUTPUT_DIR [CONST=VALUE ...]
set -eu

model=$1
switch=$2
expect=$3
out=$4
shift 4
name=$(basename "$model" .m)_$switch
cflags=${MODEL_CFLAGS:--O2 -mcx16}
threads=1

mkdir -p "$out"
sed "s/^\( *$switch *\): true;/\1: false;/" "$model" > "$out/$name.m"
if cmp -s "$model" "$out/$name.m"; then
  echo "$name: switch not found in $model"
  exit 1
fi

# sizes the case needs beyond the checked ones
for setting in "$@"; do
  constant=${setting%%=*}
  if ! grep -q "^ *$constant *: [0-9]*;" "$out/$name.m"; then
    echo "$name: constant $constant not found in $model"
    exit 1
  fi
  sed -i "s/^\( *$constant *\): [0-9]*;/\1: ${setting#*=};/" "$out/$name.m"
done

rumur --deadlock-detection stuck --threads "$threads" --output "$out/$name.c" "$out/$name.m"
cc $cflags -o "$out/$name" "$out/$name.c" -lpthread
timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || true

# The case passes only when the model stops on the error it was written for.
if grep -q "$expect" "$out/$name.log"; then
  echo "$name: reproduced ($expect)"
else
  echo "$name: expected error not reported"
  tail -20 "$out/$name.log"
  exit 1
fi
