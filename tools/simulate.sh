#!/bin/bash
# Run one simulation from a file list
files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" "$@"
