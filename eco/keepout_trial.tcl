# Trial placement of the release 1.1 patch clear of the release route's wires (review finding E5)
# Runs eco/patch.tcl unchanged, with every detailed_placement of the patch given hard placement
# blockages over the free sites that eco/keepout.py lists, taken away again after legalization.
# It tests whether new cells kept out from under the existing wires leave the copied logic's
# timing; the flow itself does not use it.
rename detailed_placement keepout_detailed_placement
proc detailed_placement {args} {
  set blockages {}
  set channel [open $::env(ECO_KEEPOUT)]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 4} {
      lappend blockages [odb::dbBlockage_create $::block {*}$line]
    }
  }
  close $channel
  if {![llength $blockages]} {
    error "keepout_trial: no keep-out rectangle in $::env(ECO_KEEPOUT)"
  }
  puts "keepout_trial: [llength $blockages] keep-out rectangles"
  keepout_detailed_placement {*}$args
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
source eco/patch.tcl
