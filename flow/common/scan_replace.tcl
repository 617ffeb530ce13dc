# runs before the power grid, since scan_replace crashes on ihp once the grid exists
scan_replace

set block [ord::get_db_block]
set scan_en_term [$block findBTerm scan_en]
set scan_en [$scan_en_term getNet]
if { $scan_en eq "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en
}

set swapped 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if { $enable ne "NULL" && [$enable getNet] eq "NULL" } {
    $enable connect $scan_en
    incr swapped
  }
}
utl::report "scan flops on scan_en: $swapped"

set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^sg13g2_df} $name] } {
    incr plain
  }
}
if { $plain > 0 } {
  utl::error FLW 1 "$plain flops left without scan"
}
