/^ *SDFH/ && !done { inside = 1 }
inside && /\.SE\(/ {
  sub(/\.SE\([^)]*\)/, ".SE(1'b0)")
  inside = 0
  done = 1
}
{ print }
END { if (!done) exit 1 }
