#!/bin/sh
set -e
if [ $# -ne 2 ]; then
  echo "usage: $0 PATCH FOLDER" >&2
  exit 2
fi
rm -rf "$2/rtl"
mkdir -p "$2"
cp -r rtl "$2/rtl"
patch --batch --quiet -p1 -d "$2" < "$1"
