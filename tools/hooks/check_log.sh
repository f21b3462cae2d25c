#!/bin/sh
# Fail on constraints that matched nothing in a layout log
log="$1"
echo "check log: $log"
if grep -E "\[WARNING STA-(0349|0363|0366|0471)\]|not found\.|does nothing: one of its lists is empty" "$log"; then
    echo "check log: a constraint matched nothing"
    exit 1
fi
echo "check log: every constraint matched"
