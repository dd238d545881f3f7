# Nets of named pins
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set channel [open $::env(ROUTE_PINS)]
foreach pin [split [string trim [read $channel]] "\n"] {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 $slash-1]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin $slash+1 end]]] eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "pin_nets: FAIL no net on pin $pin"
    exit 1
  }
  puts "pin_nets: net [[$iterm getNet] getName] on $pin"
}
close $channel
