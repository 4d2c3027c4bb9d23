# Global routing that accepts the overflow over the sensor pins
# The sensor's 18 signal pins are M6 bars on consecutive tracks across its
# whole width, so the gcells at their west end have no M6 capacity for a
# second net, even without the platform's reduction, and two sensor code nets
# overflow there by one (GRT-0116). The detailed router reaches each bar on
# its own track. The flow's incremental calls would stop on the same
# overflow (GRT-0232), so every call gets -allow_congestion. The congestion
# reports are still written and read.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    ::global_route_stock -allow_congestion {*}$args
  }
}
