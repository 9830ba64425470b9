# laypnr settings of release 1.2's functional ECO stages, sourced by flow/lib/setup.tcl

# The router takes two inputs of one gate that carry the same signal as
# switching together, which sign-off's delay calculation does not (an o21ai_1
# in the descrambler read 27 ps slower for it), so every input is timed alone.
set_joint_inputs 0

# Hold repair pads only the ends under the margin, as in the release's stages
# (tools/pnr_hooks.tcl). Setup repair keeps its whole set of moves: the ECO's
# timing stage marks every cell of the released layout dont_touch, so only the
# cells of the changed cones are sized or buffered.
rename repair_timing laypnr_repair_timing
proc repair_timing {args} {
  if {"-hold" in $args && "-hold_missed_only" ni $args} {
    lappend args -hold_missed_only
  }
  uplevel 1 [list laypnr_repair_timing {*}$args]
}
