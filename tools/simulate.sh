#!/bin/bash
# Four-state simulation of a file list: simulate.sh FILELIST TOP [OPTIONS]
exec poppy sim -f "$1" --top "$2" -nospecify "${@:3}"
