# Outputs that a register drives straight, as the scan chains' last flops do
# once stitched after placement, get a buffer of their own beside the port.
proc buffer_bare_outputs {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $master port_buffer_$count]
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block port_buffer_${count}_net]
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr count
  }
  puts "output buffers added: $count"
}
