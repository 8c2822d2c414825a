# Pins per bin of the placed block

# Count the signal pins of the standard cells in each square bin of `bin` um, by the cell's centre.
# Gives a dict from "x,y" (bin indices) to the count.
proc pin_density {block bin} {
    set dbu [$block getDefUnits]
    set pins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                incr count
            }
        }
        set box [$inst getBBox]
        set x [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}]
        set y [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]
        dict incr pins $x,$y $count
    }
    return $pins
}
