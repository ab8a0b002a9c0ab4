# Clock tree preparation

set block [ord::get_db_block]

# Take the register files off their clock gates for the tree build. Left on, they get
# a macro tree of their own behind the gates, whose arrival is far off the registers'.
# The repair step hangs them back on the register tree.
set ::register_file_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(REGISTER_FILE_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [[$driver getInst] getName]
      }
    }
    if {$gate eq ""} {
      continue
    }
    lappend ::register_file_clocks [list [$inst getName] [[$iterm getMTerm] getName] $gate]
    $iterm disconnect
  }
}
if {[llength $::register_file_clocks] == 0} {
  error "cts: no register-file clock pin behind a clock gate"
}
puts "cts: [llength $::register_file_clocks] register-file clock pins taken off their gates"
