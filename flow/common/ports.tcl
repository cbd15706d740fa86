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

# Inputs that reach logic with no buffer between get one beside the port.
proc buffer_bare_inputs {cell skipped} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skipped} {
      continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    # The port keeps a net of its own name, since a netlist joins a port to
    # the net that bears its name.
    set name [$net getName]
    set buffer [odb::dbInst_create $block $master input_buffer_$count]
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net rename input_buffer_${count}_net
    set input [odb::dbNet_create $block $name]
    $bterm disconnect
    $bterm connect $input
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    incr count
  }
  puts "input buffers added: $count"
}

# The buffer on each input port is held, so that later repair keeps it. Hold
# repair gets them free (held 0), since it may resize them into delay cells.
proc hold_input_buffers {skipped {held 1}} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skipped} {
      continue
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1} {
      [[lindex $loads 0] getInst] setDoNotTouch $held
      incr count
    }
  }
  puts "input buffers [expr {$held ? "held" : "freed"}]: $count"
}
