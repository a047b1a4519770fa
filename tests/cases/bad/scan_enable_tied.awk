# Tie the scan enable of the first scan flop in the netlist low
!done && /^ *SDFHx[0-9]_ASAP7_75t_R / { inside = 1 }
inside && !done && /\.SE\(/ {
  sub(/\.SE\([^)]*\)/, ".SE(1'b0)")
  done = 1
}
{ print }
