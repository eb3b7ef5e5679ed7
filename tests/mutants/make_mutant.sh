#!/bin/sh
set -e
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 PATCH FOLDER [RTL FOLDER]" >&2
  exit 2
fi
rm -rf "$2/rtl"
mkdir -p "$2"
cp -r "${3:-rtl}" "$2/rtl"
patch --batch --quiet -p1 -d "$2" < "$1"
