#!/usr/bin/env bash
# Mutant equivalence proofs

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
rtl=$root/rtl
build=${FORMAL_BUILD:-$root/build/formal}
limit=${FORMAL_TIME_LIMIT:-1200}
only=${1:-.}
export TMPDIR=/tmp

report_files="$rtl/mrc_report_find.sv $rtl/mrc_report_format.sv $rtl/mrc_report_queue.sv $rtl/mrc_clock_gate.sv"
merge_files="$rtl/mrc_clock_gate.sv"
table_files="$rtl/mrc_sram_256x64.sv $root/tb/models/fakeram_256x64.sv $rtl/mrc_clock_gate.sv"
expand_files="$rtl/mrc_clock_gate.sv"
control_files="$rtl/mrc_handshake_sink.sv $rtl/mrc_sync.sv $rtl/mrc_event_counter.sv $rtl/mrc_clock_gate.sv"
fig_in_files="$rtl/mrc_core_control.sv $rtl/mrc_handshake_sink.sv $rtl/mrc_sync.sv $rtl/mrc_event_counter.sv $rtl/mrc_clock_gate.sv"
reset_sync_files="$root/tb/models/INVx1_ASAP7_75t_L.sv $root/tb/models/AO22x1_ASAP7_75t_L.sv"
run_list_files="$rtl/mrc_sram_256x32.sv $root/tb/models/fakeram7_256x32.sv $rtl/mrc_clock_gate.sv"
scan_files="$rtl/mrc_scan_state.sv $rtl/mrc_sram_64x256.sv $root/tb/models/fakeram7_64x256.sv $rtl/mrc_clock_gate.sv"

failures=0
results=()

# Run one proof and compare its outcome with the expected one
# Arguments: name, expected outcome (PASS or FAIL), harness, sby task,
# unit source, change (or "none"), how the change is used (mutant: a second copy,
# patch: the unit itself), defines, flops the copies may not share, nets to cut
# loose, other files.
proof() {
  local name=$1 expect=$2 harness=$3 task=$4 unit=$5 change=$6 use=$7 defines=$8 differ=$9 cut=${10}
  shift 10
  local folder=$build/$name
  local files="$here/$harness.sv $here/cells.sv $*"
  local share=0

  [[ $name =~ $only ]] || return 0
  rm -rf "$folder"
  mkdir -p "$folder"
  echo "proof $name: preparing" >&2

  # Make the mutated copy or the patched unit
  if [ "$use" = mutant ]; then
    python3 "$here/mutate.py" "$change" "$rtl/$unit.sv" "$folder/mutant.sv" > "$folder/mutate.log" || { record "$name" "$expect" ERROR; return; }
    files="$files $rtl/$unit.sv $folder/mutant.sv"
    [ "$task" = prove ] && share=1
  elif [ "$change" != none ]; then
    python3 "$here/mutate.py" "$change" "$rtl/$unit.sv" "$folder/$unit.sv" --keep-name > "$folder/mutate.log" || { record "$name" "$expect" ERROR; return; }
    files="$files $folder/$unit.sv"
  else
    files="$files $rtl/$unit.sv"
  fi

  # Elaborate the harness into one flat model
  ( cd "$folder" && PREP_TOP=$harness PREP_FILES="$files" PREP_DEFINES="$defines" PREP_OUT=design.il \
      PREP_SHARE=$share PREP_DIFFER="$differ" PREP_CUT="$cut" yosys -q -l prepare.log -y "$here/prepare.py" ) > "$folder/prepare.out" 2>&1
  if [ ! -s "$folder/design.il" ]; then
    record "$name" "$expect" ERROR
    return
  fi

  # Run the solver under the time limit
  cp "$here/$harness.sby" "$folder/"
  echo "proof $name: running $task, at most $limit s" >&2
  local begin=$SECONDS
  ( cd "$folder" && timeout "$limit" sby -f "$harness.sby" "$task" > sby.log 2>&1 )
  local code=$?
  local status
  status=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$folder/sby.log" | tail -n 1)
  if [ -z "$status" ]; then
    status=ERROR
    [ "$code" -eq 124 ] && status=TIMEOUT
  fi
  echo "$((SECONDS - begin))" > "$folder/seconds"
  record "$name" "$expect" "$status"
}

record() {
  local name=$1 expect=$2 status=$3
  local verdict=ok
  if [ "$status" != "$expect" ]; then
    verdict=WRONG
    failures=$((failures + 1))
  fi
  results+=("$(printf '%-34s expected %-4s got %-8s %s' "$name" "$expect" "$status" "$verdict")")
  echo "proof $name: $status (expected $expect)" >&2
}

# Run every proof, then print the summary
# The whole list sits in a function, so bash has read it before the first
# proof starts.
main() {
  # Survivors claimed equivalent
  proof report_busy_held_l16     PASS report_invariant prove  mrc_report     none                 patch  "MRC_LANES=16" "" "" $report_files
  proof report_busy_held_l32     PASS report_invariant prove  mrc_report     none                 patch  "MRC_LANES=32" "" "" $report_files
  proof report_busy_l16          PASS report_miter     prove  mrc_report     report_busy          mutant "MRC_LANES=16" "" "" $report_files
  proof report_busy_l32          PASS report_miter     prove  mrc_report     report_busy          mutant "MRC_LANES=32" "" "" $report_files
  proof expand_row_number_l16    PASS expand_miter     prove  mrc_expand     expand_row_number    mutant "MRC_LANES=16" "^row_number$" "" $expand_files
  proof expand_row_number_l32    PASS expand_miter     prove  mrc_expand     expand_row_number    mutant "MRC_LANES=32" "^row_number$" "" $expand_files
  proof merge_take_lower_order   PASS merge_sorted     prove  mrc_edge_merge none                 patch  "" "" "" $merge_files
  proof merge_take_lower         PASS merge_miter      prove  mrc_edge_merge merge_take_lower     mutant "" "" "" $merge_files
  proof merge_high_sum_bound     PASS merge_bounded    prove  mrc_edge_merge none                 patch  "" "" "dut.out_of_order dut.key_at_or_below" $merge_files
  proof edge_table_idle          FAIL edge_table_miter bmc4   mrc_edge_table edge_table_idle      mutant "" "" "" $table_files
  proof merge_take_upper_two     PASS merge_miter      prove  mrc_edge_merge merge_take_upper_two mutant "" "" "" $merge_files
  proof run_list_write_enable    PASS run_list_miter   prove  mrc_run_list   run_list_write_enable mutant "" "u_macro\.(memory|rd_out)" "" $run_list_files
  proof fig_in_cfg_valid         PASS fig_in_miter     prove  mrc_fig_in     fig_in_cfg_valid     mutant "" "" "" $fig_in_files
  proof control_active_reset     PASS control_miter    prove  mrc_core_control control_active_reset mutant "" "^(cfg_frame_rows|cfg_width_thresholds|cfg_space_thresholds|cfg_enable)$" "" $control_files
  proof merge_idle               PASS merge_miter      prove  mrc_edge_merge merge_idle           mutant "FIGURE_PAIRS" "" "" $merge_files
  proof scan_count_group_l32     PASS scan_count_miter prove  mrc_scan_array scan_count_group     mutant "MRC_LANES=32" "^flag_counts$" "*.u_sram.read_data" $scan_files
  proof scan_count_gates_l16     PASS scan_count_miter prove  mrc_scan_array scan_count_gates     mutant "MRC_LANES=16" "^flag_counts$" "*.u_sram.read_data" $scan_files
  proof scan_count_gates_l32     PASS scan_count_miter prove  mrc_scan_array scan_count_gates     mutant "MRC_LANES=32" "^flag_counts$" "*.u_sram.read_data" $scan_files
  proof report_lengths_l16       PASS report_lengths_miter prove mrc_report   report_same          mutant "MRC_LANES=16" "^g_wide\[[0-9]\]\.counts$" "" $report_files
  proof report_lengths_l32       PASS report_lengths_miter prove mrc_report   report_same          mutant "MRC_LANES=32" "^g_wide\[[0-9]\]\.counts$" "" $report_files

  # Former survivor that is no longer equivalent, which the testbench kills
  proof reset_sync_mode          FAIL reset_sync_miter bmc4   mrc_reset_sync reset_sync_mode      mutant "" "" "" $reset_sync_files

  # Bad inputs that each harness must reject
  proof report_busy_inverted     FAIL report_miter     bmc4   mrc_report     report_busy_inverted mutant "MRC_LANES=16 OUTPUTS_ONLY" "" "" $report_files
  proof report_drain_stalled     FAIL report_invariant bmc12  mrc_report     report_drain_stalled patch  "MRC_LANES=16 OUTPUTS_ONLY" "" "" $report_files
  proof expand_row_number_odd    FAIL expand_miter     bmc4   mrc_expand     expand_row_number_odd mutant "MRC_LANES=16 OUTPUTS_ONLY" "" "" $expand_files
  proof expand_free_first_row    FAIL expand_miter     bmc12  mrc_expand     expand_row_number    mutant "MRC_LANES=16 FREE_FIRST_ROW OUTPUTS_ONLY" "" "" $expand_files
  proof merge_take_lower_inverted FAIL merge_miter     bmc12  mrc_edge_merge merge_take_lower_inverted mutant "OUTPUTS_ONLY" "" "" $merge_files
  proof merge_start_high         FAIL merge_bounded    bmc4   mrc_edge_merge merge_start_high     patch  "OUTPUTS_ONLY" "" "dut.out_of_order dut.key_at_or_below" $merge_files
  proof merge_high_sum_absent    FAIL merge_miter      bmc12  mrc_edge_merge merge_high_sum       mutant "OUTPUTS_ONLY" "" "" $merge_files
  proof merge_take_upper_two_inverted FAIL merge_miter bmc12  mrc_edge_merge merge_take_upper_two_inverted mutant "OUTPUTS_ONLY" "" "" $merge_files
  proof merge_idle_staged        FAIL merge_miter      bmc4   mrc_edge_merge merge_idle_staged    mutant "FIGURE_PAIRS OUTPUTS_ONLY" "" "" $merge_files
  proof run_list_write_shifted   FAIL run_list_miter   bmc12  mrc_run_list   run_list_write_shifted mutant "OUTPUTS_ONLY" "" "" $run_list_files
  proof fig_in_cfg_enable        FAIL fig_in_miter     bmc4   mrc_fig_in     fig_in_cfg_enable    mutant "OUTPUTS_ONLY" "" "" $fig_in_files
  proof control_active_full      FAIL control_miter    bmc4   mrc_core_control control_active_reset mutant "FULL_COMPARE" "" "" $control_files
  proof reset_sync_mode_high     FAIL reset_sync_miter bmc4   mrc_reset_sync reset_sync_mode_high mutant "" "" "" $reset_sync_files
  proof edge_table_same          PASS edge_table_miter bmc4   mrc_edge_table edge_table_same      mutant "" "" "" $table_files
  proof scan_count_full_compare  FAIL scan_count_miter bmc4   mrc_scan_array scan_count_group     mutant "MRC_LANES=32 FULL_COMPARE" "" "*.u_sram.read_data" $scan_files
  proof scan_count_group_shifted FAIL scan_count_miter bmc4   mrc_scan_array scan_count_group_shifted mutant "MRC_LANES=32" "" "*.u_sram.read_data" $scan_files
  proof report_lengths_free_lane FAIL report_lengths_miter bmc12 mrc_report   report_same          mutant "MRC_LANES=16 FREE_LANE OUTPUTS_ONLY" "" "" $report_files
  proof report_lengths_above     FAIL report_lengths_miter bmc12 mrc_report   report_lengths_above patch  "MRC_LANES=16 BOTH_PATCHED OUTPUTS_ONLY" "" "" $report_files

  # Summary
  echo
  printf '%s\n' "${results[@]}"
  if [ "$failures" -ne 0 ]; then
    echo "FORMAL FAIL: $failures of ${#results[@]} proofs did not end as expected"
    return 1
  fi
  echo "FORMAL PASS: ${#results[@]} proofs ended as expected"
}

main; exit $?
