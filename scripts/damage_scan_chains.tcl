# Damaged scan chains for the tracer's own test
source flow/settings.tcl

set database $::env(CHECK_DB)
set output $::env(CHECK_OUTPUT)
set damage $::env(CHECK_DAMAGE)
read_db $database
set block [ord::get_db_block]

# Tell cells with one signal input and one signal output
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {![$master isBlock] && $inputs == 1 && $outputs == 1}
}

# Find the scan inputs that a net reaches through repeaters
proc scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_inputs [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# List the flops of a chain from its scan input port
proc chain_flops {chain} {
  set flops {}
  set net [[$::block findBTerm "$::scan_in_port\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set inputs [scan_inputs $net]
    if {[llength $inputs] != 1} break
    set flop [[lindex $inputs 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $flops] < 2} {
    error "damage_scan_chains: chain $chain has [llength $flops] flops"
  }
  puts "damage_scan_chains: chain $chain has [llength $flops] flops"
  return $flops
}

if {$damage eq "open"} {
  # Open one chain at the scan input of its middle flop
  set chain $::env(CHECK_CHAIN)
  set flops [chain_flops $chain]
  set flop [lindex $flops [expr {[llength $flops] / 2}]]
  [$flop findITerm SI] disconnect
  puts "damage_scan_chains: chain $chain opened at the SI pin of [$flop getName]"
} elseif {$damage eq "unbalanced"} {
  # Move the head of the last chain, which is one of the short ones, behind the head of chain 0
  set source [expr {$scan_chain_count - 1}]
  lassign [chain_flops $source] moved successor
  set follower [lindex [chain_flops 0] 1]

  # Close the source chain over the moved flop
  set head_net [[$moved findITerm SI] getNet]
  [$moved findITerm SI] disconnect
  [$successor findITerm SI] disconnect
  [$successor findITerm SI] connect $head_net

  # Insert the moved flop between the first two flops of chain 0
  set follower_net [[$follower findITerm SI] getNet]
  [$follower findITerm SI] disconnect
  [$moved findITerm SI] connect $follower_net
  [$follower findITerm SI] connect [[$moved findITerm QN] getNet]
  puts "damage_scan_chains: moved [$moved getName] from chain $source to chain 0"
} else {
  error "damage_scan_chains: unknown damage $damage"
}

write_db $output
puts "damage_scan_chains: wrote $output"
