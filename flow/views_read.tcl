# Kit views and the final layout for the hand-off views

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
file mkdir $views

# Runs repeat exactly only at a fixed thread count
set_thread_count 8

# Read technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}

# Read Liberty at the session's corners
# RVT is left out, as in the flow; the check after read_db stops on any cell without
# a timing view. The SRAMs have a typical view only, which the constraints derate.
set corners [string tolower $::env(VIEWS_CORNERS)]
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*]
      if {[llength $files] != 1} {
        error "[llength $files] Liberty files for $group $vt at $corner, expected one"
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

read_db $results/6_final.odb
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
