# instances, locations and signal connections of one database, for scripts/cell_origins.py
# usage: CELL_DATABASE=... CELL_DUMP=out.tsv openroad -threads 1 -exit -no_init scripts/cell_dump.tcl

foreach variable {CELL_DATABASE CELL_DUMP} {
  if {![info exists ::env($variable)]} {
    puts "cell dump: $variable is not set"
    exit 1
  }
}
read_db $::env(CELL_DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(CELL_DUMP) w]

# I name master x y (cell centre) and box, in um; P instance pin direction net; B port direction net
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file [join [list I [$inst getName] [[$inst getMaster] getName] \
    [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]] \
    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] \
    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [expr {$value / $units}]}]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    puts $file [join [list P [$inst getName] [[$iterm getMTerm] getName] $direction [$net getName]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  puts $file [join [list B [$bterm getName] [string tolower [$bterm getIoType]] [$net getName]] \t]
}
close $file
