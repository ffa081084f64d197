# Writes the power grid with every VDD strap on M7 four times as wide, for
# the strap share check to fail on
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m7} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set half [expr {2 * [$box getDX]}]
      odb::dbSBox_create $swire $m7 [expr {$x - $half}] [$box yMin] [expr {$x + $half}] [$box yMax] STRIPE
    }
  }
}
write_db $::env(OUT_ODB)
