# registers inside a partition leave the mean clock arrival
if {[info commands ::clock_arrival::all_latencies] eq ""} {
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
}
proc ::clock_arrival::latencies {{skip {}}} {
  set found [::clock_arrival::all_latencies $skip]
  dict for {clock pins} $found {
    dict for {pin corners} $pins {
      if {[regexp {^u_part[0-3]/} [sta::get_full_name $pin]]} {
        dict unset found $clock $pin
      }
    }
  }
  return $found
}
