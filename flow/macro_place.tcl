# SRAM placement in four rows around two channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set site_width 0.48
set row_height 3.78

# Neighbours in a row keep 5.28 um apart, and the backs of the middle rows
# 7.56 um, so that the SRAMs' boundary layers never meet.
set macro_spacing 5.28
set back_spacing 7.56

# Channel A holds the labeler, resolver and record FIFO, about 30 % of the
# logic, and channel B the rest. Both long sides of channel A carry SRAM pins
# (about 2,000 in all). At a 44 % share (run r06) channel A ran at the same
# 56 % density as channel B and global routing overflowed there by 2 to 4
# tracks a tile on 22 horizontal and 17 vertical, after the clock tree. At
# 52 % it runs near 46 %, and channel B, whose east opening adds rows and
# whose pin edges are shorter, near 62 %.
set channel_a_share 0.52

# The north and upper rows face each other across channel A. They share the
# labeler's macros in the first of these splits whose north row fits the
# core, so that the EQ copies face one register bank from both sides, PL sits
# beside them, and the north row leaves the least room at its west end.
set labeler_splits {
    {u_pl u_eq0 u_eq1 u_eq2 u_eq3} {u_ds0 u_ds1}
    {u_pl u_eq0 u_eq1 u_ds0}       {u_ds1 u_eq2 u_eq3}
    {u_pl u_eq0 u_eq1 u_eq2}       {u_ds0 u_ds1 u_eq3}
}
set expected_masters {
    u_ld_ref RM_IHPSG13_2P_512x16_c2_bm_bist
    u_ld_def RM_IHPSG13_2P_512x16_c2_bm_bist
    u_cl     RM_IHPSG13_2P_512x16_c2_bm_bist
    u_eq0    RM_IHPSG13_2P_512x16_c2_bm_bist
    u_eq1    RM_IHPSG13_2P_512x16_c2_bm_bist
    u_eq2    RM_IHPSG13_2P_512x16_c2_bm_bist
    u_eq3    RM_IHPSG13_2P_512x16_c2_bm_bist
    u_cp_def RM_IHPSG13_2P_512x32_c2_bm_bist
    u_cp_ref RM_IHPSG13_2P_512x32_c2_bm_bist
    u_pl     RM_IHPSG13_2P_512x32_c2_bm_bist
    u_ds0    RM_IHPSG13_2P_512x32_c2_bm_bist
    u_ds1    RM_IHPSG13_2P_512x32_c2_bm_bist
    u_rp     RM_IHPSG13_1P_512x64_c2_bm_bist
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# find the macros by master and wrapper name
set macro_by_wrapper [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {(?:^|[./])(u_[A-Za-z0-9_]+)[./]u_macro$} $name -> wrapper]
        || ![dict exists $expected_masters $wrapper]} {
        utl::error FLW 901 "Macro $name ([$master getName]) is not part of the SRAM plan."
    }
    if {[$master getName] ne [dict get $expected_masters $wrapper]} {
        utl::error FLW 902 "Macro $name is a [$master getName], the plan has [dict get $expected_masters $wrapper]."
    }
    if {[dict exists $macro_by_wrapper $wrapper]} {
        utl::error FLW 903 "Two macros match $wrapper."
    }
    dict set macro_by_wrapper $wrapper $inst
}
foreach wrapper [dict keys $expected_masters] {
    if {![dict exists $macro_by_wrapper $wrapper]} {
        utl::error FLW 904 "No macro found for $wrapper.u_macro."
    }
}

proc macro_width {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# width of a row, with a site of rounding at each macro
proc row_width {wrappers macros spacing} {
    set width [expr {-$spacing}]
    foreach wrapper $wrappers {
        set width [expr {$width + [macro_width [dict get $macros $wrapper]] + $spacing + 0.48}]
    }
    return $width
}

foreach {north upper} $labeler_splits {
    if {[row_width $north $macro_by_wrapper $macro_spacing] <= $core_ux - $core_lx} break
}

# The south and north rows sit on the core edges with their pins facing
# inward. The middle rows stand back to back, the lower one facing channel B
# (interpolation, projection, correlator, gain, closing) and the upper one
# facing channel A (labeler, resolver, record FIFO). Their open east ends join
# the two channels, since no route crosses a macro from south to north.
# rows, south to north: orientation (R0 pins down, MX pins up), alignment, wrappers west to east
set macro_rows [list \
    south MX west {u_ld_ref u_ld_def u_rp} \
    lower R0 west {u_cp_def u_cp_ref u_cl} \
    upper MX west $upper \
    north R0 east $north]

# row heights
foreach {row orient align wrappers} $macro_rows {
    set height 0.0
    foreach wrapper $wrappers {
        set height [expr {max($height, [macro_height [dict get $macro_by_wrapper $wrapper]])}]
    }
    dict set row_height_of $row $height
}

# vertical positions
set y_south $core_ly
set y_north [snap_down [expr {$core_uy - [dict get $row_height_of north]}] $core_ly $row_height]
set free_height [expr {$y_north - $y_south - [dict get $row_height_of south]
    - [dict get $row_height_of lower] - $back_spacing - [dict get $row_height_of upper]}]
set y_lower [snap_down [expr {$y_south + [dict get $row_height_of south] + (1.0 - $channel_a_share) * $free_height}] \
    $core_ly $row_height]
set y_upper [snap_up [expr {$y_lower + [dict get $row_height_of lower] + $back_spacing}] $core_ly $row_height]
set row_y [dict create south $y_south lower $y_lower upper $y_upper north $y_north]

set channel_b [expr {$y_lower - $y_south - [dict get $row_height_of south]}]
set channel_a [expr {$y_north - $y_upper - [dict get $row_height_of upper]}]
foreach {channel height} [list A $channel_a B $channel_b] {
    if {$height < 100.0} {
        utl::error FLW 905 [format "Channel %s is %.1f um between pin edges, under 100 um." $channel $height]
    }
}

# horizontal positions and placement
foreach {row orient align wrappers} $macro_rows {
    set offsets {}
    set offset 0.0
    foreach wrapper $wrappers {
        lappend offsets $offset
        set width [macro_width [dict get $macro_by_wrapper $wrapper]]
        set total [expr {$offset + $width}]
        set offset [snap_up [expr {$total + $macro_spacing}] 0.0 $site_width]
    }
    if {$align eq "west"} {
        set start $core_lx
    } else {
        set start [snap_down [expr {$core_ux - $total}] $core_lx $site_width]
    }
    if {$start < $core_lx - 1e-6 || $start + $total > $core_ux + 1e-6} {
        utl::error FLW 906 [format "Row %s needs %.1f um and does not fit the core." $row $total]
    }

    # The open end of every row but the north one is where channels meet, or
    # where the south pins come in, so it keeps 100 um clear of the halo.
    if {$row ne "north" && $core_ux - ($start + $total) < 100.0 + $halo_x} {
        utl::error FLW 907 [format "Row %s leaves %.1f um open at its east end, under 100 um plus the halo." \
            $row [expr {$core_ux - $start - $total}]]
    }

    set y [dict get $row_y $row]
    foreach wrapper $wrappers offset $offsets {
        set inst [dict get $macro_by_wrapper $wrapper]
        set x [expr {$start + $offset}]
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        utl::report [format "%-9s %-32s %s at (%.2f, %.2f)" $wrapper [[$inst getMaster] getName] $orient $x $y]
    }
}

# A pocket west of the north row would be reachable only through channel A,
# and the channel fence can't take it in, so it gets a hard blockage.
set north_west [expr {[[[dict get $macro_by_wrapper u_pl] getBBox] xMin] / double($dbu)}]
if {$north_west - $core_lx > $halo_x} {
    odb::dbBlockage_create $block [expr {round($core_lx * $dbu)}] [expr {round($y_north * $dbu)}] \
        [expr {round($north_west * $dbu)}] [expr {round($core_uy * $dbu)}]
    utl::report [format "Pocket west of the north row blocked, %.1f um wide" [expr {$north_west - $core_lx}]]
}
utl::report [format "Channel A %.1f um, channel B %.1f um between pin edges" $channel_a $channel_b]
