#!/usr/bin/env python3
# Mutated copies of the RTL

import re
import sys

# Each change: the module, the text to find, the replacement, and the number of
# places it must match
MUTANTS = {
    # Survivors claimed equivalent
    "report_busy": ("mrc_report",
                    r"(assign busy = .*)\| \(wide_used != '0\) \|", r"\1| 1'b0 |", 1),
    "edge_table_idle": ("mrc_edge_table",
                        r"(assign idle = stored == 9'd0 && )reserved == 3'd0( &&)", r"\g<1>1'b1\2", 1),
    "merge_high_sum": ("mrc_edge_merge", None, None, 0),
    "expand_row_number": ("mrc_expand",
                          r"(\n      emit_word <= '0;\n      )row_number <= '0;", r"\1row_number <= 12'd2;", 1),
    "merge_take_lower": ("mrc_edge_merge",
                         r"\|\| \(phase == SORT && !swap_padded\[i\+1\] && swap_padded\[i\]\)",
                         r"|| (1'b1 && !swap_padded[i+1] && swap_padded[i])", 1),
    "merge_take_upper_two": ("mrc_edge_merge",
                             r"take_upper_two\[i\] = phase == RETIRE && retire_two\[i\+1\];",
                             r"take_upper_two[i] = 1'b1 && retire_two[i+1];", 1),
    "run_list_write_enable": ("mrc_run_list",
                              r"(always_ff @\(posedge clk\) begin\n)(    if \(!rst_n\) begin\n      ram_read_enable <= 1'b0;\n)"
                              r"      ram_write_enable <= 1'b0;\n",
                              r"\1    ram_write_enable <= issue_write;\n\2", 1),
    "fig_in_cfg_valid": ("mrc_fig_in", r"\(cfg_valid && cfg_enable && !cfg_waiting\)",
                         r"(1'b1 && cfg_enable && !cfg_waiting)", 1),
    "control_active_reset": ("mrc_core_control", r"\.enable     \(switch_now \|\| !rst_n\),",
                             r".enable     (switch_now || 1'b0),", 1),
    "merge_idle": ("mrc_edge_merge",
                   r"(assign idle = phase == INSERT && first_row && !\(\|present\) && !stage_valid && )!drop_pending;",
                   r"\g<1>1'b1;", 1),
    "scan_count_group": ("mrc_scan_array",
                         r"\.enable     \(s1_valid & \(\|next_flags\[FIRST \+: GROUP_LANES\]\)\),",
                         r".enable     ((k == 11) ? 1'b1 : s1_valid & (|next_flags[FIRST +: GROUP_LANES])),", 1),
    "scan_count_gates": ("mrc_scan_array",
                         r"\.enable     \(s1_valid & \(\|next_flags\[FIRST \+: GROUP_LANES\]\)\),",
                         r".enable     (1'b1),", 1),
    "report_same": ("mrc_report", None, None, 0),

    # Former survivor, no longer equivalent
    "reset_sync_mode": ("mrc_reset_sync", r"\.A\(scan_mode\),", r".A(1'b0),", 1),

    # Changes that no output may hide, to see each harness fail
    "report_drain_stalled": ("mrc_report",
                             r"(assign drain_go = .*)\(queue_free >= QUEUE_USED_BITS'\(4\)\);",
                             r"\1(queue_free >= QUEUE_USED_BITS'(37));", 1),
    "report_busy_inverted": ("mrc_report",
                             r"(assign busy = .*)\| \(wide_used != '0\) \|", r"\1| (wide_used == '0) |", 1),
    "edge_table_same": ("mrc_edge_table", None, None, 0),
    "fig_in_cfg_enable": ("mrc_fig_in", r"\(cfg_valid && cfg_enable && !cfg_waiting\)",
                          r"(1'b1 && 1'b1 && !cfg_waiting)", 1),
    "reset_sync_mode_high": ("mrc_reset_sync", r"\.A\(scan_mode\),", r".A(1'b1),", 1),
    "run_list_write_shifted": ("mrc_run_list",
                               r"ram_address <= write_pointer;", r"ram_address <= write_pointer + 8'd1;", 1),
    "merge_start_high": ("mrc_edge_merge",
                         r"stage_edge\.acc <= \{10'd0, head_x, 8'd0\};",
                         r"stage_edge.acc <= {10'd256, head_x, 8'd0};", 1),
    "expand_row_number_odd": ("mrc_expand",
                              r"(\n      emit_word <= '0;\n      )row_number <= '0;", r"\1row_number <= 12'd1;", 1),
    "merge_take_lower_inverted": ("mrc_edge_merge",
                                  r"\|\| \(phase == SORT && !swap_padded\[i\+1\] && swap_padded\[i\]\)",
                                  r"|| (phase != SORT && !swap_padded[i+1] && swap_padded[i])", 1),
    "merge_idle_staged": ("mrc_edge_merge",
                          r"(assign idle = phase == INSERT && first_row && !\(\|present\) && )!stage_valid( && !drop_pending;)",
                          r"\g<1>1'b1\2", 1),
    "merge_take_upper_two_inverted": ("mrc_edge_merge",
                                      r"take_upper_two\[i\] = phase == RETIRE && retire_two\[i\+1\];",
                                      r"take_upper_two[i] = phase != RETIRE && retire_two[i+1];", 1),
    "scan_count_group_shifted": ("mrc_scan_array",
                                 r"\.enable     \(s1_valid & \(\|next_flags\[FIRST \+: GROUP_LANES\]\)\),",
                                 r".enable     (s1_valid & (|next_flags[((k == 11) ? FIRST - GROUP_LANES : FIRST) +: GROUP_LANES])),",
                                 1),
    "report_lengths_above": ("mrc_report",
                             r"\.counts      \(wide_counts\[0\]\),", r".counts      (wide_counts[0] >> 7),", 1),
}


# Invert one accumulator bit of one entry inside the increment's AND tree
# The function is shared by all entries, so it gets a mask that only the
# chosen entry's call sets.
def flip_and_tree(text, entry, bit):
    steps = [
        (r"(function automatic logic \[16:0\] advance_high\(input logic \[16:0\] position, input logic \[2:0\] slope_top,\n"
         r"\s*input logic slope_sign, input logic carry_in)\);",
         r"\1, input logic [13:0] flip);"),
        (r"ones_below = ones_below & upper\[j\];", r"ones_below = ones_below & (upper[j] ^ flip[j]);"),
        (r"(high_sum\[i\] = advance_high\(entry\[i\]\.acc\[33:17\], entry\[i\]\.slope\[19:17\], entry\[i\]\.slope\[19\], advance_carry\[i\])\);",
         rf"\1, (i == {entry}) ? 14'd{1 << bit} : 14'd0);"),
    ]
    for pattern, replacement in steps:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"mutate: '{pattern}' matched {count} times")
    return text


def main():
    name, source, target = sys.argv[1:4]
    keep_name = "--keep-name" in sys.argv[4:]
    module, pattern, replacement, expected = MUTANTS[name]
    with open(source) as handle:
        text = handle.read()

    if name == "merge_high_sum":
        # Take stored[80] of entry 25, which is acc[31], bit 11 of the upper part
        text = flip_and_tree(text, 25, 11)
    elif pattern is not None:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            sys.exit(f"mutate: {name} matched {count} places, expected {expected}")

    if not keep_name:
        text, count = re.subn(rf"\bmodule {module}\b", f"module {module}_mutant", text)
        if count != 1:
            sys.exit(f"mutate: module {module} found {count} times")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"mutate: {name} written to {target}")


if __name__ == "__main__":
    main()
