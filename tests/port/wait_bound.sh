#!/usr/bin/env bash
# Lookup wait bound stated by the interface, printed as a number of cycles
# usage: tests/port/wait_bound.sh INTERFACE_RST

set -u

file=${1:?interface file}
if [ ! -r "$file" ]; then
    echo "FAIL  no interface at $file" >&2
    exit 1
fi

# The sentence can wrap anywhere, so we join the lines first
found=$(tr -s ' \n\t' '   ' < "$file" |
    grep -o 'A lookup that meets a bank conflict has its result at most [^ ]* cycles after its transfer\.' |
    sed 's/.* at most \([^ ]*\) cycles .*/\1/' | sort -u)

if [ -z "$found" ]; then
    echo "FAIL  $file states no lookup wait bound (A lookup that meets a bank conflict has its result at most N cycles after its transfer.)" >&2
    exit 1
fi
if [ "$(echo "$found" | wc -l)" -ne 1 ]; then
    echo "FAIL  $file states more than one lookup wait bound: $(echo $found)" >&2
    exit 1
fi
if ! [[ $found =~ ^[1-9][0-9]*$ ]]; then
    echo "FAIL  lookup wait bound '$found' in $file is not a number of cycles" >&2
    exit 1
fi
echo "$found"
