source scripts/census/common.tcl

# KINDS
# Rules in order, the first that fits wins: kind, master type, master name, instance name. The router names each cell
# that it adds by the step that added it, so the instance name tells the repairs apart.
set rules {
    memory      BLOCK         fakeram*|fakeregfile* *
    slice       BLOCK         crb_slice             *
    fill        CORE_SPACER   *                     *
    tap         CORE_WELLTAP  TAPCELL*              *
    tie         CORE_TIE*     TIE*                  *
    lockup      CORE          DLL*                  scan_lockup_*
    register    CORE          SDF*|DFF*             *
    gate        CORE          ICG*                  *
    clock       CORE          BUF*|INV*|CKINV*      clkbuf_*|clkload*
    port        CORE          BUF*|HB*              input[0-9]*|output[0-9]*
    hold        CORE          HB*|BUF*              hold[0-9]*
    repair      CORE          BUF*|HB*|INV*|CKINV*  rebuffer[0-9]*|load_slew[0-9]*|max_length[0-9]*|split[0-9]*|wire[0-9]*
    remapped    CORE          *                     remap[0-9]*
    logic       CORE          *                     _[0-9]*_
}
set titles {
    logic    "logic from synthesis"
    remapped "logic rebuilt by timing repair"
    register "registers (scan flops)"
    gate     "clock gates"
    clock    "clock tree buffers and inverters"
    hold     "hold delay cells and buffers"
    repair   "repair buffers (setup, slew, length)"
    port     "port buffers"
    lockup   "lockup latches"
    tie      "tie cells"
    memory   "memories"
    slice    "slices"
    tap      "taps and end caps"
    fill     "fill and decaps"
}
# Kinds that are counted as placed cells; the rest are listed apart.
set counted {logic remapped register gate clock hold repair port lockup tie}

proc value {dictionary key fallback} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $fallback
}

proc fits {patterns text} {
    foreach pattern [split $patterns |] {
        if {[string match $pattern $text]} {
            return 1
        }
    }
    return 0
}

proc kind_of {inst} {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    foreach {kind type cell instance} $::rules {
        if {[string match $type [$master getType]] && [fits $cell [$master getName]] && [fits $instance $name]} {
            return $kind
        }
    }
    return ""
}

run_census {
    set level [need_env CENSUS_LEVEL]
    set odb [need_file [need_env CENSUS_DB]]
    set out_dir [need_env CENSUS_DIR]

    read_db $odb
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $level} {
        error "$odb holds no $level"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # CLASSIFY
    set counts {}
    set delay_cells 0
    set areas {}
    set masters {}
    set strays {}
    foreach inst [$block getInsts] {
        set kind [kind_of $inst]
        if {$kind eq ""} {
            lappend strays "[$inst getName] ([[$inst getMaster] getName])"
            continue
        }
        set master [$inst getMaster]
        dict incr counts $kind
        dict set areas $kind [expr {[value $areas $kind 0.0] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr masters "$kind [regsub {_ASAP7_75t_} [$master getName] { }]"
        if {$kind eq "hold" || ($kind in $counted && [string match HB* [$master getName]])} {
            incr delay_cells
        }
    }
    if {[llength $strays] > 0} {
        error "[llength $strays] cells fall in no kind, such as [join [lrange $strays 0 4] {, }]"
    }
    if {[dict size $counts] == 0} {
        error "$odb holds no cells"
    }

    # TABLES
    set total 0
    set total_area 0.0
    foreach kind $counted {
        incr total [value $counts $kind 0]
        set total_area [expr {$total_area + [value $areas $kind 0.0]}]
    }
    file mkdir $out_dir
    set channel [open $out_dir/kinds_$level.txt w]
    puts $channel "$level, placed cells by kind, from $odb"
    puts $channel [format "%-38s %8s %7s %10s" kind cells share area_um2]
    foreach kind $counted {
        set count [value $counts $kind 0]
        puts $channel [format "%-38s %8d %6.1f%% %10.1f" [dict get $titles $kind] $count \
            [expr {100.0 * $count / $total}] [value $areas $kind 0.0]]
    }
    puts $channel [format "%-38s %8d %6.1f%% %10.1f" "placed cells" $total 100.0 $total_area]
    puts $channel [format "%-38s %8d" "delay cells (hold cells, other HB)" $delay_cells]
    puts $channel ""
    puts $channel "not counted"
    foreach kind [dict keys $titles] {
        if {$kind in $counted || ![dict exists $counts $kind]} continue
        puts $channel [format "%-38s %8d %7s %10.1f" [dict get $titles $kind] [dict get $counts $kind] "" [dict get $areas $kind]]
    }
    puts $channel ""
    puts $channel "masters by kind"
    foreach key [lsort [dict keys $masters]] {
        puts $channel [format "%8d %s" [dict get $masters $key] $key]
    }
    close $channel
    puts "census: $level $total placed cells in [llength $counted] kinds, $delay_cells delay cells"
}
