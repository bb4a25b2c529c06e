# Kit views and the final layout for the hand-off views

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
file mkdir $views

# Runs repeat exactly only at a fixed thread count
set_thread_count 8

# Read the kit's views at the session's corners
# RVT is left out, as in the flow; the check after read_db stops on any cell without
# a timing view.
set corners [string tolower $::env(VIEWS_CORNERS)]
source [file dirname [info script]]/kit_views.tcl
read_kit_views $platform [string toupper $corners] {LVT SLVT}

read_db $::env(VIEWS_LAYOUT)
set block [ord::get_db_block]

# Stop on a cell without a timing view
# Fillers and taps carry no logic and have none.
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    dict set masters [$master getName] 1
  }
}
foreach master [dict keys $masters] {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    error "$master has no timing view at [join $corners {, }]"
  }
}

# Read a mode's constraints and fail on any that match nothing
# The timer only warns on an unmatched object, so its messages are captured.
proc read_mode_constraints {sdc_file report} {
  sta::redirect_file_begin $report
  set status [catch {read_sdc $sdc_file} message]
  sta::redirect_file_end
  set text [read [open $report]]
  if {$status || [regexp {WARNING STA-} $text]} {
    puts $text
    error "constraints in $sdc_file did not read cleanly: $message, see $report"
  }
}
