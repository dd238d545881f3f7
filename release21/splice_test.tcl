# Spare flop spliced into a chain
source flow/settings.tcl

set database $::env(SPLICE_DB)
set output $::env(SPLICE_OUTPUT)
set chains_in $::env(SPLICE_CHAINS)
set chains_out $::env(SPLICE_CHAINS_OUTPUT)
set cluster [expr {[info exists ::env(SPLICE_CLUSTER)] ? $::env(SPLICE_CLUSTER) : "c61"}]
set after_name [expr {[info exists ::env(SPLICE_AFTER)] ? $::env(SPLICE_AFTER) : "u_regs.u_axil.read_ready_reg"}]
# SPLICE_BAD=1 leaves the scan mux's A1 on the cluster's tie net, which the chain checks must refuse
set bad [expr {[info exists ::env(SPLICE_BAD)] && $::env(SPLICE_BAD) eq "1"}]

read_db $database
set block [ord::get_db_block]

# Find an instance or stop
proc find {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    puts "splice_test: FAIL no instance $name"
    exit 1
  }
  return $inst
}

# Reconnect a pin, lifting dont_touch from the nets on both sides for the move alone
proc move {iterm net} {
  set old [$iterm getNet]
  set marks {}
  foreach side [list $old $net] {
    if {$side ne "NULL" && ![dict exists $marks $side]} {
      dict set marks $side [$side isDoNotTouch]
      $side setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  dict for {side mark} $marks {
    $side setDoNotTouch $mark
  }
}

# Find the two flops and the spare cells
set previous [find $after_name]
set chain_net [[$previous findITerm QN] getNet]
set next ""
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next [$iterm getInst]
  }
}
if {$next eq ""} {
  puts "splice_test: FAIL $after_name drives no scan input directly"
  exit 1
}
set flop [find spare_${cluster}_10_DFFHQNx1_ASAP7_75t_L]
set mux [find spare_${cluster}_9_AO22x1_ASAP7_75t_L]
set inverter [find spare_${cluster}_2_INVx1_ASAP7_75t_L]
set tie [$block findNet spare_${cluster}_tie_low]
set scan_enable [[$previous findITerm SE] getNet]
puts "splice_test: [$flop getName] between [$previous getName] and [$next getName], scan enable [$scan_enable getName]"

# Find the chain by walking back to its scan_in port
set net [[$previous findITerm SI] getNet]
set chain ""
while {$chain eq ""} {
  set driver ""
  foreach bterm [$net getBTerms] {
    if {[regexp "^$scan_in_port\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      set chain $index
    }
  }
  if {$chain ne ""} break
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    puts "splice_test: FAIL no driver of [$net getName]"
    exit 1
  }
  set input [expr {[string match SDFH* [[$driver getMaster] getName]] ? "SI" : "A"}]
  set net [[$driver findITerm $input] getNet]
}
puts "splice_test: the flops are on chain $chain"

# Reconnect the spares as the scan mux and the flop, by connectivity alone
# The spares and their tie nets are dont_touch, so the mark is lifted for the reconnection and set again after it.
foreach inst [list $flop $mux $inverter] {
  $inst setDoNotTouch 0
}
set mux_out [odb::dbNet_create $block splice_test_mux_y]
set enable_low [odb::dbNet_create $block splice_test_scan_en_n]
set flop_out [odb::dbNet_create $block splice_test_qn]
move [$inverter findITerm A] $scan_enable
move [$inverter findITerm Y] $enable_low
move [$mux findITerm A1] [expr {$bad ? $tie : $scan_enable}]
move [$mux findITerm A2] $chain_net
move [$mux findITerm B1] $enable_low
move [$mux findITerm B2] [[$previous findITerm D] getNet]
move [$mux findITerm Y] $mux_out
move [$flop findITerm D] $mux_out
move [$flop findITerm CLK] [[$previous findITerm CLK] getNet]
move [$flop findITerm QN] $flop_out
move [$next findITerm SI] $flop_out
foreach inst [list $flop $mux $inverter] {
  $inst setDoNotTouch 1
}
write_db $output
puts "splice_test: wrote $output[expr {$bad ? ", with A1 left on [$tie getName]" : ""}]"

# Write the chain list with the spliced chain one flop longer
set source [open $chains_in]
set target [open $chains_out w]
foreach line [split [string trimright [read $source] "\n"] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {![string match "#*" $line] && [lindex $fields 0] eq $chain} {
    set line "$chain [expr {[lindex $fields 1] + 1}] [lindex $fields 2] [lindex $fields 3]"
    puts "splice_test: chain $chain lists [lindex $fields 1] + 1 flops"
  }
  puts $target $line
}
close $source
close $target
