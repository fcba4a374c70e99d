# The spliced DEF as the database of the finish stage, with the dont_touch marks of the edited database.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

set marks [open $::env(ECO_DONT_TOUCH)]
set count 0
while {[gets $marks line] >= 0} {
    lassign [split $line \t] kind name
    set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "eco: no $kind $name for its dont_touch mark"
    }
    $object setDoNotTouch 1
    incr count
}
close $marks
puts "eco: $count dont_touch marks restored"

write_db $::env(ECO_FINAL_DB)
