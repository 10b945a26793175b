#!/usr/bin/env bash
# MAKE VARIABLE NAMES
# The make files are read as one (Makefile includes mk/*.mk), and a recipe's variables are expanded when it runs,
# so a variable defined in two files takes its last definition everywhere, in recipes written before it too. This
# lists every variable or define given a value in more than one place with '=', ':=', '::=', '?=' or 'define', and
# fails if there is any. Appending ('+=') and target-specific values are left out.
set -euo pipefail
cd "$(dirname "$0")/.."

files=(Makefile mk/*.mk)
for file in "${files[@]}"; do
    [[ -r $file ]] || { echo "error: cannot read $file" >&2; exit 1; }
done

definitions=$(grep -HnE '^(override +)?(export +)?[A-Za-z_][A-Za-z0-9_.-]* *(:=|::=|\?=|=)|^define +[A-Za-z_]' \
    "${files[@]}" | sed -E 's/^([^:]+):([0-9]+):(override +)?(export +)?(define +)?([A-Za-z_][A-Za-z0-9_.-]*).*/\6 \1:\2/')
if [[ -z $definitions ]]; then
    echo "error: no variable definitions found in ${files[*]}" >&2
    exit 1
fi

twice=$(sort <<<"$definitions" | awk '{count[$1]++; where[$1] = where[$1] " " $2} END {for (name in count) if (count[name] > 1) print name ":" where[name]}')
count=$(wc -l <<<"$definitions")
if [[ -n $twice ]]; then
    echo "error: make variables defined more than once:"
    echo "$twice"
    exit 1
fi
echo "make names: $count definitions in ${#files[@]} files, each name defined once"
