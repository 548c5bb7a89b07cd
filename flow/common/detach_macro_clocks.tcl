# the tree builder puts macros on a tree of their own and clocks them far from the registers,
# so their clock pins leave the clock net here and post_cts.tcl hangs them on the register tree
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![sta::is_clock $pin]} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clocks: [llength $::macro_clock_pins] pins detached"
