#!/bin/bash
# Usage: stage.sh BUILD NAME [--after STAGE...] [--in FILE...] [--var NAME=VALUE...]
#          [--out FILE...] -- MAKE_COMMAND...
#
# The stamp BUILD/stamps/NAME holds the content hash of every input file, the
# variables, the stamps of the stages before it, the stage's recipe as make
# expands it and, after a good run, the hash of every output (named from
# BUILD). The command runs only when one of these differs, so file dates
# play no part.
set -u -o pipefail

build=$1
name=$2
shift 2
stamps=$build/stamps
stamp=$stamps/$name

after=()
inputs=()
variables=()
outputs=()
list=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  case $1 in
    --after|--in|--var|--out) list=${1#--} ;;
    *)
      case $list in
        after) after+=("$1") ;;
        in) inputs+=("$1") ;;
        var) variables+=("$1") ;;
        out) outputs+=("$1") ;;
        *) echo "$name: argument $1 before any list" >&2; exit 2 ;;
      esac
      ;;
  esac
  shift
done
shift
if [ $# -eq 0 ]; then
  echo "$name: no command" >&2
  exit 2
fi

# make -n, -t and -q run this script as well, since its line calls make. Such
# a dry run only says what would run and leaves the stamps as they are.
dry=0
flags=${MAKEFLAGS:-}
case ${flags%% *} in
  -*) ;;
  *[ntq]*) dry=1 ;;
esac

hash() {
  sha256sum < "$1" | cut -c1-64
}

mkdir -p "$stamps"
rm -f "$stamps/$name.dry"

# upstream stages
reason=""
for stage in "${after[@]}"; do
  if [ -f "$stamps/$stage.dry" ] || [ ! -f "$stamps/$stage" ]; then
    if [ $dry -eq 0 ]; then
      echo "$name: $stage has no stamp" >&2
      exit 1
    fi
    reason="$stage runs first"
  fi
done

# The recipe is listed with the checkout and build folders replaced, so
# that every checkout of the same tree gives the same text.
manifest() {
  local item
  for item in "${variables[@]}"; do
    echo "var $item"
  done
  for item in "${inputs[@]}"; do
    if [ ! -f "$item" ]; then
      echo "$name: missing input $item" >&2
      return 1
    fi
    echo "in $(hash "$item") $item"
  done
  for item in "${after[@]}"; do
    if [ -f "$stamps/$item" ]; then
      echo "after $(hash "$stamps/$item") $item"
    fi
  done
  local recipe
  recipe=$("$@" -n | sed -e "s|$(realpath -ms "$build")|BUILD|g" -e "s|$(pwd -P)/||g" -e "s|$build|BUILD|g") || return 1
  echo "recipe $(sha256sum <<< "$recipe" | cut -c1-64)"
}
current=$(manifest "$@") || exit 1

# Lines that differ are named by their file, variable or stage.
changes() {
  comm -3 <(sort <<< "$1") <(sort <<< "$2") \
    | awk '{ if ($1 == "var") { split($2, part, "="); print part[1] } else if ($1 == "recipe") print "recipe"; else print $NF }' \
    | sort -u | paste -sd ' '
}

if [ -z "$reason" ]; then
  if [ ! -f "$stamp" ]; then
    reason="no stamp"
  else
    recorded=$(grep -v '^out ' "$stamp")
    if [ "$recorded" != "$current" ]; then
      reason="changed $(changes "$recorded" "$current")"
    fi
  fi
fi
if [ -z "$reason" ]; then
  for file in "${outputs[@]}"; do
    sum=$(awk -v file="$file" '$1 == "out" && $3 == file { print $2 }' "$stamp")
    if [ ! -f "$build/$file" ]; then
      reason="$file missing"
      break
    elif [ "$(hash "$build/$file")" != "$sum" ]; then
      reason="$file changed"
      break
    fi
  done
fi

if [ -z "$reason" ]; then
  echo "$name: inputs unchanged, reused"
  exit 0
fi

if [ $dry -eq 1 ]; then
  echo "$name: would run ($reason)"
  echo "$reason" > "$stamps/$name.dry"
  exec "$@"
fi

# run
# The old stamp and outputs go first, so that a failed run is never taken
# for a good one.
echo "$name: $reason, running"
rm -f "$stamp"
for file in "${outputs[@]}"; do
  rm -f "$build/$file"
done
"$@" || exit $?

for file in "${outputs[@]}"; do
  if [ ! -f "$build/$file" ]; then
    echo "$name: no $file after the run" >&2
    exit 1
  fi
  current+=$'\n'"out $(hash "$build/$file") $file"
done
echo "$current" > "$stamp.new"
mv "$stamp.new" "$stamp"
