#!/usr/bin/env bash
# Lookup wait bound stated by the interface for a number of hazard banks
# usage: tests/port/wait_bound.sh INTERFACE_RST BANKS

set -u

file=${1:?interface file}
banks=${2:?hazard banks}
if [ ! -r "$file" ]; then
    echo "FAIL  no interface at $file" >&2
    exit 1
fi

# The sentence can wrap anywhere, so we join the lines first
sentence='A lookup that meets a bank conflict has its result at most [^ ]* cycles after its transfer with eight hazard banks, and at most [^ ]* cycles with six or seven\.'
found=$(tr -s ' \n\t' '   ' < "$file" | grep -o "$sentence" | sort -u)

if [ -z "$found" ]; then
    echo "FAIL  $file states no lookup wait bound (A lookup that meets a bank conflict has its result at most N cycles after its transfer with eight hazard banks, and at most M cycles with six or seven.)" >&2
    exit 1
fi
if [ "$(echo "$found" | wc -l)" -ne 1 ]; then
    echo "FAIL  $file states more than one lookup wait bound: $found" >&2
    exit 1
fi
case $banks in
    8) bound=$(echo "$found" | sed 's/.* has its result at most \([^ ]*\) cycles after .*/\1/') ;;
    6|7) bound=$(echo "$found" | sed 's/.*, and at most \([^ ]*\) cycles with six .*/\1/') ;;
    *) echo "FAIL  the interface states no lookup wait bound for $banks hazard banks" >&2; exit 1 ;;
esac
if ! [[ $bound =~ ^[1-9][0-9]*$ ]]; then
    echo "FAIL  lookup wait bound '$bound' for $banks banks in $file is not a number of cycles" >&2
    exit 1
fi
echo "$bound"
