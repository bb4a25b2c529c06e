Power recovery of the 32-lane part
==================================

Release 3.1 drew 16.48 mW in its logic on the whole ``workload`` run at TT
(run ``base-power``: a clean rebuild of 1432847 at 32 lanes with
``THREADS=8``, then ``signoff run signoff/mrc_l32.toml --only power``;
``power_mw`` 68.05). ``scripts/power_groups.py`` grouped that run's
``power/instances.tsv`` by the netlist and the run's pin activity. The scan
array held 4.97 of the 7.99 mW of the registers, and three of its groups
stood out:

================================ ====== ======= ============== =================
Register group (3.1)             Flops  mW      Clocked cycles New value cycles
================================ ====== ======= ============== =================
scan array ``flag_counts``       896    1.497   0.889          0.207
scan array ``capture``           1,536  1.480   0.435          0.149
scan array ``half_state``        768    1.122   0.889          0.210
scan array ``g_late.delayed``    256    0.377   0.889          0.209
scan array ``flag_bits``         128    0.143   0.889          0.001
core control counters            224    0.280   1.000          0.002
================================ ====== ======= ============== =================

The run lengths in ``flag_counts`` were clocked on every valid word, but
the reporter reads a length only beside its flag, and flags are rare. The
event counters and the edge table's entry and bypass registers were clocked
on every cycle and load rarely. The state words (``half_state``,
``delayed``) and the read captures change on every word, so they were left
alone. The chip enables were high for 0.880 of the cycles on each run-state
macro, 0.067 on the edge table and 0.224 on the run list.

Fix
---

739bb3c gates ``flag_counts`` eight lanes at a time on a flag in its
group, the counters' halves on their own change, and the edge table's two
registers on their loads. A first form also gated ``flag_bits`` on new or
held flags. At 32 lanes it left two or three gcell edges over the derated
capacity in the first global route, at the lower west corner of the vertical
island's north state macro (run ``t1``: M4 at (81.5, 110.0) um and M3 beside
it). The held-flag feedback ran across the lanes to the gates there, so the
landed form keeps ``flag_bits`` on the stage clock and routes with the flow
unchanged.

Result
------

Run ``power-record`` (``make signoff LEVEL=mrc_l32 SIGNOFF_ARGS=--record``
at fb870eb, same layout as the power run on 739bb3c's build):

================================ ============== ==============
Group (32 lanes, mW)             ``base-power`` ``power-record``
================================ ============== ==============
Registers                        7.99           5.72
Clock tree                       4.26           3.75
Clock gates                      0.09           0.10
Combinational                    3.30           2.63
Repair and hold buffers          0.83           0.88
Logic (``logic_power_mw``)       16.48          13.08
``power_mw`` (estimate)          68.05          64.75
================================ ============== ==============

``flag_counts`` falls to 0.110 mW (clocked on 0.004 of the cycles), the
scan array's registers to 3.57 mW, the counters to 0.038 mW, the edge
table's registers from 0.244 to 0.091 mW. The gain of each fix was not
measured apart. Sign-off's lines from that run::

    PASS  goals        6 of 6 items passed, 0 s
    figures: ... synth_cells=66914 ... power_mw=64.746 ... setup_slack_ns=0.063925 hold_slack_ns=0.009521 ... logic_power_mw=13.079
    FAIL  rebuilt      1 of 4 items passed, 0 s
    FAIL  crossings    6 of 7 items passed, 90 s
            fail unlisted/func: 14 crossings with no [[crossing]] entry: u_regs.snap_clear (ahb_hclk) to u_core_control.g_counter[6].u_counter.u_low_gate.u_icg.ENA (core_clk)

9b9bf10 commits the new views and lists the gates in the clear's crossing;
run ``cross-check`` (``--only crossings,rebuilt`` on the same layout) passed
both. The LEF abstract came out byte for byte 3.1's.

Not done
--------

The 16-lane grade with the landed RTL stopped in its first global route on
one M2 gcell edge a track over the derated capacity at (74.1, 107.7) um
(run ``route-1200-power``); 2.3 was not built. Not run: the mutant draws
with ``--seed 2`` and ``--seed 3``, the ``frames`` and ``pauses`` power
runs, the release runs, CI on the new RTL and any whole sign-off after
9b9bf10. The macro clock gates were not tried.
