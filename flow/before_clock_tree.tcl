# SRAM CLOCK PINS
# The SRAM clock pins leave their nets while the tree is built, so that the
# tree builder makes no separate macro tree for them. After the tree they
# join the register tree next to their read registers, which keeps each
# macro's clock no later than its read register's.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
