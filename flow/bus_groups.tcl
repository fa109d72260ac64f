# Pin groups by bus

# Keep the pins of each bus together and in order.
set buses {}
foreach port [get_ports *\[*\]] {
  regsub {\[[0-9]+\]$} [get_name $port] {} bus
  dict lappend buses $bus [get_name $port]
}
dict for {bus names} $buses {
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary $names]
}
