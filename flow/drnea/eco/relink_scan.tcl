# Test edit with no change of function: three scan links, each one driver and one scan input, move
# with both their pins onto new nets, which the stage must then route. The links are those with 5 to
# 20 um of wire, first by name.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set links {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getBTermCount] != 0 || [$net getITermCount] != 2 || [$net getWire] eq "NULL"} {
    continue
  }
  set pins [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}]
  set length [expr {[[$net getWire] getLength] / double($units)}]
  if {"SI" in $pins && $length >= 5 && $length <= 20} {
    lappend links [$net getName]
  }
}

foreach name [lrange [lsort $links] 0 2] {
  set old [$block findNet $name]
  set new [odb::dbNet_create $block eco_$name]
  $new setSigType SIGNAL
  foreach iterm [$old getITerms] {
    $iterm disconnect
    $iterm connect $new
  }
  odb::dbNet_destroy $old
  puts "edit: $name moved to [$new getName]"
}
