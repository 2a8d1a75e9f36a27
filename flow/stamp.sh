#!/bin/sh
set -e
stamp=$1
settings=$2
shift 2
{
  printf '%s\n' "$settings"
  sha256sum "$@"
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
