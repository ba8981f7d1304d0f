# Timing model made optimistic: fec_valid 20 ps early, est_train_valid 20 ps late

/^ *pin\(/ {
  pin = $0
  gsub(/^ *pin\("?|"?\) *\{.*$/, "", pin)
}

/^ *cell_(rise|fall)\(/ {
  table = 1
  print
  next
}

table && /}/ { table = 0 }

# Move every delay of the two pins' clock-to-output tables
table && (pin == "fec_valid" || pin == "est_train_valid") {
  shift = pin == "fec_valid" ? -20 : 20
  rest = $0
  line = ""
  while (match(rest, /[0-9]+(\.[0-9]+)?/)) {
    line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + shift)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
}

{ print }
