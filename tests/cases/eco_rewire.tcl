# Bad input for the ECO count: a copy of a partition database in which
# REWIRE_PERCENT of the placed cells keep their master and place but have
# their first signal input moved to the net of the next such cell's input

read_db $::env(REWIRE_FROM)
set block [ord::get_db_block]

set candidates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend candidates $iterm
            break
        }
    }
}
set count [expr {int(ceil([llength $candidates] * $::env(REWIRE_PERCENT) / 100.0))}]
set step [expr {max(1, [llength $candidates] / $count)}]
set picked {}
for {set i 0} {$i < [llength $candidates] && [llength $picked] < $count} {incr i $step} {
    lappend picked [lindex $candidates $i]
}

set nets [lmap iterm $picked { $iterm getNet }]
set rewired 0
foreach iterm $picked net [concat [lrange $nets 1 end] [lindex $nets 0]] {
    if {$net eq [$iterm getNet]} {
        continue
    }
    $iterm disconnect
    $iterm connect $net
    incr rewired
}
puts "rewired $rewired of [llength $candidates] cells with a connected input"
write_db $::env(REWIRE_TO)
