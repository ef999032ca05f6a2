#!/bin/sh
# Lint every RTL file with the simulation models, at each legal parser lane count.
set -e
cd "$(dirname "$0")/.."

for lanes in 1 2 3; do
    echo "lint PARSER_LANES=$lanes"
    verilator --lint-only -Wall --top-module dcmp -GPARSER_LANES=$lanes \
        scripts/lint.vlt rtl/*.v rtl/model/*.v
done
