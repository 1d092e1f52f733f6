#!/bin/sh
# usage: formal/run.sh [-s CONSTANT=VALUE]... MODEL [FAULT EXPECTED_MESSAGE]
set -eu

settings=
while getopts s: option; do
  case $option in
    s) settings="$settings $OPTARG" ;;
    *) echo "MODEL FAIL: unknown option"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))

model=$1
fault=${2:-0}
expect=${3:-}
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_LIMIT:-300}

name=$model
for setting in $settings; do
  name=${name}_$(echo "${setting%%=*}" | tr 'A-Z' 'a-z')
done
if [ "$fault" != 0 ]; then
  name=${name}_fault$fault
  if [ -z "$expect" ]; then
    echo "MODEL FAIL $name: no expected message given"
    exit 1
  fi
fi
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
  echo "MODEL FAIL $name: rumur is not installed (make model-tools)"
  exit 1
fi

sed "s/^  FAULT: 0;/  FAULT: $fault;/" "formal/$model.m" > "$build/$name.m"
grep -q "^  FAULT: $fault;" "$build/$name.m"
for setting in $settings; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$build/$name.m"
  if ! grep -q "^  $constant: $value;" "$build/$name.m"; then
    echo "MODEL FAIL $name: no constant $constant in formal/$model.m"
    exit 1
  fi
done
rumur --quiet --threads "$threads" --output "$build/$name.c" "$build/$name.m"
${CC:-cc} -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1 | cut -d ' ' -f 1)

# the verifier exits 1 on a violation; timeout gives 124
if [ "$status" = 124 ]; then
  echo "MODEL FAIL $name: not finished in $limit s"
  exit 1
fi

if [ "$fault" = 0 ]; then
  if [ "$status" = 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "MODEL PASS $name: $states states in $seconds s"
    exit 0
  fi
  found=$(grep -A 2 'error trace for' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  echo "MODEL FAIL $name: ${found:-verifier exit $status}"
  exit 1
fi

if [ "$status" != 0 ] && grep -A 2 'error trace for' "$build/$name.log" | grep -qF "$expect"; then
  echo "MODEL PASS $name: fails as planted ($expect) after $states states in $seconds s"
  exit 0
fi
echo "MODEL FAIL $name: planted fault not found as '$expect'"
exit 1
