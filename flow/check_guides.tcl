# Before a detailed route from kept guides: every signal net with two pins or
# more must have a route guide, or the router leaves it without wires and the
# stage fails only after the whole route (release run of 4763bff, 44 nets).
proc iosm_check_guides {block stage} {
  set missing {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    error "$stage: [llength $missing] nets have no route guide, first [lrange $missing 0 4]"
  }
  puts "$stage: every signal net has a route guide"
}
