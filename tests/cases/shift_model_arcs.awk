/^ *timing\(\) *\{/ { kind = "" }
/^ *timing_type *:/ { kind = $3; sub(/;$/, "", kind) }
/^ *(cell_rise|cell_fall|rise_constraint|fall_constraint) *\(/ { table = kind ~ /^(setup_rising|hold_rising|rising_edge)$/ }
table && /values *\(/ {
  count = split($0, parts, "\"")
  line = parts[1]
  for (i = 2; i <= count; i++) {
    if (i % 2 == 0) {
      values = split(parts[i], numbers, ",")
      parts[i] = ""
      for (j = 1; j <= values; j++) parts[i] = parts[i] (j > 1 ? "," : "") sprintf("%.4f", numbers[j] + shift)
      shifted++
    }
    line = line "\"" parts[i]
  }
  print line
  next
}
/\}/ { table = 0 }
{ print }
END { if (!shifted) exit 1 }
