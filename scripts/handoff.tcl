# ----------------------------------------------------------------------------
# handoff.tcl
# One hand-off view from the final layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow az_focuser setup.tcl]

set view     $::env(HANDOFF_VIEW)
set database $::env(HANDOFF_DB)
set output   $::env(HANDOFF_OUT)
set_thread_count [flow_env HANDOFF_THREADS 4]

dict set corner_libs typ [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    [lmap master $macro_masters { file join $sram_dir lib ${master}_typ_1p20V_25C.lib }]]

# ============================================================================
# Corner session
# ============================================================================

# Only the one corner is loaded. With several, a generated clock's latency
# and the clock-to-output arcs of the model mix the corners.
proc open_corner {} {
    set corner $::env(HANDOFF_CORNER)
    foreach lib [dict get $::corner_libs $corner] { read_liberty $lib }
    flow_hook timer
    read_db $::database
    read_spef $::env(HANDOFF_SPEF)

    # The port budgets count from the tree's mean arrival, which the SDC
    # measures on the propagated clocks. The SPEF is read again after the
    # SDC, because a load set after the parasitics is timed wrongly.
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(HANDOFF_SPEF)
    return $corner
}

# ============================================================================
# Views
# ============================================================================

switch -- $view {
    abstract {
        read_db $database
        write_abstract_lef -bloat_occupied_layers $output
    }
    liberty {
        set corner [open_corner]
        set mode   $::env(HANDOFF_MODE)
        write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $output
    }
    sdc {
        open_corner
        write_sdc -digits 4 $output
    }
    default {
        error "handoff: unknown view $view"
    }
}

flow_message "handoff: wrote $view view $output"
