# Release 2.0 route of the post-route repair's delay cells (design review, finding S4)
# make installs this file as eco/route.tcl in 2.0's build folder, where release 1.1's eco/repair.sh
# runs it, and release 1.1's route script beside it as eco/route_1_1.tcl, unchanged.
# Each attempt runs release 1.1's route in a session of its own. On 2.0's layout, that route can
# stop in detailed routing with DRT-1231, a pin without an access point, on a net that the repair
# did not touch (the trials of speed-3, on a scan-enable pin). The next attempt then starts again
# from the repaired database with that net's wires destroyed as well, so that it is routed with the
# delay cells' nets. Any other failure, a pin named twice, or a fourth stop fails the route.
# Roles (ECO_ROUTE_ROLE): drive, the default, or clear, the session that destroys the wires.
set role [expr {[info exists ::env(ECO_ROUTE_ROLE)] ? $::env(ECO_ROUTE_ROLE) : "drive"}]
set input $::env(ECO_ROUTE_INPUT)
set output $::env(ECO_ROUTE_OUTPUT)
set base [file rootname $output]

# Clear: destroy the wires of the nets on the named pins (instance/terminal), one name a line
if {$role eq "clear"} {
  read_db $input
  set block [ord::get_db_block]
  set cleared 0
  foreach name [split [string trim [read [open $::env(ECO_ROUTE_PINS)]]] "\n"] {
    set split [string last / $name]
    set instance_name [string range $name 0 [expr {$split - 1}]]
    set terminal [string range $name [expr {$split + 1}] end]
    set instance [$block findInst $instance_name]
    if {$instance eq "NULL"} {
      set instance [$block findInst [string map {\\ {}} $instance_name]]
    }
    if {$instance eq "NULL"} {
      puts "eco_route_2_0: FAIL no instance $instance_name"
      exit 1
    }
    set iterm [$instance findITerm $terminal]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "eco_route_2_0: FAIL no net on $name"
      exit 1
    }
    set net [$iterm getNet]
    if {[$net isSpecial]} {
      puts "eco_route_2_0: FAIL [$net getName] on $name is a special net"
      exit 1
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    puts "eco_route_2_0: wires of [$net getName] ([llength [$net getITerms]] pins) destroyed for $name"
  }
  puts "eco_route_2_0: $cleared nets cleared"
  write_db $::env(ECO_ROUTE_CLEARED)
  exit 0
}

# Drive: run the route, and after a DRT-1231 stop clear the pin's net and run it again
set openroad [list [info nameofexecutable] -no_init -exit]
set pins_file $base.pins.txt
set pins {}
file delete -force $pins_file $output
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set route_input $input
  if {[llength $pins]} {
    set route_input $base.cleared.odb
    set channel [open $pins_file w]
    puts $channel [join $pins "\n"]
    close $channel
    set log $base.clear_$attempt.log
    set failed [catch {exec env ECO_ROUTE_ROLE=clear ECO_ROUTE_PINS=$pins_file ECO_ROUTE_CLEARED=$route_input \
      {*}$openroad [info script] >& $log}]
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
      if {[string match "eco_route_2_0:*" $line]} {
        puts $line
      }
    }
    close $channel
    if {$failed} {
      puts "eco_route_2_0: FAIL clearing the nets, log in $log"
      exit 1
    }
  }
  set log $base.route_$attempt.log
  puts "eco_route_2_0: attempt $attempt, release 1.1's route from [file tail $route_input], log in $log"
  set failed [catch {exec env ECO_ROUTE_INPUT=$route_input ECO_ROUTE_OUTPUT=$output \
    {*}$openroad [file join [file dirname [info script]] route_1_1.tcl] >& $log}]
  set channel [open $log]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[string match "eco_route:*" $line] || [string match {*\[ERROR*} $line]} {
      puts $line
    }
  }
  if {!$failed && [file exists $output]} {
    puts "eco_route_2_0: routed in attempt $attempt, [llength $pins] nets cleared beside the repair's"
    exit 0
  }
  set stops [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $stops] == 0} {
    puts "eco_route_2_0: FAIL attempt $attempt stopped without DRT-1231"
    exit 1
  }
  foreach {- pin} $stops {
    if {$pin in $pins} {
      puts "eco_route_2_0: FAIL $pin has no access point after its net was cleared"
      exit 1
    }
    puts "eco_route_2_0: attempt $attempt stopped at $pin without an access point"
    lappend pins $pin
  }
}
puts "eco_route_2_0: FAIL no route after $attempts attempts"
exit 1
