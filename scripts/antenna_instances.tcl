# Boxes of every placed instance of a database, for scripts/antenna_report.py:
# one line each, name master xmin ymin xmax ymax in um.
#   ANTENNA_ODB=X.odb ANTENNA_INSTANCES=FILE openroad -exit -no_init scripts/antenna_instances.tcl
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(ANTENNA_INSTANCES) w]
set count 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    if {[string match "sg13g2_fill*" [$master getName]] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    puts $handle [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr count
}
close $handle
puts "antenna instances: $count written to $::env(ANTENNA_INSTANCES)"
