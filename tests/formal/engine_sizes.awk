# one line a distinct march_engine size: job name, address bits, data bits, two-port
# (-v address_bits=N gives every size N address bits instead)
/march_engine #\(/ { inside = 1; address = data = ports = "" }

inside && /\.ADDR_BITS/ { address = parameter_value() }
inside && /\.DATA_BITS/ { data = parameter_value() }
inside && /\.TWO_PORT/  { ports = parameter_value() ~ /1$/ ? 1 : 0 }

inside && /\) *u_[a-z0-9_]+ *\(/ {
  inside = 0
  if (address == "" || data == "" || ports == "") {
    printf "error: %s:%d: march_engine without all three parameters\n", FILENAME, FNR > "/dev/stderr"
    failed = 1
    next
  }
  if (address_bits != "") address = address_bits
  name = sprintf("%dx%d_%dp", 2 ^ address, data, ports + 1)
  if (!(name in seen)) {
    seen[name] = 1
    print name, address, data, ports
  }
}

END { exit failed }

function parameter_value(  text) {
  text = $0
  sub(/^[^(]*\( */, "", text)
  sub(/ *\).*$/, "", text)
  return text
}
