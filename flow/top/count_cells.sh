#!/bin/bash
# ==============================================================================
# count_cells.sh
# Cell count of the synthesized top netlist
# ==============================================================================

netlist=$1
report=$2

# Instances by master, with macros, buffers and ties apart
awk '$0 ~ /^ +[A-Za-z0-9_]+ +[^ ]+ *\($/ && $1 != "module" { print $1 }' "$netlist" \
  | sort | uniq -c | sort -rn > "$report.masters"

total=$(awk '{ s += $1 } END { print s + 0 }' "$report.masters")
macros=$(awk '$2 ~ /^(hpg_tile|fakeram)/ { s += $1 } END { print s + 0 }' "$report.masters")
buffers=$(awk '$2 ~ /^(BUF|TIEHI|TIELO)/ { s += $1 } END { print s + 0 }' "$report.masters")
flops=$(awk '$2 ~ /^(DFF|SDF|DHL|DLL|ASYNC)/ { s += $1 } END { print s + 0 }' "$report.masters")
logic=$((total - macros))

{
  printf "%-28s %8s\n" "Item" "Count"
  printf "%-28s %8d\n" "Macros" "$macros"
  printf "%-28s %8d\n" "Own cells" "$logic"
  printf "%-28s %8d\n" "Own cells without buffers" "$((logic - buffers))"
  printf "%-28s %8d\n" "Flip-flops" "$flops"
  printf "%-28s %8d\n" "Planned own cells" 15000
} | tee "$report"
