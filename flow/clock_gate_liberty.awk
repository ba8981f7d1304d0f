# Clock-gate arc mend of a SEQ library

# Drop the condition of each clock gate's falling arc from CLK to GCLK
# OpenSTA lets that condition disable the arc's default timing, so a gate whose SE or ENA is held at 1
# passes no rising edge and leaves the registers behind it untimed. Sign-off mends its copy alike.
previous ~ /timing_type : combinational_fall;/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {
  mended++
  print ""
  previous = $0
  next
}

{
  print
  previous = $0
}

END {
  if (mended == 0) {
    print "clock_gate_liberty: no clock-gate arc to mend in " FILENAME > "/dev/stderr"
    exit 1
  }
}
