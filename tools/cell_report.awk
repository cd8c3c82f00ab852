# Cells per unit from a gatesyn cell usage report: awk -f tools/cell_report.awk LEVEL cells.txt

BEGIN {
  level = ARGV[1]
  ARGV[1] = ""
}

/^=== design hierarchy ===/ {
  module = ""
  next
}

/^=== .* ===$/ {
  module = $2
  next
}

# A kept submodule is listed with no area
module != "" && NF == 3 && $2 == "-" && $3 != "ports" && $3 != "submodules" {
  children[module] = children[module] " " $3
  child_count[module, $3] = $1
  next
}

module != "" && NF == 3 && $3 ~ /^(sg13g2_|RM_)/ {
  cells[module] += $1
  if ($3 ~ /^sg13g2_(dfr|sdf|dlh|dll)/) {
    registers[module] += $1
  }
  if ($3 ~ /^RM_/) {
    macros[module] += $1
  }
}

function visit(name, copies,    list, count, i, unit) {
  unit = name
  sub(/__[0-9a-f]+$/, "", unit)
  sub(/\$[0-9]+$/, "", unit)
  unit_instances[unit] += copies
  unit_cells[unit] += copies * cells[name]
  unit_registers[unit] += copies * registers[name]
  unit_macros[unit] += copies * macros[name]
  count = split(children[name], list, " ")
  for (i = 1; i <= count; i++) {
    visit(list[i], copies * child_count[name, list[i]])
  }
}

END {
  visit(level, 1)
  printf "%-10s %-22s %9s %9s %9s %7s\n", "level", "unit", "instances", "cells", "registers", "macros"
  order = "sort -k4,4nr"
  for (unit in unit_cells) {
    printf "%-10s %-22s %9d %9d %9d %7d\n", level, unit, unit_instances[unit], unit_cells[unit], unit_registers[unit], unit_macros[unit] | order
    total += unit_cells[unit]
    total_registers += unit_registers[unit]
    total_macros += unit_macros[unit]
  }
  close(order)
  printf "%-10s %-22s %9s %9d %9d %7d\n", level, "all", "", total, total_registers, total_macros
}
