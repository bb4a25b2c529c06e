# Kit views

set sram_masters {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}

# Read the technology, cell and SRAM views and the Liberty of each process corner
# With named set, each corner becomes a timing corner of its own, named in lower
# case; without it the one corner given is the session's default. The SRAMs have a
# typical view only, which the constraints derate.
proc read_kit_views {platform corners thresholds {named 1}} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::sram_masters {
    read_lef $platform/lef/$master.lef
  }

  set option {}
  if {$named} {
    define_corners {*}[string tolower $corners]
  } elseif {[llength $corners] != 1} {
    error "a session without named corners reads one corner, not $corners"
  }
  foreach corner $corners {
    if {$named} {
      set option [list -corner [string tolower $corner]]
    }
    foreach vt $thresholds {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
        if {[llength $files] != 1} {
          error "[llength $files] Liberty files for $group $vt at $corner, expected one"
        }
        read_liberty {*}$option [lindex $files 0]
      }
    }
    foreach master $::sram_masters {
      read_liberty {*}$option $platform/lib/NLDM/$master.lib
    }
  }
}
