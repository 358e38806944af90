# Copy of a netlist with a broken scan chain, for the flush's failure run.
# Scan inputs (SCD pins) are counted from 1 in file order. mode=swap exchanges the nets of
# scan inputs first and second, mode=cut ties scan input first low.
# Usage: awk -v mode=swap -v first=N -v second=M -f break_chain.awk NETLIST NETLIST > COPY

FNR == NR {
  if ($0 ~ /\.SCD\(/) {
    count++
    net = $0
    sub(/.*\.SCD\(/, "", net)
    sub(/\)[^)]*$/, "", net)
    if (count == first) {
      first_net = net
    }
    if (count == second) {
      second_net = net
    }
  }
  next
}

FNR == 1 {
  if (first_net == "" || (mode == "swap" && second_net == "")) {
    print "break_chain: no scan input " first " or " second > "/dev/stderr"
    exit 1
  }
  print "// broken copy made by tests/scan_flush/break_chain.awk, mode " mode
  count = 0
}

/\.SCD\(/ {
  count++
  if (count == first) {
    replacement = mode == "cut" ? "1'b0" : second_net
  } else if (count == second && mode == "swap") {
    replacement = first_net
  } else {
    replacement = ""
  }
  if (replacement != "") {
    prefix = $0
    sub(/\.SCD\(.*/, "", prefix)
    suffix = $0
    sub(/.*\.SCD\(/, "", suffix)
    sub(/^.*\)/, ")", suffix)
    $0 = prefix ".SCD(" replacement suffix
    changed++
  }
}

{
  print
}

END {
  if (NR > 0 && changed != (mode == "cut" ? 1 : 2)) {
    print "break_chain: changed " changed + 0 " scan inputs" > "/dev/stderr"
    exit 1
  }
}
