# SRAM COLUMNS
# Column A stands on the west core edge, mirrored so its pins face east into a channel for the ingress and SRAM
# interface registers. Column B faces it across the channel, and column C stands back to back with B, pins east.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
set channel 20.0
set halo 2.0

# Each SRAM is found by its master and by its wrapper's instance name, whatever the hierarchy separator.
set memories {
    chn_ram0   fakeram_256x128
    chn_ram1   fakeram_256x128
    chn_ram2   fakeram_256x128
    soft_ram   fakeram_256x128
    smp_ram_lo fakeram_256x64
    smp_ram_hi fakeram7_256x32
}
set found {}
foreach {memory master} $memories {
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[^A-Za-z0-9_\])u_${memory}(\[^A-Za-z0-9_\]|\$)" [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "macros: [llength $matches] instances of $master named u_$memory, one expected"
    }
    dict set found $memory [lindex $matches 0]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni [dict values $found]} {
        error "macros: [$inst getName] ([[$inst getMaster] getName]) has no planned place"
    }
}

# The columns are 168.6 um tall at most and are centred on the core height.
set wide [expr {double([[[dict get $found chn_ram0] getMaster] getWidth]) / $micron}]
set tall [expr {double([[[dict get $found chn_ram0] getMaster] getHeight]) / $micron}]
set short [expr {double([[[dict get $found smp_ram_lo] getMaster] getHeight]) / $micron}]
# Each SRAM has its lowest pin 48 nm above its edge, and the M4 obstruction of an SRAM below would then break the
# 72 nm spacing to wide metal. Stacked SRAMs stand six M4 tracks apart.
set stack_gap 0.288
set column_height [expr {2 * $tall + 2 * $stack_gap}]
if {$column_height + 2 * $halo > $core_height} {
    error "macros: the core is $core_height um tall and the SRAM columns need [expr {$column_height + 2 * $halo}] um"
}
set row [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]
set bottom [expr {$core_bottom + $row * round(($core_height - $column_height) / 2 / $row)}]
set column_a $core_left
set column_b [expr {$column_a + $wide + $channel}]
set column_c [expr {$column_b + $wide}]

set places [list \
    chn_ram0   $column_a $bottom                                          MY \
    chn_ram1   $column_a [expr {$bottom + $tall + $stack_gap}]            MY \
    smp_ram_hi $column_b $bottom                                          R0 \
    smp_ram_lo $column_b [expr {$bottom + $short + $stack_gap}]           R0 \
    chn_ram2   $column_b [expr {$bottom + 2 * ($short + $stack_gap)}]     R0 \
    soft_ram   $column_c [expr {$bottom + 2 * ($short + $stack_gap)}]     MY]

foreach {memory x y orientation} $places {
    set inst [dict get $found $memory]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM

    # Halo for the placer; the rows are cut at the same distance by the tap step.
    set keep_out [expr {round($halo * $micron)}]
    if {[$inst getHalo] eq "NULL"} {
        odb::dbBox_create $inst $keep_out $keep_out $keep_out $keep_out
    }
    set box [$inst getBBox]
    puts [format "macros: %-10s %-16s %s at %.3f %.3f" $memory [[$inst getMaster] getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}
