# The repair takes SLVT wherever it gains a little, which can put it on more cells than the limit
# allows. The SLVT cells with the most setup slack then go back to their LVT twin, of the same size,
# until the share is down to the cap, and a repair that may not use SLVT mends what that costs. Before
# the clock tree (no hold margin given) that repair is of setup alone.
proc limit_slvt {cap {hold_margin ""}} {
    set count 0
    set slvt {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr count
        if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} continue
        set worst 1e30
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
        lappend slvt [list $worst [get_full_name $inst] $base]
    }
    set excess [expr {[llength $slvt] - int($cap / 100.0 * $count)}]
    puts [format "SLVT on %d of %d cells (%.1f%%), cap %.0f%%: %d go back to LVT" \
        [llength $slvt] $count [expr {100.0 * [llength $slvt] / $count}] $cap [expr {max($excess, 0)}]]

    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    if {$excess <= 0} return
    foreach item [lrange [lsort -real -decreasing -index 0 $slvt] 0 [expr {$excess - 1}]] {
        lassign $item slack name base
        replace_cell [get_cells $name] [get_lib_cells ${base}_ASAP7_75t_L]
    }
    if {$hold_margin eq ""} {
        repair_timing -setup
    } else {
        repair_timing -setup -hold -hold_margin $hold_margin
    }
}
