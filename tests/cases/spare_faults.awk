function cut(line, text,    at) {
  at = index(line, text)
  if (at) {
    line = substr(line, 1, at - 1) substr(line, at + length(text))
    cut_count++
  }
  return line
}

/^COMPONENTS/ { components = 1 }
/^END COMPONENTS/ { components = 0 }
components && $1 == "-" && $2 ~ /^spare_/ {
  if (flop == "" && $3 ~ /^SDFH/) flop = $2
  if (gate == "" && $3 ~ /^NAND2/) gate = $2
}

/^NETS/ { nets = 1; print; next }
/^END NETS/ { nets = 0 }
nets && $1 == "-" { statement = "" }
nets {
  if (flop != "") $0 = cut($0, " ( " flop " CLK )")
  if (gate != "") $0 = cut($0, " ( " gate " A )")
  statement = statement $0 "\n"
  if ($0 !~ /;$/) next
  if (!moved && statement ~ /\+ USE CLOCK/ && statement !~ /spare_/) {
    sub(/^ *- [^ ]+/, "& ( " flop " CLK )", statement)
    moved = 1
  }
  printf "%s", statement
  statement = ""
  next
}
{ print }
END { if (flop == "" || gate == "" || cut_count != 2 || !moved) exit 1 }
