# The kit's memories have M4 supply bars 0.096 um tall, and the generated
# vias onto them fill the bar's height. Where a memory has no layout, as at
# the top, such a via stands alone on M4 at an even multiple of the minimum
# width, which the deck's M4.W.3 rule forbids. These vias keep one cut row
# and 0.072 um of M4, which stays inside the bar.
proc trim_bar_vias {bar_height} {
  set trimmed {}
  foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} {
      continue
    }
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M4"} {
      continue
    }
    set height [expr {[$params getNumCutRows] * [$params getYCutSize] \
      + ([$params getNumCutRows] - 1) * [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
    if {$height != $bar_height} {
      continue
    }
    set enclosure [$params getYCutSize]
    $params setNumCutRows 1
    $params setYBottomEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $via setViaParams $params
    lappend trimmed [$via getName]
  }
  puts "vias on memory bars trimmed: $trimmed"
  return $trimmed
}
